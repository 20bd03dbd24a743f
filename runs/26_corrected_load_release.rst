Sign-off at the corrected register-file load, port slew and min/max views
=========================================================================

The locked limits of both levels were corrected: the register files now
count at the power that their Liberty views give for the workload, without
a further 2.0 or 3.0 mW each. This record covers the changes made for that
load and for release 1.2: the slew ECO at ports and partition inputs, the
top's Liberty views as a library of the slowest and one of the fastest
paths a corner, two new own checks, and the closing ``make signoff`` from a
fresh clone (run 26). Runs 26a and 26b are trials on run 25's routed
databases.

Load
----

Sign-off's power report of run 25 (``power/instances.tsv``) gives each
64x64 4.703 mW and each 128x64 4.706 to 4.720 mW for the workload, 42.4 mW
for the nine, above the specification's 2.0 and 3.0 mW (22 mW). Under the
old limits sign-off added 2.0 or 3.0 mW to each. ``scripts/macro_power.py``
(``make check-macro-power``) now lists the nine figures from sign-off's
report and fails if one is below its peak-load figure; on a copy of run
25's report with one 64x64 set to 1.9 mW it failed with
``FAIL macro_power: u_loop_buffer.g_macro[2].u_sram.u_macro counts 1.900 mW,
below 2.0 mW``.

Slew at ports and partition inputs
----------------------------------

``scripts/port_slew.sh`` (``make check-port-slew``) reads sign-off's own
final database and SS and FF extraction of the top and lists the slew at
every output port (600) and every input pin of the partition (154), in
``func_pred_on``, failing above 90% of the 320 ps limit (288 ps). On run
25 it failed:

.. code-block:: text

   over 90% of the limit: port scan_out[0] 315.8 ps
   over 90% of the limit: port scan_out[1] 309.2 ps
   over 90% of the limit: partition u_predictor/restore_history[11] 289.0 ps
   over 90% of the limit: partition u_predictor/restore_history[9] 298.8 ps
   over 90% of the limit: partition u_predictor/restore_ras_ptr[0] 303.7 ps
   port_slew SS: 754 pins, worst scan_out[0] 315.8 ps (98.7% of 320 ps), 5 over 288.0 ps
   port_slew FF: 754 pins, worst scan_out[1] 206.1 ps (64.4% of 320 ps), 0 over 288.0 ps

Causes, read from run 25's final database:

* ``scan_out[0]`` and ``scan_out[1]``: scan stitching ends each top chain
  in a BUFx2 placed by the chain's last flop, so the buffer at (53.5, 47.7)
  drives 148 um to its port at (155.8, 1.9), and the one at (78.1, 84.6)
  158 um. The slew ECO's finder looked the port's net up by the port's
  name, found the stitching's empty net of that name, and logged the ports
  as driverless.
* ``restore_ras_ptr[0]``, ``restore_history[9]`` and ``[11]``: each is an
  INVx1 at about (12, 41) driving 79 to 82 um to the partition's pins at
  (61.5, 73). Sign-off reads 301 ps at the INVx1's own output, so the
  driver, not the wire's far end, sets the slew. The ECO left them alone as
  nets of one load.

The slew ECO now takes a port's net and driver from the database, and
mends a net of 32 loads or fewer, or one that reaches a port, by a repeater
(BUFx6f) halfway between its driver and the centre of its loads and ports,
when they lie more than 10 um from the driver (``IFU_ECO_SLEW_REACH``).

Run 26a: replay on run 25's routed top
--------------------------------------

The ECO ran on run 25's ``5_2_route.odb`` (which holds run 25's four
buffers) in a session that replays the end of the route stage at 8
threads, followed by fill, the final stage, GDS and sign-off of the top in
the same copy, with the partition's sign-off report of run 25 (old load):

.. code-block:: text

   ECO slew: 5 nets with a pin over 288 ps
   ECO slew: eco_slew_rep_012966 repeats scan_out_buffered_0 (0 loads, 1 ports, 148.1 um from its driver) at (104.63, 24.79)
   ECO slew: eco_slew_rep_112967 repeats scan_out_buffered_1 (0 loads, 1 ports, 157.9 um from its driver) at (116.97, 44.54)
   ECO slew: eco_slew_rep_212968 repeats restore_ras_ptr[0] (1 loads, 0 ports, 78.6 um from its driver) at (37.10, 57.67)
   ECO slew: eco_slew_rep_312969 repeats restore_history[9] (1 loads, 0 ports, 81.6 um from its driver) at (37.39, 57.82)
   ECO slew: 0 nets with a pin over 288 ps
   ECO slew: 5 buffers on 5 nets, 0 nets over the threshold after it

