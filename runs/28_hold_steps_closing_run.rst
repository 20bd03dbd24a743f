Hold steps by threshold voltage, closing run of release 1.3
===========================================================

Run 27 signed off both levels, but the top's hold at FF ended at +3.1 ps,
under the 5 ps that the power and area recovery keeps at FF, and the run
was resumed once after a fault in the slew ECO. This record covers the
second attempt on the hold margin, a stage of threshold-voltage steps on
the routed top, and run 28, an uninterrupted ``make signoff`` from a fresh
clone of the design commit that carries it. The first attempt on the margin
was the tree stage's 11 ps margin of run 27.

The hold steps
--------------

Run 27's worst hold path ran from ``u_fetch.g_slot[0].record_q[105]`` to
the loop buffer's ``g_macro[4]`` write data. It left global route with
11 ps and lost 8 ps in detailed routing. A delay cell there would have
needed new wires and another detailed route of the top. The path's cells
were an SLVT AO21x1, an LVT BUFx2 placement buffer and the launching flop
in LVT, each with setup slack to spare at SS.

The final stage's ECO script (flow/scripts/eco_vt.tcl) now ends with hold
steps when the level sets ``IFU_VT_HOLD_MARGIN``. For every endpoint under
that margin at FF, the cells of its worst min path go one threshold slower,
SLVT to LVT or LVT to RVT, in rounds until each keeps the margin. A cell
steps only where its setup slack at SS, through it and through the drivers
of its inputs, stays above ``IFU_VT_HOLD_SETUP_MARGIN``. Clock-tree cells
and macros are never touched. If the worst setup path then lost slack, the
stepped cells in its endpoint's fan-in go back, and so does a stepped
driver of a pin over 95% of the slew limit. The steps are written to the
same swap list as the setup ECO and the leakage recovery, and applied in
order. A threshold swap moves no wire, and the script times the routed
wires with the same extraction as before: it read run 27's hold as 3.1 ps
and its setup as 10.9 ps, as sign-off did.

