Both levels rebuilt with the new supply grid and views
======================================================

Run 23 rebuilt both levels from an empty build folder in a fresh clone, with
the changes that runs 21, 22 and 24 led to:

* the partition's M8 supply pins written in pieces at the M7 straps that
  reach them (61 VSS and 51 VDD_PRED pieces), and its IR check fed only
  where the top lands on its pins;
* an M5 pair at the east side of both loop-buffer channels (x 118.9 and
  144.8 um), an M6 pair under the core's top edge, and the three VDD M9
  straps east of C3's pad given to VSS (the fourth, at x 153.3 um, crosses no
  VSS M8 strap and stays VDD);
* A3 on VDD, so that VDD has A2, A3 and C3 and VSS has A1, B2, B3 and C2;
* the partition's views written by the new view script, and no extra ECO
  margin into the partition.

The clone was made at commit cc6dc1d and fast-forwarded to later commits
between stages. The partition was started again from its floorplan once its
pin script changed, and the top's final stage was run again once the ECO
learned to fix slew (below). Every other later commit changed no file that a
finished stage had read, so each stage ran on the content of commit 4de8671,
at which ``make signoff`` was then run in the same clone.

Flow
----

.. code-block:: text

   Pin segments: VSS in 61 pieces
   Loop-buffer channels: M5 pairs added at 118.912 144.81199999999998
   Loop buffer: 3 of 11 VDD M9 straps east of x 94.604 moved to VSS
   Total          1960890        506102           25.81%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   ECO before: setup -29.3 ps, hold 9.3 ps, 47 setup endpoints under 0, into the partition 11.6 ps
   ECO after round 6: setup 10.9 ps, hold 9.5 ps, 0 setup endpoints under 0, into the partition 11.6 ps

Global routing had no overflow and detailed routing ended clean, in 49
minutes against run 16's 60. The setup ECO swapped 241 cells, against 201 in
run 17, and no path into the partition needed one.

Sign-off
--------

The partition passed sign-off (27 checks). The top's own run, before
``make signoff``, gave:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   FAIL  electrical   16 of 19 items passed
           fail slew/func_pred_on/FF: 27 pins over; worst _32946_/A1 0.33 ns (at most 0.32)
   OPEN  ir           2 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL ifu (not signed off): 27 passed; failed: electrical; open: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 23
   * - Top setup at SS, every mode
     - +4.8 ps
     - +8.4 ps
   * - Top hold at FF, every mode
     - +3.7 ps
     - +9.5 ps
   * - Static IR, VDD
     - 1.91%
     - 1.66%
   * - Static IR, VSS
     - 3.47% (``u_predictor``)
     - 2.09% (``clkbuf_regfile_2``)
   * - Static IR, VDD_PRED
     - 0.17%
     - 0.09%
   * - Partition IR, fed where the top lands
     - 0.39% (fed on every pin)
     - 0.39%
   * - Partition setup and hold
     - +3.6 ps, +12.9 ps
     - +3.6 ps, +12.9 ps
   * - Power at peak
     - 82.3 mW
     - 82.9 mW
   * - Cells swapped by the ECO
     - 201
     - 242

The IR check matches run 22's estimate for the same grid (VSS 2.07%, VDD
1.64%) to 0.02 points. VSS stays open in the loop buffer's east channel, as
the ``ifu:ir`` row of the pending list describes.

The slew miss is new. Net ``net7025`` is driven by one BUFx10
(``place7032``) and loads 126 pins, and at FF its far loads see 0.333 ns
against 0.32 ns. The flow's repair had aimed 10% under the limit with its
own parasitics. We taught the final stage's ECO to give the drivers of pins
over 95% of the limit their SLVT twin, and it swapped ``place7032``
(``ECO slew: 1 drivers of pins over 304 ps, 1 swapped``), which took the
slew to 0.330 ns only, because the slew is the wire's. The fix is to split
the net with a buffer in a routing ECO, which was not built. It stands as
``ifu:electrical`` in the pending list.

make signoff
------------

With the figures above recorded in runs/signoff.csv and the slew miss on the
pending list (commit 4de8671), ``make signoff`` ran in the same clone. The
flow's stages were up to date, so it wrote the hand-off folder (21 files,
``PASS handoff``), ran sign-off at both levels and then the project's own
checks, and ended with exit 0:

.. code-block:: text

   SIGNOFF PASS ifu_predictor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN ifu (not signed off): 27 passed; open: ir, electrical; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS ir_sources: both levels' feed points match the top's floorplan
   PASS isolation: ... 10000 cycles with every output known, 8742 bundles issued in order
   PASS scan_shift: ... (chain:flops 0:1134 1:1134 2:1134 3:1134 4:1133 5:36 6:328 7:327 )
   PASS slvt_share: 11.0% (ifu 4088 of 42010, ifu_predictor 1169 of 5659; ...; limit 32%)
   PASS utilization: 45.4% of 18092 um2 core (...; target 47 +- 3%)
   flat_timing func_pred_on SS: setup 0.010 ns (ic_rsp_data[32] -> u_queue.next_go[6]$_SDFF_PP1_/D)
   flat_timing func_pred_on FF: ... hold 0.009 ns (u_boundary.bundle_q[92]$_DFF_P_/QN -> u_boundary.bundle_q[88]$_DFF_P_/SI)
   FIGURE idle_power_ratio_pct 13.72

The four-state, bump-map and UPF checks passed as well. The record check
passed at both levels. ``signoff run signoff/ifu_predictor.toml --release``
on the same build gave SIGNOFF PASS. Not run: a second clean clone at a later
commit, since the later commits change only documents and run records.
