Power and area recovery, release 1.3
====================================

Release 1.2 (run 26) was signed off with the top's clock tree built of
BUFx24 alone and hold repaired with chains of BUFx2 to a flat 15 ps. This
record breaks run 26's standard-cell power and hold repair down by cause,
covers the trials on run 26's placed top that changed the clock tree and
the hold repair, the leakage recovery stage, two findings on release 1.2,
and the closing ``make signoff`` from a fresh clone (run 27). Trials 27a to
27j rerun the top's tree stage and global route from run 26's placement, and
27p to 27r the partition's.

Run 26 by cause
---------------

``make report-breakdown`` (scripts/breakdown.py) reads three things: the
idle power check's classes of every cell at the workload
(scripts/power_classes.tcl, typical corner, simulated workload window, both
levels linked), flat timing's hold slack through each hold cell at FF, and
the names of the hold cells in each level's tree-stage database. On run 26's
final netlists and parasitics:

.. code-block:: text

   Standard-cell power at the workload, mW       top   partition    both
   clock tree: buffers, gates, loads            4.288       0.853   5.141
   clock tree: register clock pins              2.811       0.575   3.386
   registers: data, outputs, leakage            2.307       0.157   2.464
   combinational logic                          5.878       0.388   6.266
   hold-repair cells                            0.962       0.051   1.014
   all standard cells                          16.247       2.024  18.270

The register clock-pin share is each register's power with every other pin
held still. The top's tree was 559 BUFx24, leaves of about 16 flops
included, because the tree builder was given no buffer list and took the
largest. Together with the flops' clock pins it drew 7.1 of the top's
16.2 mW.

Hold-repair cells by the path they serve (the worst hold path through each
cell; scan shift paths, which function modes do not time, by their chain of
buffers):

=====================================  =======  =========  ========
Path (run 26, top)                     Cells    Area um2   Power uW
=====================================  =======  =========  ========
input port to register file            1,714    125.0      630.0
input port to register                 1,566    114.2      152.9
input port to scan input               17       1.2        0.0
register to register                   1,399    102.0      127.3
register to register file              91       6.6        19.6
register to scan input                 375      27.3       32.5
all                                    5,162    376.3      962.4
=====================================  =======  =========  ========

In the partition 512 cells draw 51 uW: 312 on its input ports, 66 and 229
on register-file pins, 134 on scan inputs. Every one is a BUFx2. Two causes
dominate. An input's earliest arrival is the registers' mean clock arrival
(the port budgets), so each input path needs as much delay as its register
is clocked after that mean, plus the hold time and 8 ps of uncertainty. The
register files ask 55 ps of hold on every pin (50 ps in their view, with
the 10% derate). At 8 to 12 ps a BUFx2, that is five cells a pin, while the kit's
HB4xp67 gives the same delay in one or two. The platform's dont-use pattern
``*xp*`` removes the HB delay cells together with the small logic cells.

The tree stage repaired 4,625 of the top's cells to 15 ps. Routed and timed
flat at FF, the worst path through them kept 11.3 ps (1% under 15.4 ps,
median 29.1 ps, none under 10 ps). The partition's 460 kept at least
16.7 ps. The top's worst hold (+9.5 ps) lay on a path that the tree stage
had not repaired.

Trials at the top
-----------------

Each trial reruns the tree stage and global route of run 26's placed top,
with run 26's partition views. Power is the idle power check's workload
figure for both levels, on the trial's global-route netlist with its
estimated parasitics (scripts/idle_power.sh). Run 26's own global-route
database reads 18.285 mW there against 18.270 mW routed, so the estimate
tracks the routed figure. Clock slew is the worst flop clock pin at TT
(sign-off's limit is 60 ps, run 26 estimated 40.9 ps and signed off at
40.4 ps).

=====  ===========================================  ======  ========  ========  =======  ======
Trial  Tree and hold repair                          Hold    Cell      Power     Clock    Setup
                                                     cells   um2       mW        slew ps  skew ps
=====  ===========================================  ======  ========  ========  =======  ======
26     BUFx24 only, BUFx2 hold at 15 ps              5,162   5,839.6   18.285    40.9     250
27a    BUFx6f leaves, delay cells at 15 ps           1,498   5,550.6   --        57.4     237
27c    as 27a, 12 ps                                 1,282   --        --        --       --
27d    no BUFx24 in the list, 11 ps                  1,245   5,515.5   16.803    42.6     233
27e    as 27d with BUFx4f leaves                     1,447   5,530.0   --        52.4     247
27f    as 27d, register files on BUFx16f             1,277   5,521.0   16.837    42.6     236
27g    as 27f with BUFx4f leaves                     1,330   5,522.0   16.676    60.6     251
27h    as 27f, BUFx12f branch buffers                1,274   5,515.9   --        42.9     235
27j    as 27f, BUFx12f root and branch points        1,194   5,480.6   16.543    41.1     215
=====  ===========================================  ======  ========  ========  =======  ======