The top sets the margin to 7 ps and the setup floor to 15 ps (the leakage
recovery's margin). The first version of the loop took its cells from the
timer's paths while swapping and stopped OpenROAD with a signal 6 in
``getProperty`` after the first swap, since a swap retimes the design and
the paths are gone; it now collects the cells of every path first. Tried
on run 27's routed, filled top (28a):

.. code-block:: text

   ECO after the leakage recovery: setup 10.9 ps, hold 3.1 ps, 0 setup endpoints under 0, into the partition 24.9 ps
   VT hold round 1: 7 endpoints under 7.0 ps, 16 cells a step slower, 1 kept for setup, worst hold 7.1 ps
   VT hold: 16 cells slower after 1 rounds, 0 back for setup, 0 back for slew
   ECO after the hold steps: setup 10.9 ps, hold 7.1 ps, 0 setup endpoints under 0, into the partition 17.4 ps

The 16 steps are three launching flops (SDFHx1, LVT to RVT), eight BUFx2
and a BUFx5 among the placement and input buffers (LVT to RVT), a BUFx4f
input buffer (SLVT to LVT), and three logic cells: an AO21x1 and an AND4x1
from SLVT to LVT and an AND4x1 from LVT to RVT. The paths into the partition lost 7.5 ps of
setup but keep 17.4 ps, over the 10 ps boundary margin.

Closing run
-----------

Run 28 is ``make signoff`` in a fresh clone of commit 8fcc59d with an empty
build folder, started at 04:54 and ended at 07:42 without a stop. Every
database up to the top's filled, routed one (``6_1_fill.odb``) is the same
file as run 27's, byte for byte, so the tree stage, the routing and the
slew ECO repeated exactly at the pinned thread counts. The final stage
then applied 1,254 threshold swaps (run 27: 1,238), the 16 above included,
with the same log lines as trial 28a.

.. code-block:: text

   SIGNOFF PASS ifu_predictor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ifu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``signoff run signoff/<level>.toml --release`` on the same build gave the
same two lines, the partition's started after its sign-off in ``make
signoff`` and the top's after the top's. Every own check passed on run 28's
final netlists and layout: IR feed points, four-state, isolation, scan
shift (6,360 flops in eight chains), SLVT share, bump map, utilization,
UPF, flat timing, idle power, register-file load and port slew.

=====================================  ================  ================
Figure                                 Run 27            Run 28
=====================================  ================  ================
Top hold at FF, every mode             +3.1 ps           +7.1 ps
Top setup at SS                        +10.9 ps          +10.9 ps
Partition setup and hold               +3.6 and +12.9    +3.6 and +12.9
Flat timing, setup SS and hold FF      +11 and +3 ps     +11 and +7 ps
Standard-cell power, both levels       16.464 mW         16.464 mW
Idle share                             12.88%            12.88%
Top leakage at TT                      65.9 uW           65.8 uW
Top SLVT cells                         3,112 (8.1%)      3,109 (8.1%)
Top standard-cell area                 5,481.7 um2       5,481.7 um2
Static IR, top VDD, VSS, VDD_PRED      1.21, 1.54, 0.05% 1.21, 1.54, 0.05%
Static IR, partition VDD_PRED, VSS     0.38, 0.39%       0.38, 0.39%
Port slew, worst at SS and at FF       284.2, 159.0 ps   284.2, 159.0 ps
=====================================  ================  ================

The top's worst hold path at FF is now
``u_fetch.g_slot[5].record_q[96]`` to the loop buffer's ``g_macro[0]`` read
address, at +7.1 ps in every mode, and the next four endpoints lie at 7.6 to
8.2 ps. Flat timing of both levels reads the same path at +7 ps. The
breakdown (``make report-breakdown``) reads as in run 27: power by class
within 0.001 mW, the same 1,187 and 512 hold-repair cells, and the worst
tree-stage repair at 9.4 ps after routing.

The boundary comparison of the top's new views with flat timing of both
levels (scripts/boundary_compare.sh, ``func_pred_on`` at SS and FF) gives
the same table as run 27 to the tenth of a picosecond: the arcs over 5 ps
are ``scan_out[6]`` hold +24.1 ps at SS, ``scan_in[6]`` hold +7.1 and
+6.9 ps, and ``scan_in[7]`` hold +5.6 and +5.4 ps, with the causes named in
the integration notes. The README's picture, drawn again from run 28's
routed top by ``make floorplan-image``, is the same file as run 27's.

Open
----

* Standard-cell power is 16.464 mW, 9.9% under run 26, where the target was
  16.4 mW, after the three attempts of run 27. The hold steps do not change
  it.
* The ``scan_in[6]`` and ``scan_in[7]`` gaps between the top's view and
  flat timing are traced only part of the way. Timed at the slow corner on
  run 28's layout, the top's netlist with the partition's Liberty view
  reads the two partition pins at 163.95 and 146.95 ps of hold slack where
  flat timing reads 162.60 and 145.63 ps, so the partition's view is within
  1.3 ps and the gap lies in the top's own view of the two arcs. Its hold
  table for ``scan_in[6]`` gives 105.2 ps at the shell's 101 ps data and
  47.5 ps clock transitions, by linear interpolation between the measured
  80 and 160 ps rows. The measured rows flatten with the transition, which
  suggests that the fill reads pessimistic there, so it is unlikely to be
  the cause; this was reasoned from the table, not measured. Where the
  rest comes from was not found.
* Hold out of the partition rests on flat timing, since the partition's
  views keep one clock-to-output arc a pin, from its slowest path.
* The hold steps' slew guard in flow/scripts/eco_vt.tcl repeats the leakage
  recovery's slew guard line for line (the project's duplicate finder lists
  the pair). It stays as built in the signed-off design commit; folding the
  two into one procedure would change the flow after the closing run.