The three repeaters of the partition pins were legalised 9 um south of
their targets, at y = 48.33 um. Sign-off of the replay passed 28 checks,
with only ``record`` failing on power (72.90 mW against the recorded 82.90,
the old load): electrical 19 of 19 (worst slew 0.267 ns at SS, at
``_32548_/Y``, 0.260 ns at FF), slack 63 of 63 (setup +8.0 ps at SS, hold
+9.5 ps at FF), ir 3 of 3 (VDD 1.24%, VSS 1.60%, VDD_PRED 0.09%, with the
partition still counted at its old power), drc, lvs and the rest.
``scripts/port_slew.sh`` on the replay's sign-off extraction passed: worst
``u_predictor/restore_ras_ptr[3]`` at 268.8 ps (84.0%) at SS and
``scan_out[2]`` at 153.6 ps at FF, and each repeated net now reads under
100 ps at its far end.

Run 26b: the top's views against flat timing, on run 25
-------------------------------------------------------

The top's views were written at SS and FF from run 25's routed top by the
new writer (3 threads a corner, about 20 minutes each) and compared with
flat timing of both levels (``scripts/boundary_compare.sh`` with the views
folder as sixth argument, ``func_pred_on``). The view minus flat, per port,
in ps (a positive figure is optimistic):

.. code-block:: text

   corner direction check   pins      min   median      p99      max   >5ps  worst pin (view - flat, ps)
   first try: arcs at the port, output pins with write_timing_model's capacitance
   SS     output    hold     600      3.7      6.2     35.5     75.2    577  scan_out[0] +75.2
   SS     output    setup    600    -92.1     -1.6     -0.6     -0.5      0  ic_rsp_ready -0.5
   FF     output    hold     600      1.2      2.8     27.0     59.2     66  scan_out[1] +59.2
   FF     output    setup    600    -64.8     -1.1     -0.6     -0.6      0  iss_op[359] -0.6
   as committed: output pins without capacitance
   SS     input     hold     511     -0.3      0.7      2.2      5.1      1  scan_in[6] +5.1
   SS     input     setup    513      0.4      5.1      5.2      5.3    432  iss_stall +5.3
   SS     output    hold     600     -4.4      5.4      5.7     27.3    575  scan_out[6] +27.3
   SS     output    setup    600     -1.3     -0.3     -0.1     -0.0      0  scan_out[1] -0.0
   FF     input     hold     511     -1.0     -0.1      1.9      5.0      0  scan_in[6] +5.0
   FF     input     setup    513     -2.8      2.2      2.3      2.3      0  rst_n +2.3
   FF     output    hold     600    -20.3      2.3      2.6      7.4      1  scan_out[6] +7.4
   FF     output    setup    600     -1.6     -0.5     -0.4      0.4      0  iss_op[359] +0.4

Run 23's view read the outputs' hold up to 231 ps optimistic and the scan
outputs' setup up to 63 ps optimistic. In the first try the scan outputs
were still 60 to 92 ps off, both ways: ``write_timing_model`` gives an
output pin the capacitance of the block's net behind it (21.4 fF for
``scan_out[0]``), which the top adds to its load, while the measured arc at
the port already carries that net. With those pins written at 0 fF (the
second block of figures, written from the same views by the committed
regular expression) no output reads optimistic at setup, and hold at the
outputs is within 5.7 ps except ``scan_out[6]``.

What remains over 5 ps, and why:

* The systematic 5.1 to 5.7 ps at SS (2.2 to 2.7 ps at FF) on inputs' setup
  and outputs' hold, the two checks timed on the early clock: in the
  comparison the top's SDC drives ``clk`` with a BUFx2. The view's ``clk``
  pin carries the clock root net's whole capacitance as one lumped load,
  5.86 fF, where flat timing of the same driver sees the net's reduced RC,
  4.72 fF. The view's clock therefore arrives 3.2 ps later at SS (19.59
  against 16.44 ps early) with a 47 ps edge instead of 41 ps
  (``iss_op[213]``, full clock path of each session). A core that drives
  ``clk`` from its own tree sees the same lumped load.
