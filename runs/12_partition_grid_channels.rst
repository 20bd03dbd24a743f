Second M5 pair in the register-file channels
============================================

Run 09 left the partition's static drop at 0.735% (VDD_PRED) and 0.724% (VSS)
against the specification's 0.6%. Sign-off's voltage map of that run shows
the cause. Every row of the core stays under 2.6 mV except the top row of the
two channels between the macro pairs, which reads 3 to 5.15 mV, while the
rows just under and over it read 0.6 mV at most. That row holds the four
BUFx24 clock buffers of the register files, which the tree stage puts beside
the macros' clock pins at the top of their pin edges. Each draws about 31 uW
(44 uA) at the workload power.

The core grid's M5 pitch of 5.4 um leaves one VDD_PRED and VSS pair in each
4.8 um channel, at x 12.1 to 12.4 and 39.1 to 39.4. The far buffer of each
channel (``clkbuf_regfile_3`` at x 14.4, ``clkbuf_regfile_0`` at x 37.4) draws
through 2 um of the 18 nm M1 and M2 rails and through the one M2 to M5 via
stack of that pair, which carries both buffers' current. In run 09's current
file that stack takes 88 uA of the row, against nanoamperes in the rows
beside it:

.. code-block:: text

   M2,12.2850,66.1500,M3,12.3720,66.1500,8.817e-05

M6 to M8 above the channel added under 0.5 mV, so more metal there would not
have helped.

Change
------

The core grid gets one more M5 pair in each channel, right over the far
buffer, at x 14.22 to 14.53 and 37.22 to 37.53 (``add_pdn_stripe ...
-number_of_straps 1``). M6 to M8, the M8 pins and the register files' own
grid are unchanged. The pairs run the full core height, because pdngen can't
bound a core strap to a region. We tried widening the register-file grid's
halo over the channels instead. That took the core straps out of the
channels, and pdngen stopped with PDN-0179 on the rails it left unconnected.

We compared strap positions with the project's early drop analysis
(``make ir IR_STAGE=4_cts``, every net at an activity of 0.2) on run 09's
tree-stage database, with the grid rebuilt:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD_PRED
     - VSS
   * - As in run 09
     - 5.48 mV
     - 5.36 mV
   * - Pairs at x 14.82 and 36.42
     - 2.87 mV
     - 4.35 mV
   * - Pairs at x 14.22 and 37.22 (kept)
     - 2.87 mV
     - 2.98 mV

The pair at 36.42 touched the halo of ``g_btb[0]``, and pdngen cut its VSS
strap off below the macros, so VSS in the east channel did not improve.

Results
-------

The partition was built from synthesis with the committed files at the
Makefile's four threads (``make final LEVEL=ifu_predictor
BUILD=build/pred_ir2``, 27 min). A second build with the old grid and
otherwise the same files (``build/pred_ir2_control``) serves as the control.
The whole sign-off run on the new build passed every check but ``ir``, whose
only failure is the pending row that now has nothing under it. From its
report:

.. code-block:: text

   drop/VDD_PRED pass 0.374 % (at most 0.6), 2.62 mV at clkbuf_regfile_1 (40.338, 66.15)
   drop/VSS pass 0.39 % (at most 0.6), 2.73 mV at clkbuf_regfile_1 (40.338, 66.42)
   pending/* fail nothing fails under the pending row ifu_predictor:ir: remove the row
   setup/func_pred_on/SS pass 0.003554 ns (at least 0), fetch_accept to u_clock_gate.u_gate/ENA
   output_setup/func_pred_on/SS pass 0.005525 ns (at least 0), pred_ras_ptr[1]$_SDFFE_PP0P_/QN to pred_target[21]
   hold/func_pred_on/FF pass 0.012947 ns (at least 0), counter_select[57]$_SDFFE_PP0P_/QN to u_mbist.mem_read_addr[5]$_SDFFE_PP0P_/SI

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09, re-timed in run 10
     - Control, old grid
     - This run
   * - VDD_PRED drop
     - 0.735%
     - 0.735%
     - 0.374%
   * - VSS drop
     - 0.724%
     - 0.723%
     - 0.390%
   * - Setup slack at SS
     - +5.8 ps
     - -26.1 ps
     - +3.6 ps
   * - Hold slack at FF
     - +8.3 ps
     - +12.1 ps
     - +12.9 ps
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Placed standard cells
     - 5,667
     - 5,628
     - 5,659
   * - Signal wire, of it on M5
     - 34,456 um, 2,572 um
     - 34,487 um, 2,731 um
     - 34,843 um, 2,992 um

The drop is now worst at the near buffer of the east channel, with 1.6 mV left
to the limit. The near buffers were already within 1 um of the old pairs and
did not need a pair of their own.

Run 09 was built with eight threads, so neither build repeats its layout. The
control shows that slack moves by tens of picoseconds between builds for
reasons other than the grid. At the tree stage the flow's own estimate read
-14.1 ps with the new pairs and -4.4 ps without, and sign-off on the routed
databases read +3.6 ps and -26.1 ps. The 3.6 ps of setup is therefore a
property of this database and not a margin of the grid. A second build of the
same files through the tree stage gave byte-identical databases, so the
result repeats at four threads. DRC ran on 36 of the die's 49 windows, as
sign-off draws them. The top has not yet been rebuilt on this partition's
views.

Not yet in the landed layout
----------------------------

The new straps move some of the partition's edge pins by up to 0.2 um,
because pin placement keeps clear of the grid (``ifu_predictor.lef``, for
example one pin from x 23.424 to 23.616 um). The top of run 13 was already
routed to run 09's pins, so this build was not swapped in under it. The grid
change is committed, and the next build of both levels takes it. Until then
the sign-off figures of the partition are run 09's, and its IR row stays
open. Note also that the control shows the old grid at four threads 32 ps
worse in setup than run 09 at eight, so thread count and small grid changes
move this partition's slack by tens of picoseconds.
