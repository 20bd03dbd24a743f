Chains in leaf order, whole sign-off
====================================

This build started from run 15's placement, with the committed flow at eight
threads. After the tree is built, each chain of the top is put in order again
so that the registers on one leaf net of the tree follow each other. The
leaves come in the order in which the chain first meets them, and the last
register, which has a reset, stays last. Along the five ``clk`` chains and
the ring chain, the number of leaf changes fell from 3,088 to 598
(``Scan chains: 3088 leaf changes along the chains before, 598 after``).

The first whole sign-off run failed DRC on seven V7 arrays a few nanometres
tall (``rule/V7.AUX.1: 7 of 'V7 must be inside M7 and M8' at (133.47,
89.55)``). A core M7 VSS strap stops at the halo of a loop-buffer macro, and
the M8 VSS strap that now lines up with the partition's pins overlaps its end
by 20 nm, where pdngen drops a sliver array. The final stage now takes out
every V7 or V8 array that overlaps wires of its net on both layers but lies
inside neither. It took out 8 at the top and none in the partition, and the
final stage was run again from ``6_1_fill.odb``.

Results
-------

The recorded whole run (``signoff run signoff/ifu.toml --record``) ends:

.. code-block:: text

   OPEN  slack        61 of 63 items passed
   PASS  drc          3 of 3 items passed
   OPEN  ir           1 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN ifu (not signed off): 27 passed; open: ir, slack


.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 15
     - This run
   * - Setup at SS
     - -32.7 ps, 93 endpoints
     - -25.8 ps, 25 endpoints
     - -26.9 ps, 15 endpoints, -0.215 ns
   * - Hold at FF
     - +5.5 ps
     - not recorded
     - +3.7 ps
   * - Hold buffers, tree stage and global routing
     - 2,010 and 1,302
     - 5,316 and 561
     - 4,334 and 364
   * - Slew
     - 3 pins over
     - 3 pins over
     - passes
   * - Static IR, VDD and VSS
     - 1.88%, 5.33%
     - 1.91%, 3.47%
     - 1.91%, 3.47%
   * - Flat utilization, final
     - 52.0%
     - not measured
     - 49.3%
   * - Register clock skew at SS, top
     - 79.1 ps
     - not measured
     - 66.2 ps

The project's own checks ran on the final netlists and databases of this run
and of run 14. Four-state, isolation (10,000 cycles, 8,742 bundles), scan
shift (every chain, 2,284 shifts each, no wrong bit), SLVT share (top 9.2%,
both levels 10.5%), the bump map, placement and final utilization (45.4% and
49.3%), the UPF check and idle power (14.1%, 2.50 mW stalled against 17.67 mW)
pass. Flat timing fails on setup at SS (-30 ps in ``func_pred_on``, from the
partition's ``pred_ras_ptr[1]`` to ``u_fetch.pc_buffer_q``, and -27 ps in
``func_pred_off``), and holds by +4 ps at FF.

What stays open
---------------

Setup misses on the bundle-end paths from the queue into the boundary
registers (worst ``u_queue.head_go[29]`` to ``u_boundary.short_leaves_q``)
and on the late prediction into the PC. The register tree now lands within
11 ps of the gated branches at the tree stage, so these paths are long in
themselves rather than skewed.

IR misses on VSS at the partition (3.47%). The joins on M8 took a third off,
and the rest needs a VSS site inside the partition, which the plan answers by
widening it. VDD misses by 0.11 points beside the loop-buffer macros.

In the first whole run of this build, one mutant of the top's control draw
survived:

.. code-block:: text

   survivor 98 (control): rtl/ifu_fetch.sv:588: '~flush_q' stuck at 1 in 'cache_retire & ~head_drop & ~flush_q', in the logic of u_fetch.cache_write

``cache_write`` only enables the prefetch queue's write, and the queue's
flush clears its pointers and valid bits and overrides a write in the same
cycle, so the guard is redundant and no test at the ports can see it.
Sign-off's proof, which runs under a time limit, classed it as equivalent in
the later runs, and they report no survivor.

The second whole run, after the sliver vias were taken out, failed the
levels check (``ifu_predictor: no run of its own has judged this GDS``).
Calling the top's final stage had called the partition's as well, which
merged its GDS again into a file with another checksum, and that run also
left the partition's power out of the top's power and IR. The Makefile now
leaves a partition with views alone, the partition's sign-off run was
repeated on the new GDS, and the top's run after it is the one recorded.