27a's worst clock pin was a loop-buffer register file's rclk (57.4 ps), whose
own clock buffer took the BUFx6f of the nearest leaf, so 27f onwards give the
register files BUFx16f. 27b built the tree without the tree builder's load
cells: the skew grew so that hold repair stopped at +7.6 ps with setup at
-8.5 ps, and it was abandoned. 27i repeated 27f with a BUFx16f branch buffer,
built the same tree as 27f and was stopped. BUFx4f leaves (27e, 27g) saved
0.16 mW more but put a flop of the ring clock's synchronizers at 60.6 ps of
clock slew, over the limit. 27j was taken. Its root and branch buffers are
BUFx12f where 27f kept 150 BUFx24, so the tree is faster to balance and
needs fewer hold cells, and setup at global route was +0.2 ps after
repair.

27k reran 27j's global route with the flow's own power recovery
(``RECOVER_POWER`` = 50). It stopped in the flow's ``report_power`` with
``[ERROR STA-0103] -scene keyword required with multi-scene analysis``, so
that stage cannot run with two corners loaded, and it gave no figure.

The hold margin is 11 ps at the top: the 5 ps that the specification asks
at FF plus the 5.5 ps by which run 26's routed top ended under its margin,
rounded up. With the delay cells allowed only while the tree stage repairs
hold, 1,167 of 27j's 1,194 cells are HB4xp67 (RVT) and 27 are BUFx2 and
BUFx4 from the global route's repair.

Trials in the partition
-----------------------

The partition's setup margin is small (+3.6 ps in run 26), and its worst
paths are the clock gate's enable from ``fetch_accept`` and the register
files' read addresses, which are also where its hold cells sit.

=====  ============================================  ===============================================
Trial  Change                                        Tree stage
=====  ============================================  ===============================================
27p    BUFx6f leaves, delay cells                    setup -13.4 ps, hold repair stopped at -19.8 ps
27q    BUFx24 tree, delay cells                      setup -19.5 ps, hold repair stopped at -10.1 ps
27r    BUFx6f leaves, BUFx2 hold                     setup -8.3 ps, hold repair stopped at +7.1 ps
=====  ============================================  ===============================================

Run 26 reached -14.1 ps of setup and +13.6 ps of hold at the same stage and
closed both after routing. A delay cell cannot be tuned to the few
picoseconds that a read address has between its hold and setup, and the
smaller leaves cost the enable path. The partition's 512 hold cells draw
51 uW, so its tree and hold repair are left as in run 26.

Leakage recovery
----------------

The final stage of both levels now takes SLVT cells back to a higher
threshold (flow/scripts/eco_vt.tcl, ``IFU_VT_RECOVERY_MARGIN`` = 15 ps).
Every SLVT cell outside the clock tree and off the input ports with more
than 15 ps of setup slack at SS takes its RVT twin. In up to four rounds,
each one whose own slack or a driver's slack is then under 15 ps steps back
to LVT and then to SLVT. If the worst path still lost slack, the swapped
cells in its endpoint's fan-in go back to SLVT. The top's recovery follows
its setup ECO, and a cell that the ECO has just swapped stays SLVT. On run
26's routed partition the first version lost 0.2 ps on the clock gate's
enable, through a slower side input of an OR4 on the path. The guard in the
fan-in was added for that:

.. code-block:: text

   ECO before: setup 4.0 ps, hold 12.9 ps
   VT recovery round 1: 924 cells above SLVT, 778 under 15 ps
   VT recovery round 4: 284 cells above SLVT, 0 under 15 ps
   VT recovery guard 1: worst 3.8 ps against 4.0 before, 1 cells back to SLVT
   VT recovery: 1169 SLVT cells, 924 with more than 15 ps of setup slack, 283 taken back (143 to RVT), 1 kept for the worst path, 0 undone for slew
   ECO after the leakage recovery: setup 4.0 ps, hold 12.9 ps

On run 26's top the stage took 6 minutes with the setup ECO, and the worst
setup slack went from 10.7 to 10.5 ps before the guard was added. A
threshold swap moves no wire, so the GDS merge only picks up the new cells.

Findings on release 1.2
-----------------------

