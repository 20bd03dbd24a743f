Partition routed and signed off as a trial
==========================================

To see every class of violation early, we routed a copy of the partition's
tree database from run 07 (ORFS ``do-route`` and ``do-final`` on four threads)
and ran the whole of ``signoff run signoff/ifu_predictor.toml`` on it with
``-D work=build/pred_route``.

Routing was clean on the first try:

.. code-block:: text

   Total           491360         59509           12.11%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 6:28.07[h:]min:sec.

The final report stopped with ``PSM-0028 Cannot find net VDD in the design``,
because the platform's default supply list names VDD and the partition has
VDD_PRED. The partition's configuration now sets ``PWR_NETS_VOLTAGES``.

Sign-off passed lock, size, design, bench, coverage, gatesim, equiv, rtl,
crossings, placement, macros, grid, routing, antenna, power, drc, lvs,
corners, parasitics, clocks, sdc, constrained and exceptions. These were left:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Cause and fix
   * - structure
     - ``test_mode`` unread
     - The partition's scan port set includes ``test_mode``, which no logic
       of the partition needs. Listed under ``[[allow]]`` with that reason.
   * - slack
     - output_setup -7.6 ps, register-file read to ``pred_target[5]``, 7 of
       81 endpoints
     - The redirect loop's partition half. Figures through the register files
       rest on their typical view and are estimates.
   * - electrical
     - ``scan_out[0]`` meets a flop with no buffer
     - The chain stitching connected the last flop straight to the port. It
       now inserts a buffer there.
   * - ir
     - VDD_PRED 1.28%, VSS 1.27% (limit 0.6%)
     - Sign-off feeds the grid over its M8 pins at the workload's 32.4 mW,
       which counts the register files' Liberty power and then adds the
       3.0 mW each that the limits state. The early estimate of run 06 used
       14.9 mW, so its 0.78% scales to about the same figure. The grid over
       the register files and their channels needs more metal. Not fixed yet.
   * - mutants
     - 22 of 30 and 10 of 20
     - The partition's own draw reaches the return stack and the BIST engine,
       which the top-level draw had not. The bench is being extended.
   * - record
     - no row yet
     - written by the first whole run with ``--record``

Figures from the run: setup slack -7.6 ps, hold slack +6.9 ps, power 32.4 mW
on the workload, 34,815 um of signal wire, 4,860 cells at synthesis.
