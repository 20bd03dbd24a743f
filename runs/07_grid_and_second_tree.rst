Grid, scan-enable bound and the second top tree
===============================================

Both levels were rebuilt with the fixes of the two previous records: the
register-file straps in both grids, M8 and M9 at 2 um every 5.4 um at the top,
the flow-mode bound of eight cycles on ``scan_en`` and ``test_mode``, and a
second setup repair after hold. The top's tree was then built twice from the
same placement, because the first attempt showed one more fault in the
register-file hook.

Partition
---------

.. code-block:: text

   [INFO RSZ-0032] Inserted 138 hold buffers.
   worst slack max -1.64
   worst slack min 5.51
   == insertion delay of clk at SS: 659 register clock pins, min 175.0, mean 190.4, max 194.8, spread 19.8 ps
   IR drop VDD_PRED: worst 5.48 mV, 0.78% of 0.70 V
   IR drop VSS: worst 5.36 mV, 0.77% of 0.70 V

The worst path is still a register-file read to ``pred_target`` (an
estimate, through the typical-only view). The views for the top were written
from this database.

Loop-buffer clock
-----------------

The first tree from the new placement started its repair at -161.6 ps on the
read enable of the fourth loop-buffer macro and stalled between -64 and
-89 ps after 250 iterations, so it was stopped. The first top run's database
showed why. The hook that puts the register files back on the tree feeds
each from two levels above the nearest leaf, and at the top a net high in
the register tree also clocks a few flops, so it counted as a leaf:

.. code-block:: text

   regfile_3 fed by delaybuf_11_clk       (first run)
   regfile_2 fed by clkbuf_regs_0_clk     (first run)
   u_loop_buffer.g_macro[3].u_sram.u_macro/rclk   234 ps at SS, registers' mean 356 ps
   u_loop_buffer.g_macro[3].u_sram.u_macro/ren_in   -7.9 ps (first run, after repair)

The hook now takes only true leaves, whose loads are all sinks and include
flops. All five buffers then hang below ``clkbuf_1_1_0_clk_regs``, and the
rebuilt tree started its repair at -96.8 ps instead of -161.6 ps.

Top
---

.. code-block:: text

   [INFO RSZ-0094] Found 138 endpoints with setup violations.
   final |  0 |  62 |  61 | ... |  0.436 | ... | u_boundary.short_leaves_q$_DFF_P_
   Took 282 seconds: repair_timing ... -setup
   [INFO RSZ-0046] Found 4659 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5511 hold buffers.
   [INFO RSZ-0098] No setup violations found
   wns max -4.49
   worst slack min 14.44

Setup repair took 5 minutes instead of 14. Read again with the report script,
the worst path is ``ic_rsp_data[176]`` into ``u_queue.next_done[35]``
(-10.7 ps), which carries a hold buffer at the port, and every named loop is
met:

=========================================================  ==========  ==========
Path at SS                                                 First run   This run
=========================================================  ==========  ==========
Redirect loop, ``pred_target`` to ``lookup_block``         +124.6 ps   +125.2 ps
``ic_req_ready`` to the lookup pins                        +10.0 ps    +20.3 ps
Bundle-end loop in ``u_boundary``                          +81.5 ps    +17.9 ps
``iss_stall`` to the boundary gate (worst of three)        +163.6 ps   +164.7 ps
Issue outputs                                              +270.9 ps   +279.6 ps
Worst of all (clk group)                                   -34.4 ps    -10.7 ps
ring_clk and the crossings                                 met         met
=========================================================  ==========  ==========

The three stall gates are clocked at 118 to 196 ps and their registers at
282 to 363 ps, so the stall reaches each enable 165 to 233 ps early.

=================================  ==============  ==============
Figure                             First run       This run
=================================  ==============  ==============
WNS at SS                          -34.4 ps        -10.7 ps
TNS at SS                          -0.45 ns        -0.05 ns
Hold WNS at FF                     +14.6 ps        +14.4 ps
Hold buffers                       1,380           5,511
Synthesis cells                    35,576          35,929
Standard cells after repair        46,910          47,670
SLVT share                         8.0%            7.3%
Flat utilization                   51.5%           51.8%
clk insertion at SS                mean 348 ps     mean 348, max 388 ps
clk insertion at FF                (not kept)      mean 178, max 215 ps
=================================  ==============  ==============

The insertion figures count every clk register pin, the loop-buffer macros
and the partition's clock pin (192 ps at SS) among them, and leave the clock
gates out. ``report_clock_skew`` gives 319 ps of setup skew, from the
boundary gate's clock pin to ``u_fetch.flush``.

Open
----

Hold buffers rose from 1,380 to 5,511 (7.3% of cell area), now that the
loop-buffer macros are clocked with the registers: their 55 ps hold needs
delay on every data pin, and the ungated registers still sit behind six delay
buffers, which at FF puts them after the mean arrival (by 78 ps in the first
run), so the input ports need delay too. Both come from the tree builder's split into a macro tree (the 15
clock gates and the partition) and a register tree. Utilization after the
tree is 51.8%, over the 47% +- 3 that holds for placement.

Early IR on this database, with the bump sites of ``flow/ifu/bumps.csv``:

.. code-block:: text

   Peak load: cells 26.19 mW, macros 24.87 mW, total 51.06 mW
   IR drop VDD: worst 30.64 mV, 4.38% of 0.70 V
   IR drop VSS: worst 16.08 mV, 2.30% of 0.70 V
   IR drop VDD_PRED: worst 0.49 mV, 0.07% of 0.70 V

With the clock tree in place the clock-gate bank no longer stands out. The
worst VDD point is the register-file clock buffer in the top row of a channel
between the loop-buffer macros, as in the partition. The same database with
other sites:

==========================================  ========  ========
Bump sites                                  VDD       VSS
==========================================  ========  ========
``flow/ifu/bumps.csv`` (B3 VDD, C3 VSS)     4.38%     2.30%
Plan's table (B3 VDD, C3 VDD)               1.85%     4.13%
B3 VSS, C3 VDD                              1.96%     3.13%
==========================================  ========  ========

No assignment meets 1.8% on both rails. C3 (north-east) must be VDD, which
the plan's table already says and the bump file does not. What is left is
local: the top rows of the macro channels, where the register-file clock
buffers sit at the macros' clock pins, and the partition's return current
into the top's VSS. The first needs straps or the buffers lower in the
channels, the second a VSS site inside the partition or joins from its VSS
straps to the top's M8 at its east edge. The bump file is unchanged.