**Partition IR at both loads.** Sign-off's ir reports of runs 25 and 26
were read for the partition (the ir Tcl, logs, voltage and current tables
and the power tables). Both runs sign off the same partition, and only the
register files' counted power changed, from 7.71 to 4.71 mW each. The check
counts that current at the register files' own M4 power pins. Of 17,394 pin
voltages only the four register files' changed: VDD_PRED 2.16 to 2.38 mV in
run 25 and 1.32 to 1.46 mV in run 26. Every changed current segment scaled
by 0.611 (18.85 over 30.85 mW). The worst points did not move, VDD_PRED
2.636 mV (0.377%) and VSS 2.748 mV (0.393%), both on a standard-cell rail
beside ``clkbuf_regfile_1`` (a BUFx24) in the channel between the two BTB
register files. The register files sit on their own M5 to M7 grid, and it
meets the core grid only at the ideal feed points under the top's M9
straps, so their current never shares a resistor with the standard cells
in this check. The shared path through V8, M9 and the bumps is counted in
the top's check, where the partition's node moved with its load (0.602 mV
in run 25, 0.383 mV in run 26). Scaled linearly, a register file's own pins
would become the partition's worst point above about 8.5 mW on VDD_PRED.
This follows from the project's feed points and grid, and the command does
what its help describes, so no 'tool:' row is written. PSM's way of
spreading a macro's current over its pins was inferred from the current
table and not read in its source.

**Hold out of the partition.** The top's sign-off times paths out of the
partition through its one-arc Liberty views, which read up to 239 ps
optimistic for hold (``pred_taken`` at FF). Flat timing of both levels is
the check that proves hold out of the partition, and ``make signoff`` runs
it on the final netlists and parasitics of every routed build. Flat timing
also gives the hold slack through every hold cell that the breakdown reads.

Closing run
-----------

Run 27 is ``make signoff`` in a fresh clone of commit c53daa3 with an empty
build folder. It stopped after 44 minutes of the top's detailed routing, in
the slew ECO: one of the eight nets over 90% of the slew limit was a scan
input driven by ``u_queue.g_entry[3].data_q[16]$_DFF_P_``, and the script
looked the flop up by the timer's name, which the database keeps with
escaped brackets. The ECO now takes such a driver through the timer's pin
(commit cc7bc50). Only the routing stage's hook changed, so the same clone
was pulled to that commit and ``make signoff`` went on from the global-route
database, which it kept. The partition, built and signed off before the
stop, is the same at both commits.

The tree stage and global route repeated the trial 27j closely, with the
partition's new views:

.. code-block:: text

   [INFO RSZ-0032] Inserted 1165 hold buffers.
   final |  0 | 1165 | 0 | +1.1% |  8.221 | 0.000 | u_loop_buffer.g_macro[0].u_sram.u_macro/we...
   global route: setup +0.5 ps after repair, hold 11.014 ps
   ECO before: setup -43.2 ps, hold 3.1 ps, 42 setup endpoints under 0, into the partition -2.3 ps
   ECO after round 5: setup 10.9 ps, hold 3.1 ps, 0 setup endpoints under 0, into the partition 24.9 ps
   VT recovery: 4090 SLVT cells, 3679 with more than 15 ps of setup slack, 978 taken back (585 to RVT), 0 kept for the worst path, 0 undone for slew
   ECO: 1238 threshold-voltage swaps applied

The slew ECO repeated five scan outputs (293.6 to 363.9 ps before), the
scan input above and one partition input, and split one net in
four (121 loads). The setup ECO took 260 cells to SLVT (240 in run 26).

Hold at FF ended at +3.1 ps, short of the 5 ps kept at FF. The worst path
runs from ``u_fetch.g_slot[0].record_q[105]`` to the loop buffer's
``g_macro[4]`` write data, against the register file's 55 ps hold. Its
register file is clocked through ``clkbuf_regfile_4`` (BUFx16f, 50 fF, 63 ps
at FF). The path left global route at 11 ps and lost 8 ps in detailed
routing, where run 26's worst path lost 5.5 ps, so the margin that run 26's
tree-stage paths suggested was too small for the register-file pins.

Power, area and hold by class, run 26 against run 27 (``make
report-breakdown``, idle power check at the workload, both levels):

=====================================  ===========  ===========
Standard-cell power, mW                Run 26       Run 27
=====================================  ===========  ===========
Top clock tree (buffers, gates, loads) 4.288        3.188
Top register clock pins                2.811        2.812
Top registers, rest                    2.307        2.320
Top combinational                      5.878        5.916
Top hold-repair cells                  0.962        0.212
Top, all                               16.247       14.447
Partition, all                         2.024        2.017
Both levels                            18.270       16.464 (-9.9%)
Idle share                             13.72%       12.88%
=====================================  ===========  ===========

================================  ==============  ==============
Top hold-repair cells             Run 26          Run 27
================================  ==============  ==============
input port to register file       1,714           467
input port to register            1,566           297
input port to scan input          17              7
register to register              1,399           285
register to register file         91              67
register to scan input            375             64
all (area)                        5,162 (376.3)   1,187 (120.2)
================================  ==============  ==============

