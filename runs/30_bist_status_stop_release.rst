BIST status and BIST stop, release 1.5
======================================

Release 1.4 had three faults left in the ring node and fetch. A start bit
written back to 0 in the next ``ring_clk`` cycle could hide the run's done
bits for good, a request that ``ic_req_ready`` held through a whole BIST run
restarted fetch after the run, and under ``rst_n`` the held status word took
the reset status at every ``clk`` edge, so a ``ring_clk`` edge could take it
within the crossing's bound of a change. This record covers the repairs and
run 30, one layout of both levels with them.

Repairs
-------

* ``start_seen_q`` was the synchronized start bit, so a bit written back to 0
  before the word requested after the write was loaded left every later word
  without it, and the start mask waited for such a word forever. It is now a
  record that the engine took a start: set at the edge at which the engine
  takes the start pulse, cleared only by a load of the held word while the
  synchronized bit reads 0.
* Fetch kept ``pc_valid_q`` through the run while a request waited, and the
  advance after the run kept it valid. A fetch that a flush dropped
  (``pc_drop_q``) and that advances without a redirect now leaves no valid PC.
  A redirect flush keeps its redirect pending until the advance, so only a
  BIST can drop a fetch that advances without one. The front end is then idle
  until the next redirect.
* Under ``rst_n`` the acknowledge keeps answering, and the held word takes the
  reset status only at a request. The ring reset crosses into ``clk`` through
  the request synchronizer, and while the clk side sees it the held word is
  loaded at every edge. This gives a known word from power-up, when both
  resets are asserted. The ring side takes no word under ``ring_rst_n``, and
  its first take after the reset comes a ``ring_clk`` cycle after the reset
  ends, by which time the clk side has stopped loading. A read at the edge that
  takes a word answers with that word, so the first read after power-up is
  known as well.

The SDC comment on the clk-to-ring_clk bound and the qualified
``[[crossing]]`` entry for ``u_ring.status_q`` now state these guarantees. The
synchronized ring reset is listed with the synchronizers. The design is
commit 8fb4307.

Tests
-----

The bench's ``ring`` run carries two new cases, a start bit written back at
once for 0x01, 0x02 and 0x03 at three positions in the handshake's round, and
a request held through a run of each engine and of both. On the RTL of 4245c57
they fail with:

.. code-block:: text

   no done read for the top engine's run by ring_clk edge 185 after BIST_CTRL 1 was written back to 0 in the next ring cycle: the start bit cleared at once hid the result
   requests for 36d8bb7 36d8bb8 ... in the 110 cycles after ic_req_ready returned, expected only block 36d8bb7 ... fetch went on after the run with no redirect

The ``resets`` run read BIST_STATUS ten ``clk`` edges after an ``rst_n``
that cut a start and expected it idle. The reset status now crosses through
the handshake, so on the repaired RTL that read gave ``BIST status 00000001
after rst_n cut a start at cycle 11`` (and at cycle 13). The read now waits
for the ninth ``ring_clk`` edge after the reset's first edge, the latency that
the IFU interface gives, and still expects no busy, done or fail bit.

The held-word fault is a timing hazard that a zero-delay bench cannot show.
The status crossing check now sweeps 200 ``rst_n`` offsets against the
handshake and checks that no ``ring_clk`` edge takes ``u_ring.status_q``
within 1,176 ps of a change. It also writes start bits back at once, runs both
engines together, and checks in Icarus that the held word and every read are
known from the first accepted access after power-up. On 4245c57, 59 of its 60
runs fail:

.. code-block:: text

   974  TOP_DONE of the finished run not read by the ninth ring_clk edge after it rose
   924  PRED_DONE of the finished run not read by the ninth ring_clk edge after it rose
   109  ring_clk edge took u_ring.status_q within 1176 ps of a change
   FAIL status_crossing: rtl (.../rtl), 59 of 60 runs failed, closest take of u_ring.status_q 6 ps after a change (6 ps in the rst_n sweep, at least 1176 ps needed)

On the repaired RTL it passes, with the closest take 6,558 ps after a change
(25,297 ps in the sweep). Its Icarus power-up part passes on 4245c57 too.
Coverage is 100% of lines and branches, and the mutant draw catches 30 of 30
and 19 of 20.

Copies of the ring node with one change each were run by hand against the
bench and the status crossing check. Without the read bypass, without
``~ring_reset`` in the take or without ``ring_reset_seen`` in the load, the
status crossing check fails. Two copies pass both: one that clears the start
record at any load, and one whose record resets to 0. At a 100 MHz
``ring_clk`` the word requested at the write edge is loaded before the engine
takes the start, so the start bit term only matters for a faster ring clock,
and an engine that ``rst_n`` has reset shows no done or fail bit for the mask
to hide. Both are listed below.

Layout
------

