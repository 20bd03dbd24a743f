Runs
====

Setup is at SS and hold at FF. Rows at placement or the tree stage use
placement parasitics, and clock-tree rows are after the repair in the tree
stage, read again from the database with the report script. Rows at 6_final
come from sign-off's whole run on the routed database, with its extracted
parasitics and DRC. Figures through the register files rest on their
typical-only view and are estimates. Utilization at the top is flat: the
cells of both levels, taps and macros over the top's core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area, utilization
     - Cells
     - SLVT
   * - :doc:`01_predictor_place_depth6`
     - ifu_predictor
     - 3_place
     - -44
     - -1.74
     - (ideal clocks)
     - n/a
     - n/a
     - 1,821 um2, 47%
     - 4,864 (synthesis)
     - not measured
   * - :doc:`02_predictor_cts_register_files`, leaf
     - ifu_predictor
     - 4_cts
     - -75
     - -2.53
     - -31
     - n/a
     - n/a
     - not measured
     - not measured
     - not measured
   * - :doc:`02_predictor_cts_register_files`, +1 level
     - ifu_predictor
     - 4_cts
     - -65
     - -2.10
     - -12
     - n/a
     - n/a
     - 1,903 um2, 49%
     - 5,879
     - 24.4%
   * - :doc:`02_predictor_cts_register_files`, +2 levels
     - ifu_predictor
     - 4_cts
     - -96
     - -0.10
     - +12
     - n/a
     - n/a
     - 1,878 um2, 48%
     - 5,564
     - 22.6%
   * - :doc:`02_predictor_cts_register_files`, final
     - ifu_predictor
     - 4_cts
     - -23
     - -0.06
     - +6
     - n/a
     - n/a
     - 1,882 um2, 48%
     - 5,613
     - 20.9%
   * - :doc:`03_top_place_depth6`
     - ifu
     - 3_place
     - -48
     - -1.21
     - (ideal clocks)
     - n/a
     - n/a
     - flat 45.2%
     - 35,340 (synthesis)
     - not measured
   * - :doc:`04_predictor_lookup_en_budget`
     - ifu_predictor
     - 4_cts
     - -5.5
     - -0.06
     - +8.7
     - n/a
     - n/a
     - 1,878 um2, 48%
     - 5,577 (synthesis 4,864)
     - 20.9%
   * - :doc:`05_top_cts_first`
     - ifu
     - 3_place
     - -43
     - -0.12
     - (ideal clocks)
     - n/a
     - n/a
     - flat 45.5%
     - 35,576 (synthesis)
     - not measured
   * - :doc:`05_top_cts_first`
     - ifu
     - 4_cts
     - -34.4
     - -0.45
     - +14.6
     - n/a
     - n/a
     - 11,623 um2, flat 51.5%
     - 46,910
     - 8.0%
   * - :doc:`07_grid_and_second_tree`
     - ifu_predictor
     - 4_cts
     - -1.6
     - -0.01
     - +5.5
     - n/a
     - n/a
     - 1,882 um2, 48%
     - 5,611 (synthesis 4,864)
     - 20.5%
   * - :doc:`07_grid_and_second_tree`, second run
     - ifu
     - 3_place
     - -91
     - -0.30
     - (ideal clocks)
     - n/a
     - n/a
     - flat 45.4%
     - 35,929 (synthesis)
     - not measured
   * - :doc:`07_grid_and_second_tree`, tree stopped
     - ifu
     - 4_cts
     - -64 to -89 (repair stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`07_grid_and_second_tree`, tree rebuilt
     - ifu
     - 4_cts
     - -10.7
     - -0.05
     - +14.4
     - n/a
     - n/a
     - 11,670 um2, flat 51.8%
     - 47,670
     - 7.3%
   * - :doc:`08_predictor_route_trial`
     - ifu_predictor
     - 6_final (trial copy of run 07)
     - -7.6 (sign-off)
     - -0.025
     - +6.9 (sign-off)
     - 0
     - 0
     - 4,180 um2 die
     - 4,860 (synthesis)
     - 20.5% (run 07)
   * - :doc:`09_predictor_signoff`
     - ifu_predictor
     - 6_final, whole sign-off
     - -4.2
     - -0.015
     - +8.3
     - 0
     - 0
     - 4,180 um2 die
     - 5,667 standard cells
     - 25.4%
   * - :doc:`10_partition_budget_split`
     - ifu_predictor
     - 6_final of run 09, re-timed
     - +5.8
     - 0
     - +8.3
     - 0
     - 0
     - 4,180 um2 die
     - 5,667 standard cells
     - 25.4%
   * - :doc:`11_partition_dense_grid` (not kept)
     - ifu_predictor
     - 6_final, trial copy
     - -11.1
     - -0.018
     - +11.2
     - 0
     - 0
     - 4,180 um2 die
     - not counted
     - not measured
   * - :doc:`12_partition_grid_channels` (next build)
     - ifu_predictor
     - 6_final, whole sign-off, own folder
     - +3.6
     - 0
     - +12.9
     - 0
     - 0
     - 4,180 um2 die
     - 5,659 standard cells
     - not measured
   * - :doc:`13_top_route_signoff`
     - ifu
     - 6_final, whole sign-off
     - -32.7
     - -1.08
     - +5.5
     - 0
     - 0
     - 52.0% flat
     - 48,271 standard cells
     - 7.4%
   * - :doc:`14_partition_signoff_pass`
     - ifu_predictor
     - 6_final, whole sign-off, SIGNOFF PASS
     - +3.6
     - 0
     - +12.9
     - 0
     - 0
     - 4,180 um2 die
     - 5,659 standard cells
     - not measured
   * - :doc:`15_top_register_tree_m8_joins`
     - ifu
     - 6_final, whole sign-off
     - -25.8
     - -0.32
     - not recorded
     - 0
     - 0
     - not measured
     - 42,760 placed
     - not measured
   * - :doc:`16_top_leaf_order_signoff`
     - ifu
     - 6_final, whole sign-off
     - -26.9
     - -0.22
     - +3.7
     - 0
     - 0
     - 49.3% flat
     - 41,528 standard cells
     - 9.2%
   * - :doc:`17_top_vt_eco_signoff`
     - ifu
     - 6_final, setup ECO, whole sign-off
     - +4.8
     - 0
     - +3.7
     - 0
     - 0
     - 49.3% flat
     - 41,528 standard cells
     - 9.6%
   * - :doc:`18_partition_widening_trial`
     - ifu
     - 3_place, early IR, partition 86.4 um wide
     - not measured
     - not measured
     - (no routed clock tree)
     - n/a
     - n/a
     - not measured
     - not measured
     - not measured
   * - :doc:`19_make_signoff_clean_checkout`
     - both
     - make signoff from a clean checkout
     - +4.8
     - 0
     - +3.7
     - 0
     - 0
     - 49.3% flat
     - 41,528 and 5,659 standard cells
     - 9.6% and 20.7%
   * - :doc:`20_gds_repeatability`
     - both
     - GDS of run 19 against runs 14 and 17, XOR
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - same layout, 0 differing polygons
     - n/a
   * - :doc:`21_ir_trace_run17`
     - ifu
     - sign-off's IR network of run 17 solved again and traced
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - VDD 13.38 mV, VSS 24.26 mV reproduced
     - n/a
   * - :doc:`22_ir_attempts_on_run17`
     - ifu
     - 6_final of run 17 with grid and bump changes, sign-off's ir
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - best VDD 1.64%, VSS 2.07%
     - n/a
   * - :doc:`24_partition_views_vs_flat`
     - both
     - partition views against flat timing on run 17's netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - into the partition within 1.1 ps at SS (was 68.5)
     - n/a
   * - :doc:`23_both_levels_supply_rebuild`
     - both
     - 6_final, setup and slew ECO, whole sign-off
     - +8.4
     - 0
     - +9.5
     - 0
     - 0
     - 5,840 um2 top cells
     - 35,932 and 4,860 (synthesis)
     - see README
   * - :doc:`25_top_slew_eco`, 25a
     - ifu
     - 6_final of run 23 with the slew ECO replayed after routing
     - +9.2
     - 0
     - +9.1
     - 0
     - 0
     - 5,840 um2 top cells
     - 4 buffers added
     - not measured
   * - :doc:`25_top_slew_eco`
     - both
     - 6_final, slew ECO after routing, setup and slew ECO, whole sign-off
     - +8.4
     - 0
     - +9.5
     - 0
     - 0
     - 5,840 um2 top cells
     - 35,932 and 4,860 (synthesis)
     - top 9.7%, both 11.0%
   * - :doc:`26_corrected_load_release`, 26a
     - ifu
     - 6_final of run 25 with the repeaters of the slew ECO replayed after routing
     - +8.0
     - 0
     - +9.5
     - 0
     - 0
     - 5,841 um2 top cells
     - 5 repeaters added
     - not measured
   * - :doc:`26_corrected_load_release`
     - both
     - 6_final, slew ECO with repeaters, setup and slew ECO, whole sign-off at the corrected load
     - +8.1
     - 0
     - +9.5
     - 0
     - 0
     - 5,841 um2 top cells
     - 35,932 and 4,860 (synthesis)
     - top 9.7%, both 11.0%
   * - :doc:`27_power_recovery_release`, 27j
     - ifu
     - 5_1_grt of run 26's placement, BUFx6f leaves, BUFx12f root and branch points, delay cells for hold at 11 ps
     - +0.2
     - 0
     - +11.0
     - 0
     - n/a
     - 5,481 um2 top cells
     - 1,194 hold cells (5,162 in run 26)
     - not measured
   * - :doc:`27_power_recovery_release`
     - both
     - 6_final, new clock tree and hold repair, setup ECO and leakage recovery, whole sign-off
     - +10.9
     - 0
     - +3.1
     - 0
     - 0
     - 5,482 um2 top cells
     - 35,932 and 4,860 (synthesis)
     - top 8.1%, partition 15.7%
   * - :doc:`28_hold_steps_closing_run`, 28a
     - ifu
     - 6_1_fill of run 27, setup ECO, leakage recovery and hold steps (ECO script's own timing)
     - +10.9
     - 0
     - +7.1
     - 0
     - n/a
     - 5,482 um2 top cells
     - 16 cells a threshold slower
     - not measured
   * - :doc:`28_hold_steps_closing_run`
     - both
     - 6_final, as run 27 with the hold steps, whole sign-off, uninterrupted
     - +10.9
     - 0
     - +7.1
     - 0
     - 0
     - 5,482 um2 top cells
     - 35,932 and 4,860 (synthesis)
     - top 8.1%, partition 15.7%
   * - :doc:`29_rtl_repairs_release`
     - ifu
     - 6_1_fill, final stage's ECO script (setup ECO, leakage recovery, hold steps)
     - +10.1
     - 0
     - +7.5
     - 0
     - n/a
     - 5,464 um2 top cells
     - 5 cells a threshold slower
     - not measured
   * - :doc:`29_rtl_repairs_release`
     - both
     - 6_final, release 1.4 with the five RTL repairs, whole sign-off
     - +9.6
     - 0
     - +8.0
     - 0
     - 0
     - 5,464 um2 top cells
     - 35,850 and 4,860 (synthesis)
     - top 8.1%, partition 15.7%
   * - :doc:`30_bist_status_stop_release`
     - ifu
     - 6_1_fill, final stage's ECO script (setup ECO, leakage recovery, hold steps)
     - +14.1
     - 0
     - +5.2
     - 0
     - n/a
     - 5,432 um2 top cells
     - 20 cells a threshold slower
     - not measured
   * - :doc:`30_bist_status_stop_release`
     - both
     - 6_final, release 1.5 with the three RTL repairs, whole sign-off
     - +14.1
     - 0
     - +6.3
     - 0
     - 0
     - 5,432 um2 top cells
     - 35,597 and 4,860 (synthesis)
     - top 7.7%, partition 15.7%
