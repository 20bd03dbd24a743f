Widened partition, early IR trial
=================================

The plan answers a VSS drop at the partition by widening it so that VSS
bump sites lie inside it. This trial tried that at placement before any
further work went into it. It ran from a separate checkout of commit
1441e35 with one change: the partition's outline went from 60.48 to 86.4 um
wide (``DIE_AREA = 0 0 86.4 69.12``, core 1.08 to 85.32), so that the sites
B2 and C2 (x = 77.922 um, both VSS) lie inside it with their 16 um pads. The
partition was built through its clock tree and its views written from
there (``make views LEVEL=ifu_predictor VIEW_STAGE=4_cts``); the top was
placed at six threads against those views (``make place LEVEL=ifu
THREADS=6``) and ``make ir THREADS=6`` ran the project's early analysis
(flow/scripts/ir_early.tcl, one 16 um source a bump, typical corner). The
baseline is the same analysis on run 16's placement and run 14's partition
(``make ir THREADS=2``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Early static IR at placement
     - Run 16 placement, partition 60.48 um wide
     - This trial, partition 86.4 um wide
   * - Top, VDD
     - 4.62%
     - 4.51%
   * - Top, VSS (worst, at the clock-gate bank on the south edge)
     - 3.56% (24.95 mV)
     - 3.47% (24.30 mV)
   * - Top, VSS at the partition's pin
     - 9.48 mV
     - 8.09 mV
   * - Top, VDD_PRED
     - 0.07%
     - 0.95%
   * - Partition alone, VDD_PRED and VSS (fed over its M8 pins)
     - 1.85%, 2.24%
     - 1.57%, 1.79%

Sign-off's whole runs (16 and 17) put the worst VSS drop at the partition's
pin, 24.3 mV, where this early analysis reads 9.5 mV on the same layout; at
the clock-gate bank sign-off reads 4.2 mV. The two analyses place the
partition's current differently, and the early one is not a stand-in for
sign-off's at the partition. An attempt to run sign-off's ir on the placed
trial stopped, as it should, with ``extraction found no routed net``.

Decision
--------

The widening is not taken. In the early analysis it takes 1.4 mV off the
partition's pin and raises VDD_PRED's drop at the top, and it leaves 7.1 um
between the partition (east edge at 87.504 um) and the loop buffer's tag
macro (west edge at 94.604 um), whose pins face west into that channel. Whether it would close sign-off's VSS miss is
not shown by this trial: that needs a routed top, which was not built.