Run 27's top uses 1,154 HB4xp67 (RVT), 32 BUFx2 and one BUFx4. The
partition's 512 are unchanged. Of the 1,165 cells that the top's tree stage
inserted, 1,156 remain, and the worst path through them kept 7.6 ps at FF
(1% under 10.7 ps, six under 10 ps).

==============================  ======================  ======================
Leakage at TT, SLVT share       Run 26                  Run 27
==============================  ======================  ======================
Top                             81.5 uW, SLVT 9.7%      65.9 uW, SLVT 8.1%
Partition                       20.1 uW, SLVT 20.7%     16.5 uW, SLVT 15.7%
==============================  ======================  ======================

The top's standard-cell area fell from 5,840.9 to 5,481.7 um2 and its clock
tree from 295.1 to 198.0 um2. Flat timing of both levels passes with setup
+11 ps at SS and hold +3 ps at FF, both on the top's own paths.

Sign-off of run 27, and ``signoff run --release`` on the same build:

.. code-block:: text

   SIGNOFF PASS ifu_predictor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ifu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The first release run of the top was started before ``make signoff`` had
signed off the partition, and it stopped on ``macro.report: there is no file
build/signoff/ifu_predictor/report.json`` in power, ir and levels; started
again after it, it passed. Static IR: top VDD 1.21%, VSS 1.54%, VDD_PRED
0.05% (limit 1.8%); partition VDD_PRED 0.38% and VSS 0.39% (limit 0.6%), at
the same points as in run 26. Port slew (own check): worst 284.2 ps at SS
(88.8%, ``u_predictor/restore_history[8]``) and 159.0 ps at FF. SLVT share
9.1% over both levels. Every own check passed.

The top's views were written again by ``make handoff`` and compared with
flat timing of both levels (scripts/boundary_compare.sh, ``func_pred_on``
at SS and FF):

.. code-block:: text

   corner direction check   pins      min   median      p99      max   >5ps  worst pin (view - flat, ps)
   SS     input     hold     511     -0.1      1.5      3.0      7.1      2  scan_in[6] +7.1
   SS     input     setup    513      0.5      4.2      4.3      4.5      0  rst_n +4.5
   SS     output    hold     600    -15.0      4.5      4.5     24.1      1  scan_out[6] +24.1
   SS     output    setup    600     -1.1     -0.2     -0.1     -0.0      0  ic_req_addr[31] -0.0
   FF     input     hold     511     -0.7      0.4      2.5      6.9      2  scan_in[6] +6.9
   FF     input     setup    513     -5.0      1.5      1.7      1.8      0  rst_n +1.8
   FF     output    hold     600    -22.6      1.8      1.9      3.7      0  scan_out[6] +3.7
   FF     output    setup    600     -1.0     -0.3     -0.3      0.1      0  scan_out[7] +0.1

The early-clock checks at SS, which read about +5 ps in run 26 because of
the ``clk`` pin's lumped root-net load, now read at most +4.5 ps with the
BUFx12f root buffer. The arcs over 5 ps are ``scan_out[6]`` (hold), and
``scan_in[6]`` and ``scan_in[7]`` (hold), all through the partition's
one-arc Liberty view. They are named in the integration notes. The
partition's own views read as in run 26: output hold up to 242 ps
optimistic (``pred_taken``), output setup at FF up to 54 ps on
``scan_out[1]``, and inputs within 5.3 ps. Hold out of the partition rests
on flat timing.

The run started at 00:31, stopped at 02:03 and, resumed at 02:04, ended
with every sign-off and own check passed at 04:21 (``make report-breakdown``
gave the tables above). A ``.ci/run`` rehearsal in a fresh clone of commit
0724b31 with an empty HOME passed 6 of 6 steps.

Open
----

* Standard-cell power is 16.464 mW, 9.9% under run 26, where the target
  was 16.4 mW. The three attempts are 27f, 27g and 27j (run 27). Most of
  what is left is the flops' clock pins (3.4 mW), the clock wires and the
  placement repair buffers (1.6 mW). Clock gating would need an RTL change,
  which the freeze rules out without a report that asks for it.
* The top's hold at FF is +3.1 ps against the 5 ps to keep, on a register
  to register-file write path that lost 8 ps in detailed routing. A hold ECO
  on the routed database, or a wider margin at the register files' pins, was
  not tried.
* Run 27 is not one uninterrupted ``make signoff``: it was resumed after the
  slew ECO fix from the global-route database that the same clone kept.
* The ``scan_in[6]`` and ``scan_in[7]`` gaps between the top's view and flat
  timing were not traced further.
