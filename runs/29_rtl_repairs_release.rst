RTL repairs, release 1.4
========================

Release 1.3 had five functional faults, each found at the ports: a loop setup
lost when a second redirect replaced its pending one, a second BIST run whose
first poll read the earlier run's result, a BIST status word that crossed into
``ring_clk`` bit by bit while done, busy and the last fail bit changed at one
``clk`` edge, a livelock when an error response hit a loop's first pass, and a
block held at the request cap that kept the prediction PRED_RESET gave it.
This record covers the repairs and run 29, one layout of both levels with
them.

Repairs
-------

* Fetch keeps a pending redirect's loop setup in ``setup_valid_q`` until the
  redirect is taken or a BIST drops it. A later redirect replaces the address
  and restore state, and the loop count register now takes ``ex_loop_count``
  with a setup and ``ex_redirect_loop_count`` without one, so the latest
  redirect's count wins. The loop start and end load only with a setup.
* The ring node sends BIST status as one held word under a request and
  acknowledge handshake, with a one-bit two-flop synchronizer each way. The
  clk side copies the engines' status when a request arrives and the ring
  side takes it after the acknowledge has crossed, so every read is a word
  that the engines showed at one ``clk`` edge.
* The word carries the synchronized start bits, one edge behind the start
  detector, so the ring side knows a word from a started run. A start bit
  written from 0 to 1 hides that engine's done, fail and failing-macro bits
  until such a word, requested after the write, has come back.
  ``ring_rst_n`` hides both engines' results until a word requested after the
  reset has come back, since the reset holds the requests while a start may
  be on its way.
* An error response clears its block's requested flag in the loop buffer, so
  the retry goes to the cache.
* The predictor's reset sets ``lookup_stale_q``, so a PC held at the cap
  looks up again after PRED_RESET.

The first version of the ring node cleared the start masks under
``ring_rst_n``. The status crossing check then found a read that showed the
previous run's done after a ring reset that followed a start write, and the
reset now sets the masks instead (commit 4245c57).

Tests
-----

The bench's ``loops``, ``ring`` and ``power`` runs carry the new cases. On the
RTL of 6041163 they fail with these first errors, and on release 1.4 every run
passes.

.. code-block:: text

   loop setup lost when a redirect replaced it while it waited for ic_req_ready: 0 loop-backs at ffc12ad2 (expected 3)
   BIST_STATUS 0012 read 17 clk cycles after the top engine was started again shows the done bit of its earlier run
   FETCH_ERROR again at ffc1267e when execute retried it in place after an error response in the loop's first pass: block 7fe0934 requested 0 times since the retry
   block 6000a30 held at the request cap through PRED_RESET: bundle at c0014600 with taken 0 btb_hit 0 ... index 0000 counter 0 history 0000

The split status word does not show in a zero-delay bench, because the old
synchronizers' bits all move at one ``ring_clk`` edge, so the bench's case of a
fault that only the final up (r0) element finds passes on 6041163 too. The
project's status crossing check (``make check-status-crossing``) runs the ring
node and both engines with synchronizers that resolve a changing bit at random
one edge late. On 6041163 every one of its 32 runs fails, for example:

.. code-block:: text

   ERROR top run 5 (late fault, expected map 10010) read at 4047344 ps: BIST_STATUS 0x0002 (busy 0 done 1 fail 0 map 00000): done without the run's final fail bits
   ERROR pred run 3 (late fault, expected map 01101) read at 5179906 ps: BIST_STATUS 0x6820 (busy 0 done 0 fail 1 map 01101): idle without done after the run showed busy

With the repairs it passes, over 10,802 BIST runs and 5,100 ring resets, and
the latest read of a new word was at the ninth ``ring_clk`` edge after the
change, which the IFU interface now gives as the bound. Coverage is 100% of
lines and branches, and the mutant draw catches 29 of 30 and 19 of 20.

Layout
------

Run 29 is ``make signoff`` in a fresh clone of commit e17bd42, started at
17:37 with an empty build folder. The top had not yet been synthesized when
commit 4245c57 (the ring reset masks) reached the clone, and the testbench
commit 22a778c came during the top's routing, before any sign-off step, so
the layout is that of 4245c57 and every check ran at 22a778c. The partition's
RTL is unchanged and its figures equal run 28's.

The top's final stage read as follows. The setup ECO swapped 343 cells to
SLVT and cost 2.9 ps of hold, the leakage recovery took 925 back, and the
hold steps moved five cells one threshold slower:

.. code-block:: text

   ECO before: setup -46.7 ps, hold 1.1 ps, 99 setup endpoints under 0, into the partition 12.4 ps
   ECO after the leakage recovery: setup 10.1 ps, hold -1.8 ps, 0 setup endpoints under 0, into the partition 12.2 ps
   VT hold round 1: 4 endpoints under 7.0 ps, 5 cells a step slower, 0 kept for setup, worst hold 7.5 ps
   ECO after the hold steps: setup 10.1 ps, hold 7.5 ps, 0 setup endpoints under 0, into the partition 12.2 ps