* ``scan_out[6]`` (+27.3 ps at SS, +7.4 ps at FF): its fastest path starts
  in the partition (``u_predictor/u_mbist.mem_read_addr[5]``) and leaves
  through the partition's ``scan_out[0]`` and the clamp. The top's views are
  written with the partition's Liberty view, whose clock-to-output arcs come
  from the partition's slowest path, and the partition's ``scan_out[0]``
  reads 25.2 ps optimistic at hold at SS. ``scan_out[7]`` takes the other
  partition chain the same way and stays under 5 ps.

Run 26: both levels from an empty build folder
----------------------------------------------

``make signoff HANDOFF_TOP_RUN=26 HANDOFF_PARTITION_RUN=26`` ran in a fresh
clone of commit 75e8725 with an empty build folder, 8 threads at the top
and 4 in the partition, and ended with exit 0 after 2 h 36 min (19:48 to
22:23 on this machine). A first start from commit ebc9eaf was stopped after
four minutes, in the partition's synthesis, because ``runs/signoff.csv``
still held the power figures of the old load; commit 75e8725 recorded the
powers expected at the new load (run 25's less the 22.0 mW that the old
limits added) and the run was started again from an empty folder.

The partition repeats run 25. At the top, the slew ECO found six nets, split
``net7025`` into the same four groups as in run 25 and repeated the other
five nets as in run 26a:

.. code-block:: text

   ECO slew: 6 nets with a pin over 288 ps
   ECO slew: 0 nets with a pin over 288 ps
   ECO slew: 9 buffers on 6 nets, 0 nets over the threshold after it
   Took 1103 seconds: source .../flow/scripts/eco_slew.tcl
   ECO before: setup -29.1 ps, hold 9.4 ps, 47 setup endpoints under 0, into the partition 12.0 ps
   ECO after round 6: setup 10.7 ps, hold 9.5 ps, 0 setup endpoints under 0, into the partition 12.0 ps
   ECO: 240 threshold-voltage swaps applied
   PASS handoff: 24 files in .../build/handoff from run 26 (ifu) and run 26 (ifu_predictor), commit 75e87255...
   SIGNOFF PASS ifu_predictor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   PASS  ir           3 of 3 items passed, 489 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ifu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 26
   * - Top setup at SS, hold at FF (ps)
     - +8.4, +9.5
     - +8.1, +9.5
   * - Partition setup at SS, hold at FF (ps)
     - +3.6, +12.9
     - +3.6, +12.9
   * - Top worst slew, SS / TT / FF (ns)
     - 0.301 / 0.253 / 0.260
     - 0.267 / 0.253 / 0.260
   * - Top IR, VDD / VSS / VDD_PRED
     - 1.66% / 2.09% / 0.09% (old load)
     - 1.24% / 1.59% / 0.05%
   * - Partition IR, VDD_PRED / VSS
     - 0.38% / 0.39% (old load)
     - 0.38% / 0.39%
   * - Power, top / partition (mW)
     - 82.90 / 32.93 (old load)
     - 60.90 / 20.93
   * - Top cell area (um2), wire length (um), vias
     - 5,840.2, 299,139, 520,434
     - 5,840.9, 299,114, 520,548

The partition's IR drop reads the same at both loads to two decimals, with
its worst points at the register files' clock buffers; why the macro figure
did not move it was not looked into. Idle power reads 13.72% (2.51 of 18.27 mW of
standard-cell power), as in run 25.

Register-file load, from sign-off's ``power/instances.tsv`` of run 26
(``make check-macro-power``):

.. code-block:: text

   level          instance                                   cell                      mW  peak mW
   ifu            u_loop_buffer.g_macro[0].u_sram.u_macro    fakeregfile_64x64      4.703      2.0
   ifu            u_loop_buffer.g_macro[1].u_sram.u_macro    fakeregfile_64x64      4.703      2.0
   ifu            u_loop_buffer.g_macro[2].u_sram.u_macro    fakeregfile_64x64      4.703      2.0
   ifu            u_loop_buffer.g_macro[3].u_sram.u_macro    fakeregfile_64x64      4.703      2.0
   ifu            u_loop_buffer.g_macro[4].u_sram.u_macro    fakeregfile_64x64      4.703      2.0
   ifu_predictor  g_btb[0].u_sram.u_macro                    fakeregfile_128x64     4.720      3.0
   ifu_predictor  g_btb[1].u_sram.u_macro                    fakeregfile_128x64     4.717      3.0
   ifu_predictor  g_gshare[0].u_sram.u_macro                 fakeregfile_128x64     4.706      3.0
   ifu_predictor  g_gshare[1].u_sram.u_macro                 fakeregfile_128x64     4.707      3.0
   total 42.37 mW for 9 register files, 22.0 mW at the specification's peak load
   PASS macro_power: every register file counts at least its peak-load power

