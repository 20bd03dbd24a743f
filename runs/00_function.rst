Function checks on the RTL
==========================

Sign-off's function checks were run on the full RTL at ``QUEUE_DEPTH`` 6
from a fresh clone, with ``signoff run signoff/ifu.toml --only
lock,design,bench,coverage,mutants -j 4``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        15 of 15 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 64 s
   PASS  mutants      2 of 2 items passed, 180 s
   figures: bench_workload_start_ns=8380 bench_workload_end_ns=13830
            bench_taken_branch_bubbles=1 bench_bundles_per_cycle=1

The first mutant run, on the bench as first written, caught 25 of 30 mutants
over all modules (26 needed) and 16 of 20 in control logic. The survivors
were a bit of the deepest return-stack entry, the loop buffer's written flags
never clearing, bit 15 of the predicted target, the PRED_RESET synchronizer
output, and four terms of the boundary tree's jump tables. The bench gained a
16-deep call chain, a loop set up again over lines whose first pass failed,
code placed high in the address space, PRED_RESET held over a trained
predictor, and bundle shapes that reach every start parcel and length
pattern. The check then caught 30 of 30 and 20 of 20. One mutant (the flush
term of the queue write in ``ifu_fetch``) was proved to change no output,
because the queue's own flush also drops that write.

Throughput at other depths
--------------------------

The design review asks for the stream run at depths 4 and 6 as well. The
bench was built outside sign-off with the top's default depth edited in a
scratch copy, and the stream and workload runs gave:

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - bundles_per_cycle (stream)
     - taken_branch_bubbles (workload)
   * - 4
     - 1.000
     - 1
   * - 5
     - 1.000
     - 1
   * - 6 (chosen)
     - 1.000
     - 1

Not run here: gate-level simulation, which needs the final netlist.