Sign-off in ``make signoff`` passed every check at both levels except
``record``, and at the top ``levels``, which reads the partition's verdict.
``record`` compares the figures with runs/signoff.csv, which held run 28's,
and three of them had moved with the new testbench and RTL: the bench's
workload window (from 7,964 to 8,442 ns and from 13,047 to 13,408 ns), and at
the top the endpoints under the crossing bounds (150 to 186, with the status
handshake's flops). runs/signoff.csv was written from run
29's reports (commit 927fac9), and both sign-off runs were repeated on the
same build, and then ``signoff run signoff/<level>.toml --release``. Each
of the four runs gave:

.. code-block:: text

   SIGNOFF PASS ifu_predictor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ifu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

=====================================  ================  ================
Figure                                 Run 28            Run 29
=====================================  ================  ================
Top setup at SS                        +10.9 ps          +9.6 ps
Top hold at FF, every mode             +7.1 ps           +8.0 ps
Partition setup and hold               +3.6 and +12.9    +3.6 and +12.9
Cells at synthesis, top                35,932            35,850
Top standard-cell area                 5,481.7 um2       5,464.3 um2
Top wire length                        291,581 um        295,382 um
Static IR, top VDD, VSS, VDD_PRED      1.21, 1.54, 0.05% 1.21, 1.56, 0.05%
Static IR, partition VDD_PRED, VSS     0.38, 0.39%       0.38, 0.39%
Flat timing, setup SS and hold FF      +11 and +7 ps     +8 and +8 ps
Standard-cell power, both levels       16.464 mW         16.536 mW
Idle share                             12.88%            12.80%
Top leakage at TT                      65.8 uW           65.4 uW
Top SLVT cells                         3,109 (8.1%)      3,089 (8.1%)
Top hold-repair cells                  1,187             1,113
Scan flops in eight chains             6,360             6,358
Port slew, worst at SS and at FF       284.2, 159.0 ps   286.6, 172.4 ps
=====================================  ================  ================

The project's own checks ran after sign-off in the same ``make signoff`` and
passed on run 29's final netlists and layout: IR feed points, four-state,
isolation (8,742 bundles), scan shift, SLVT share (9.0% over both levels),
bump map, utilization (45.4%), UPF, flat timing, idle power, register-file
load, port slew and the breakdown. The clone's ``make`` had read its
Makefile before the status crossing check joined the list, so that check ran
by hand in the clone afterwards, and passed. ``make signoff`` itself ended
with status 1, from the two ``record`` failures of its sign-off runs.

The top's worst setup path is now ``ic_rsp_data[195]`` into the loop
buffer's ``g_macro[3]`` write data (+9.6 ps), and its worst hold path a scan
input, ``u_boundary.window_q[190]`` to ``u_queue.head_go[33]`` (+8.0 ps).
Flat timing of both levels reads +8 ps for each. Standard-cell power rose by
0.07 mW over run 28, mostly in the top's combinational logic (5.973 mW
against 5.916). The worst port slew is now the output port ``scan_out[0]``,
at 89.6% of the limit, within the 90% that the integration notes keep.

The boundary comparison of the top's new views with flat timing of both
levels (scripts/boundary_compare.sh, ``func_pred_on`` at SS and FF) reads:

.. code-block:: text

   corner direction check   pins      min   median      p99      max   >5ps  worst pin (view - flat, ps)
   SS     input     hold     511      0.4      1.5      2.8      8.7      2  scan_in[6] +8.7
   SS     input     setup    513     -0.8      4.2      4.4      4.5      0  ex_redirect_valid +4.5
   SS     output    hold     600    -15.4      4.5      4.8     23.0      1  scan_out[6] +23.0
   SS     output    setup    600     -0.5     -0.2     -0.1     -0.0      0  scan_out[4] -0.0
   FF     input     hold     511     -0.1      0.4      2.0      7.0      2  scan_in[6] +7.0
   FF     input     setup    513     -4.9      1.5      1.8      1.8      0  ex_redirect_pc[8] +1.8
   FF     output    hold     600    -33.6      1.7      2.0      2.5      0  scan_out[6] +2.5
   FF     output    setup    600     -0.6     -0.3     -0.0      0.1      0  scan_out[7] +0.1

The same three arcs as in run 28 lie over 5 ps, ``scan_in[7]`` now at
+8.1 ps at SS. The partition's pins read within 4.7 ps for the paths into
it. The README's picture was drawn again from run 29's routed top.

Open
----

* A request that ``ic_req_ready`` holds through a whole BIST run is accepted
  after the run, and fetch then goes on from it without a redirect, although
  the IFU interface says that the front end is idle after a run. The RTL of
  6041163 does the same. It was found while writing the tests and is not
  repaired here.
* Two mutants survive the draw. One inverts the ring-side request's reset
  value; the clk side answers the pending request during a reset of the
  minimum length, so request and acknowledge agree at the release either way,
  and only the edge at which the results show again after ``ring_rst_n``
  could move, within the interface's bound. The other is the ``~flush_q``
  term of the queue write in fetch, which predates 6041163 and is redundant,
  because the queue's flush clears its valid bits and pointers at the same
  edge. Both were left as survivors.
* An error response to a request made before a setup can give back the
  requested flag of a new loop block on the same line, which is then fetched
  from the cache once more. Its bundles are right.
* Standard-cell power stays over the recovery target, as in run 28.
* The bench times PRED_RESET's bound only on the edge that clears it, and
  the bound on hidden results after ``ring_rst_n`` only in the status
  crossing check. The status crossing check models late synchronizers for
  the ring node and the engines alone.
* The project's duplicate finder lists repeated runs of lines inside the
  new test code (the replaced-setup and dropped-setup cases in
  tb/ifu_tb.sv, and parts of tests/status_crossing_tb.sv). They stay as they ran in run 29.