Slew at ports and partition inputs in sign-off's extraction, before (run
25) and after (run 26), ``make check-port-slew``:

.. list-table::
   :header-rows: 1

   * - Pin
     - Run 25, SS (ps)
     - Run 26, SS (ps)
   * - ``scan_out[0]``
     - 315.8
     - under 100
   * - ``scan_out[1]``
     - 309.2
     - under 100
   * - ``u_predictor/restore_ras_ptr[0]``
     - 303.7
     - under 100
   * - ``u_predictor/restore_history[9]``
     - 298.8
     - under 100
   * - ``u_predictor/restore_history[11]``
     - 289.0
     - under 100
   * - worst of the 754 pins
     - 315.8 (98.7%)
     - 269.4 (84.2%), ``u_predictor/restore_ras_ptr[3]``
   * - worst at FF
     - 206.1, ``scan_out[1]``
     - 153.6, ``scan_out[2]``

Every own check passed in the run: IR feed points, four-state (RTL and
final netlists), isolation (10,000 cycles, 8,742 bundles), scan shift (8
chains, 6,360 flops), SLVT share (top 9.7%, partition 20.7%, both 11.0%),
bump map, utilization (45.4%), UPF, flat timing (setup +8 ps at SS, hold
+9 ps at FF, every mode), idle power (13.72%), register-file load and port
slew. ``runs/signoff.csv`` holds run 26's figures.

Release runs
------------

``signoff run signoff/<level>.toml --release`` on run 26's build:

.. code-block:: text

   SIGNOFF PASS ifu_predictor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ifu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Views against flat timing
-------------------------

``scripts/boundary_compare.sh`` on run 26's final netlists and SPEF, the
partition's views and the top's views from the hand-off (``func_pred_on``),
view minus flat per port, in ps:

.. code-block:: text

   corner direction check   pins      min   median      p99      max   >5ps  worst pin (view - flat, ps)
   SS     input     hold     511     -0.3      0.7      2.2      5.1      1  scan_in[6] +5.1
   SS     input     setup    513      0.4      5.1      5.2      5.3    432  iss_stall +5.3
   SS     output    hold     600     -4.2      5.4      5.7     27.2    575  scan_out[6] +27.2
   SS     output    setup    600     -1.3     -0.3     -0.1     -0.1      0  ic_req_addr[6] -0.1
   FF     input     hold     511     -1.0     -0.1      1.9      5.0      0  scan_in[6] +5.0
   FF     input     setup    513     -2.7      2.2      2.3      2.3      0  rst_n +2.3
   FF     output    hold     600    -20.1      2.3      2.6      7.4      1  scan_out[6] +7.4
   FF     output    setup    600     -1.5     -0.5     -0.4      0.4      0  scan_out[7] +0.4

The same as run 26b to 0.1 ps. The partition's own views read as in run 24:
into the partition within 1.1 ps at SS, out of it up to 43 ps optimistic at
setup (``scan_out[1]`` at FF) and up to 239 ps at hold (``pred_taken`` at
FF), since the partition's views keep one arc a pin, from the slowest path.
The integration notes name the top's arcs over 5 ps with their causes.

GDS against run 25
------------------

``scripts/gds_xor.py`` compared run 26's GDS of each level with run 25's:

* partition: 161 records differ, all dates; structures, 89,724 instances,
  87,918 texts and 41 layers the same (``SAME layout``);
* top: the same 253 structures; in the top structure 7 instances change
  master and 1,179 are unpaired, 261 texts differ, and 21 of 45 layers
  differ by 5,369 polygons. The changes lie along the five repeated nets
  (from (10.4, 13.9) to (155.8, 88.2), the span of the two scan-port nets
  and of the three nets from about (12, 41) to the partition's pins): the
  repeaters and their fill, and the wires that the detailed router rebuilt
  around them. Of the 7 master changes, two are via instances (VIA12
  against VIA23), four pair a new buffer or a decap with a different decap
  at the same place, and one is a scan flop that run 25's setup ECO took to
  SLVT and run 26's left at LVT (240 swaps against 241).

Not checked
-----------

* The boundary comparison covers ``func_pred_on`` only, at SS and FF.
* The cause of the 5 ps gap on ``scan_in[6]`` was not traced.
* The partition's Liberty views keep one arc a pin; a min library for them
  was not written, so hold out of the partition at the top still rests on
  flat timing.
* Port slew was measured at the locked 10 fF load only.