Run 30 is ``make signoff`` in a fresh clone of commit 8fb4307, started at
00:29 with an empty build folder. The testbench and status crossing commits
(44974fe) reached the clone during the top's detailed routing, before any
sign-off step, so the layout is that of 8fb4307 and every check ran at
44974fe. The partition's RTL is unchanged and its figures equal run 29's.

The top's final stage read as follows:

.. code-block:: text

   ECO before: setup -21.6 ps, hold 2.3 ps, 29 setup endpoints under 0, into the partition 32.0 ps
   ECO after the leakage recovery: setup 14.1 ps, hold 2.3 ps, 0 setup endpoints under 0, into the partition 32.1 ps
   VT hold: 20 cells slower after 3 rounds, 0 back for setup, 0 back for slew
   ECO after the hold steps: setup 14.1 ps, hold 5.2 ps, 0 setup endpoints under 0, into the partition 32.1 ps

The slew ECO at the end of routing repeated ``scan_out[1]`` (461.2 ps before)
and ``scan_out[2]`` (356.7 ps) and split one net of 59 loads (301.7 ps).

Sign-off in ``make signoff`` gave SIGNOFF PASS for ``ifu_predictor`` (27
passed) and, for ``ifu``, passed every check but ``record``: the endpoints
under the crossing bounds went from 186 to 282, with the ring reset's
synchronizer and the read bypass. ``make signoff`` ended with status 1 for
that alone. With runs/signoff.csv written from run 30 (commit 127add2), the
top's sign-off run was repeated on the same build, and both levels were run
with ``--release``:

.. code-block:: text

   SIGNOFF PASS ifu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults                      (repeated run)
   SIGNOFF PASS ifu_predictor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults   (--release)
   SIGNOFF PASS ifu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults                      (--release)

=====================================  ================  ================
Figure                                 Run 29            Run 30
=====================================  ================  ================
Top setup at SS                        +9.6 ps           +14.1 ps
Top hold at FF, every mode             +8.0 ps           +6.3 ps
Partition setup and hold               +3.6 and +12.9    +3.6 and +12.9
Cells at synthesis, top                35,850            35,597
Top standard-cell area                 5,464.3 um2       5,431.6 um2
Top wire length                        295,382 um        291,755 um
Endpoints under the crossing bounds    186               282
Static IR, top VDD, VSS, VDD_PRED      1.21, 1.56, 0.05% 1.21, 1.54, 0.05%
Flat timing, setup SS and hold FF      +8 and +8 ps      +14 and +6 ps
Standard-cell power, both levels       16.536 mW         16.457 mW
Idle share                             12.80%            12.89%
Top SLVT cells                         3,089 (8.1%)      2,935 (7.7%)
Scan flops in eight chains             6,358             6,359
Port slew, worst at SS and at FF       286.6, 172.4 ps   258.6, 153.8 ps
Utilization at placement               45.4%             45.2%
=====================================  ================  ================

The top's worst setup path is ``u_queue.head_go[9]`` into
``u_boundary.bundle_q[210]`` (+14.1 ps), and its worst hold path the input
``ex_redirect_loop_count[1]`` into ``u_fetch.redirect_loop_count_q[1]``
(+6.3 ps at FF).

The project's own checks ran after sign-off in the same ``make signoff`` and
passed on run 30's final netlists and layout: IR feed points, four-state (RTL
and netlists), isolation (8,742 bundles), status crossing, scan shift, SLVT
share (8.8% over both levels), bump map, utilization, UPF, flat timing, idle
power, register-file load, port slew and the breakdown. The tree stage's
hold cells at the top have at least 9.6 ps of routed hold at FF. Standard-cell
power is 16.457 mW, 9.9% under run 26 and still over the 16.4 mW target. The
README's picture was drawn again from run 30's routed top.

The boundary comparison of the top's views with flat timing
(scripts/boundary_compare.sh) was not run for run 30. The hand-off views
were written again, and the figures of that comparison in the integration
notes are run 29's.

Open
----

* One mutant survives the draw, the ``~flush_q`` term of the queue write in
  fetch, which is redundant because the queue's flush clears its valid bits
  and pointers at the same edge.
* The start record's start bit term and its reset value of ones are not
  shown by any test, for the reasons above.
* An error response to a request made before a setup can give back the
  requested flag of a new loop block on the same line, which is then fetched
  from the cache once more. Its bundles are right.
* Standard-cell power stays over the recovery target (signoff/pending).
* The bench builds the IFU at QUEUE_DEPTH 6 only, so the held-request case
  runs at that depth only.
* The duplicate finder lists repeated lines inside the new test code (the
  setup of the expected words in the ``cleared_start`` and ``restart_bist``
  tasks of tb/ifu_tb.sv, and parts of tests/status_crossing_tb.sv). They
  stay as they ran.
