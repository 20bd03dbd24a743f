==============
IFU test plan
==============

The top-level testbench (``ifu_tb``) drives the IFU only from its ports. It
plays the instruction cache, execute and the ring master, and a reference
model (``ifu_model``) predicts every bundle, its predictor fields and the
next PC from the program image, the tables it has written and the fetches it
has seen. A run is picked with ``+test=NAME`` and builds its own program
image (``ifu_programs``). Every run ends with ``BENCH PASS`` only when the
model and every interface check have no error, and each run has a watchdog.
The register files are the project's own models in ``tb/models``, so the same
bench runs on RTL and on netlists.

This page covers the reset cases, the loop-buffer latency and the cases of
the repaired behaviours in detail. The other runs are listed so that the
tables can name them.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``+test=workload``
     - Branch-dense code with full bundles, the power window and the taken-branch bubble figure
   * - ``+test=stream``
     - Straight-line code, the bundles-per-cycle figure, then gaps, ready low and stalls
   * - ``+test=redirects``
     - Mispredicts, late redirects, stalls and a deep call chain
   * - ``+test=loops``
     - Eleven loops through the loop buffer, a first-pass miss, an error response in a loop, the buffer off,
       a loop setup replaced while pending and one dropped by a BIST, an error response retried in place
   * - ``+test=ready``
     - ``ic_req_ready`` low a third of the time, redirects that meet a waiting request
   * - ``+test=updates``
     - Updates under a held stall, entries planted and removed
   * - ``+test=resets``
     - Every reset case in the table below that needs no random start
   * - ``+test=power``
     - PRED_RESET, the clamps and the power-down and power-up sequences, a PRED_RESET pulse while a block
       waits at the request cap
   * - ``+test=badcut``
     - Stale BTB entries that cut bundles in the wrong place
   * - ``+test=ring``
     - Register map, back-to-back accesses, BIST alone, together and while fetching, each engine started
       again over an earlier result, start bits written back to 0 at once, a request held through a whole
       run
   * - ``+test=errors``
     - Illegal lengths, oversize bundles, two ops for one slot and cache errors, in traffic
   * - ``+test=cold +order=together +verilator+rand+reset+2``
     - Both resets at their minimum length from random register contents, then loops
   * - ``+test=cold +order=clk +verilator+rand+reset+2 +verilator+seed+2``
     - The same with ``rst_n`` alone first and ``ring_rst_n`` alone later
   * - ``+test=cold +order=ring +verilator+rand+reset+2 +verilator+seed+3``
     - The same with ``ring_rst_n`` alone first

The cold runs need Verilator's random initialisation, which is a run-time
option, so they are registered as an extra bench of ``ifu_tb`` in the top's
sign-off configuration. The coverage and mutant checks run them, and the
bench check runs the eleven runs of ``design.json``. A cold run started
without random initialisation fails at once, because it checks that the
outputs are not all zero before the first clock edge.

Resets
======

The rules come from the IFU interface, section Clocks and resets. ``rst_n``
must be low for 8 rising edges of ``clk`` and ``ring_rst_n`` for 4 rising
edges of ``ring_clk``, and the first edge at which a port takes a transfer is
the third rising edge of its clock after the reset input rises. We test at
exactly those lengths and at exactly that edge.

Several checks run in every run, not only in the reset runs:

* While ``rst_n`` is low and at the first two edges after it rises, every
  execute input carries a valid redirect with a loop setup and a valid
  update, and the cache offers a response. ``ic_rsp_ready`` must stay low at
  those edges.
* After ``rst_n``, no request and no bundle may appear until execute sends a
  real redirect.
* While ``ring_rst_n`` is low and at the first two edges after it rises, the
  ring master sends writes that would clear CTRL or start both BIST engines.
  None may be answered, and the first read, sent for the third edge, must be
  answered at once with CTRL at its reset value.
* ``ring_out_valid`` must be low while ``ring_rst_n`` is low, and
  ``ic_req_valid``, ``ic_rsp_ready`` and ``iss_valid`` must be low from the
  moment ``rst_n`` falls.

In the reset run the junk update rewrites the start block's BTB entry, and
the update sent at the third edge removes the entry of another block. A port
that took the first or ignored the second gives a prediction that the model
does not expect.

Crossings are swept in ``clk`` cycles. For a ring write we find the time of
the ``ring_clk`` edge that samples it and assert the reset a third of a cycle
into each ``clk`` cycle from the one before that edge onwards. For the BIST
status we take the edge of the engine's last line read (seen on the
loop-buffer macro models) and assert the reset in each ``clk`` cycle from
that edge until the status has reached the ring-side register, about two
``ring_clk`` cycles later. During the status sweeps the ring master reads
BIST_STATUS in every free ring cycle, and the run judges the whole sequence.
It must read idle or the previous run's done, then busy, then done, and after
an ``rst_n`` idle again. Any other order, a result bit or a predictor bit
counts as a false event. After a ``ring_rst_n`` the done bit reads 0 until a
word requested after the reset has crossed, so idle reads from the first read
after the reset are passed over until done shows.

.. list-table:: Reset cases
   :header-rows: 1

   * - Case
     - Run
     - What is checked
     - Result
   * - ``rst_n`` alone in traffic
     - ``resets``
     - 8 edges in fetch traffic with ring reads going on. Ring reads keep
       their answers, fetch is idle until the redirect, and the model checks
       the 300 bundles after it.
     - Pass
   * - ``rst_n`` alone with the stall held through it
     - ``resets``
     - 8 edges with ``iss_stall`` high throughout. Nothing issues until the
       redirect.
     - Pass
   * - ``ring_rst_n`` alone in traffic
     - ``resets``
     - 4 edges during fetch traffic and a stream of CTRL reads. The clamps
       come back on, fetch carries on, and reads answered after the reset
       return the reset value.
     - Pass
   * - First ``clk`` transfer after ``rst_n``
     - ``resets``, and the power-on of every run
     - Junk on the execute inputs and a response offer are ignored until the
       third edge. The redirect and an update at the third edge are taken.
     - Pass
   * - First ring transfer after ``ring_rst_n``
     - ``resets``, ``cold``, and the power-on of every run
     - Writes during the reset and at the first two edges are ignored with no
       answer. A read at the third edge is answered in the next cycle.
     - Pass
   * - Both resets together at their minimum length
     - ``resets``, ``cold +order=together``
     - 8 and 4 edges, overlapping. Registers read their reset values and
       traffic restarts after the redirect.
     - Pass
   * - Each reset alone at its minimum length from a random start
     - ``cold +order=clk``, ``cold +order=ring``
     - One reset at its minimum length while the other domain still holds
       random contents, then the other. The domain that was reset stays quiet,
       the registers read their reset values, and BIST and loops run cleanly
       afterwards.
     - Pass
   * - Both resets together from a random start
     - ``cold +order=together``
     - As above, with both resets overlapping.
     - Pass
   * - ``rst_n`` in each cycle of a ring write crossing into ``clk``
     - ``resets``
     - A BIST start with ``rst_n`` asserted in each of the 14 ``clk`` cycles
       after the sampling ring edge. BIST_STATUS, read at the ninth
       ``ring_clk`` edge after the first ``clk`` edge of the reset, shows no
       busy, done or fail bit, and the engine never runs after the reset.
     - Pass
   * - A BIST start written while ``rst_n`` is low
     - ``resets``
     - ``rst_n`` released 0 to 8 ``clk`` cycles after the ring edge that took
       the write. The engine never starts and BIST_CTRL keeps the written 1.
     - Pass
   * - ``ring_rst_n`` in each cycle of a ring write crossing into ``clk``
     - ``resets``
     - A CTRL write, with the reset asserted from one ``clk`` cycle before the
       sampling ring edge to 9 cycles after it, in traffic. CTRL reads its
       reset value and the model follows fetch after the next redirect.
     - Pass
   * - ``ring_rst_n`` in each cycle of a BIST start crossing into ``clk``
     - ``resets``
     - The same sweep for a BIST start. The engine runs exactly when the
       write was sampled before the reset, and then ends with TOP_DONE.
     - Pass
   * - ``rst_n`` in each cycle of the BIST status crossing into ``ring_clk``
     - ``resets``
     - 23 offsets from the engine's last read. The status sequence is judged
       as above and ends idle, and the engine never restarts.
     - Pass
   * - ``ring_rst_n`` in each cycle of the BIST status crossing
     - ``resets``
     - The same 23 offsets. Idle reads after the reset are passed over, and
       the sequence ends with TOP_DONE and no result bit.
     - Pass

The results are from the runs listed under Runs, built with Verilator 5.046
the way sign-off builds the bench, on the current RTL. The ``resets`` run
takes 86,116 ``clk`` cycles and 1.7 s, and each cold run about 2,700 cycles.

Loop-buffer latency
===================

The specification's limit is five ``clk`` cycles from the loop-buffer read to
the registered slot output. We count the read cycle itself, which is the
cycle in which the line address and read enable are at the macro pins. The
count ends at the edge that loads the slot registers. A line whose address
the macro registers at edge N and whose first bundle is loaded at edge N+4
therefore counts as five cycles, which is the IFU interface's "four edges
after its read address is registered".

The ``fakeregfile_64x64`` model counts the edges at which any of its
instances reads, in the package ``fakeregfile_64x64_hooks``, and the
testbench stamps each new read with its ``clk`` edge. The bench itself never
looks inside the design, so the same check runs on a netlist. The reference
model numbers its buffer fetches from the last flush in fetch order, which is
also the order of the reads, and reports the number of each fetch when the
first bundle that needs its line is checked.
The check then charges the read for every edge up to the one that loaded that
bundle, except edges at which ``iss_stall`` held the stages and edges that
loaded an older bundle. A read behind queued bundles is thus charged only for
the cycles in which the pipeline could have moved it. A read above five
cycles is an error, and a run with buffer fetches but no measured read fails.

Some reads are not measured. When the first bundle that needs a line also
needs a later fetch (a bundle that starts in the line and runs into the next
block), the bundle waits for that fetch, so the read is covered by the later
line's measurement and is counted apart. BIST reads and reads that a flush
drops are never matched, and reads while the model is blind are skipped.

.. list-table:: Measured loop-buffer latency
   :header-rows: 1

   * - Run
     - Reads measured
     - Behind a later fetch
     - Most cycles
   * - ``loops``
     - 2,563
     - 25
     - 5
   * - ``ready``
     - 1,254
     - 0
     - 5
   * - ``cold +order=together``
     - 396
     - 90
     - 4
   * - ``cold +order=clk``
     - 438
     - 0
     - 4
   * - ``cold +order=ring``
     - 367
     - 0
     - 4

Every other run has no buffer fetch. Five cycles is the limit itself, so the
RTL has no spare cycle on this path.

To see the check fail, we built the bench against a copy of the RTL with one
more register stage between the data macros and the queue's write port. The
copy registers the read data and the read error once more in
``ifu_loop_buffer``, delays the data-valid flag in ``ifu_fetch`` by the same
cycle and allows one read in flight, so the function stays correct. The
``loops`` run then passed every model check and failed on 28 reads, for
example::

    ERROR 3136392 edge 2667: loop-buffer read at edge 2662 loaded the slot registers at edge 2667: 6 cycles, limit 5

Every other run passed, the ``ready`` run because its buffer reads always
queue behind older bundles. The copy is not part of the repository.

Repaired behaviours
===================

Six cases check the rules that the IFU interface gives for a redirect that
replaces a pending one, a BIST that drops a pending redirect, an error
response in a loop, a BIST started over an earlier result, the BIST status
word and PRED_RESET at the request cap. Each case sits in an existing run and
drives the ports in given cycles, and execute and the reference model check
the rest where they can follow. The last column gives the first error of the
case on the RTL of release 6041163, which has the faults. The current RTL
passes every case.

.. list-table:: Cases of the repaired behaviours
   :header-rows: 1

   * - Case
     - Run
     - Stimulus and checks
     - First error on 6041163
   * - Loop setup of a pending redirect
     - ``loops``
     - Nothing is written from block s − 4 on, so every parcel is a
       one-parcel bundle. A redirect goes to s − 4, two requests are accepted
       and ``ic_req_ready`` holds the third. A redirect with a loop setup
       (start s parcel 2, end s + 1 parcel 9, count 5) follows, and three
       cycles later one to the loop start without a setup and with
       ``ex_redirect_loop_count`` 3. Ready returns 12 cycles later. The model
       checks every bundle, and fetch must loop back three times from s + 1
       parcel 9 with counts 3, 2 and 1, with s and s + 1 requested once each.
     - ``loop setup lost when a redirect replaced it while it waited for
       ic_req_ready: 0 loop-backs at ffc12ad2 (expected 3)``
   * - Pending setup dropped by a BIST
     - ``loops``
     - After the case above, a redirect with the setup of another loop waits
       behind a held request when a top BIST starts, and ready is let go
       during the run. A redirect to s parcel 2 without a setup and with
       count 2 must then loop back twice in the first loop.
     - ``0 loop-backs after a BIST dropped a pending redirect with a loop
       setup``, because the first loop was never set up
   * - Error response in a loop's first pass
     - ``loops``
     - A three-block loop with count 50 outside the main sequence. The first
       request for its second block after the setup gets an error response.
       Execute retries each FETCH_ERROR bundle in place, with the history,
       stack pointer and count that the bundle carries and no loop setup. A
       retry must not give FETCH_ERROR again at the same address, and the
       block must be requested again and issue its bundles.
     - ``FETCH_ERROR again at ffc1267e when execute retried it in place after
       an error response in the loop's first pass: block 7fe0934 requested 0
       times since the retry``
   * - BIST started over an earlier result
     - ``ring``
     - At the end of the run the top engine, the predictor engine and both
       are started again while their done bits show the run before, and
       BIST_STATUS is read in every ring cycle from the start write on. No
       read may show done within 640 (top) or 1,280 (predictor) ``clk``
       cycles of the start, the least time in which March C- makes its ten
       accesses to every word, and no read may show fail bits before done.
       The redirect sent after done must be followed by a request within 40
       cycles.
     - ``BIST_STATUS 0012 read 17 clk cycles after the top engine was started
       again shows the done bit of its earlier run``, then ``no request after
       the redirect that followed the done bit``
   * - BIST status word
     - ``ring``
     - In the predictor run of the case above, gshare macro 1 gives one bad
       read of row 127. It is armed in the fourth element, so only the last
       read of the final up (r0) element sees it, and done and fail change at
       one ``clk`` edge. Every read is judged: done never with busy or without
       the run's fail bits (PRED_FAIL and bit 12), and busy never falling
       before done. The first read sampled at the ninth ``ring_clk`` edge
       after an engine showed done, or later, must show it. The top engine
       shows done one edge after its last line read and the predictor one
       edge after the bad read.
     - None, see below
   * - PRED_RESET at the request cap
     - ``power``
     - PRED_ISO is clear and the bring-up BIST has cleared the tables. An
       update writes a conditional entry (way 0, end parcel 15) for block b.
       The cache answers 120 edges after each request, so a redirect to b − 6
       fills the cap of six and b waits. CTRL is written 0x0C and one
       ``ring_clk`` cycle later 0x08. The first response is moved to the
       eighth ``clk`` edge after the ring edge that clears PRED_RESET, so b is
       accepted at the ninth. Every bundle of b must carry btb_hit 1, way 0,
       kind 0, index ``b[17:5]``, counter 0 and history 0.
     - ``block 6000a30 held at the request cap through PRED_RESET: bundle at
       c0014600 with taken 0 btb_hit 0 way 0 kind 0 index 0000 counter 0
       history 0000``

On 6041163 the status word case is cut short by the earlier run's done bit. In
a copy of the run in which a PRED_RESET pulse clears PRED_DONE first, the case
passes there too. The old crossing had a two-flop synchronizer for each of the
15 status bits, and in a zero-delay simulation every bit moves at the same
``ring_clk`` edge, so no bench at the ports can show a split word. The
crossing itself is checked by the project's own status crossing check (``make
check-status-crossing``), which runs the ring node and both engines with
synchronizers that resolve a changing bit at random one edge late. It fails on
every run with the ring node of 6041163 (``done without the run's final fail
bits``, ``done from the previous run after the start write``) and passes on
the repaired one. The check also runs both engines together, writes a
start bit back to 0 in the next ``ring_clk`` cycle or a few cycles later in a
third of its runs and asks for each started engine's done by the ninth
``ring_clk`` edge, sweeps 200 ``rst_n`` offsets against the status handshake
while checking that no ``ring_clk`` edge takes the held word within 1,176 ps
of a change, and checks in Icarus that the held word, the taken word and every
BIST_STATUS read are known from the first accepted access after power-up. On
the ring node of 4245c57, 59 of its 60 runs fail (``TOP_DONE of the finished
run not read by the ninth ring_clk edge after it rose``, and a take 6 ps after
an ``rst_n`` change of the held word). The power-up part passes on 4245c57
too. The
``fakeregfile_64x64`` model has no upset hook, so the case covers the
predictor's engine only.

The top engine's done was first read at the fifth to seventh ``ring_clk`` edge
after it and the predictor's at the fifth, in runs with seeds 1 to 6. In zero-
delay simulation the request and the acknowledge take two edges of the far
clock each, and a change that just misses a copy waits one more round, which
gives seven at most. When the first response of the PRED_RESET case is moved
earlier, the held block carries the released prediction from acceptance at the
fifth ``clk`` edge after the ring edge on, so the ninth has four edges in
hand. Only the edge that clears PRED_RESET is timed this way, and the one that
sets it is not.

Two copies of the RTL with one fault each fail the dropped-setup case. In one
a BIST leaves a pending setup in place (``loop-back from ffc12b46 to ffc12b2a
with count 2 after a BIST dropped a pending setup``), and in the other the
loop start register loads from a pending setup before its redirect is taken
(``loop-back from ffc12ad2 to ffc12b2a``). The copies are not part of the
repository.

Two more cases check the rules for a start bit that is written back to 0 at
once and for a request that waits through a whole run (IFU interface, sections
Ring node and BIST). Both sit at the end of the ``ring`` run, with fetch
stopped between cases and the predictor's status visible (PRED_STATUS_ISO
clear). The last column gives the first error on the RTL of release 4245c57,
which has both faults.

.. list-table:: Cases of the repairs after 4245c57
   :header-rows: 1

   * - Case
     - Run
     - Stimulus and checks
     - First error on 4245c57
   * - Start bit cleared at once
     - ``ring``
     - BIST_CTRL is written 0x01, 0x02 or 0x03 and 0x00 in the next
       ``ring_clk`` cycle, and BIST_STATUS is read in every ring cycle after
       that. Each started engine's done must be read by the ninth
       ``ring_clk`` edge after the latest end that the run limit allows
       (three ``clk`` edges for the start, then 1,500 or 2,800 cycles), which
       is edge 185 after the start write for the top and 338 for the
       predictor. Every read is judged as for a BIST started over an earlier
       result, the top engine's done must also be read by the ninth
       ``ring_clk`` edge after the engine shows it, and a read after done
       must show the run's fail and map bits. One
       predictor run has a bad read of BTB way 0 at its last read, so it must
       end with PRED_FAIL and bit 13.
     - ``BIST_STATUS 0010: top busy fell before done``, then ``no done read
       for the top engine's run by ring_clk edge 185 after BIST_CTRL 1 was
       written back to 0 in the next ring cycle``
   * - Request held through a whole run
     - ``ring``
     - A redirect goes to block s, the cache accepts s and s + 1, and
       ``ic_req_ready`` then stays low, so s + 2 waits. A BIST of the top, the
       predictor or both is started and polled to done, and BIST_CTRL is
       written 0x00. Ready returns ten cycles later and stays high, and
       execute sends nothing. Exactly one request (s + 2) must be accepted,
       its response accepted and dropped with no bundle, and no other request
       may follow for at least 100 cycles. The redirect that starts the next
       case, or a last one, must be followed by requests and bundles, which
       the model checks.
     - The model's ``request for block 36d8bb8 while the front end should
       be idle``, then ``requests for 36d8bb7 36d8bb8 ... in the 110 cycles
       after ic_req_ready returned, expected only block 36d8bb7``

Whether the ring node of 4245c57 lost a start bit cleared at once depended on
where the write fell in the round of the status handshake, which takes a word
at every third ``ring_clk`` edge in zero-delay simulation. The case therefore
places the start write of each code at three consecutive edges, counted from
the ring reset. On 4245c57 it failed at two of the three for every code, six
starts in all. On the current RTL the top engine's done was first read 79 to
81 ``ring_clk`` edges after the start write and the predictor's 154 to 156. On
4245c57 the held request case requested 19 blocks in the 110 cycles and issued
bundles from block s + 3, because the bench's cache answers within four edges
and so frees the request cap.

The bench builds the IFU at its default QUEUE_DEPTH of 6 and overrides no
parameter, so the held request case runs at that depth only.

Changed checks
--------------

The case that reads a loop line left unwritten by an error response
(``loops``) relied on the requested flag staying set. The error response is
now late, and the cache takes no request for 30 cycles after the block's, so
the redirect back to the loop start waits and then chooses the block from the
buffer before the response gives the flag back. It still gives FETCH_ERROR.
Because a setup takes its count from ``ex_loop_count`` alone, the testbench
drives the inverted count on ``ex_redirect_loop_count`` with every setup.

The case that cuts a BIST start with ``rst_n`` (``resets``) read BIST_STATUS
ten ``clk`` edges after the reset ended and expected busy, done and fail to
read 0. The reset status now crosses like any other change of the engines'
status, so BIST_STATUS shows it by the ninth ``ring_clk`` edge after the
change and not at once. The case now waits until the read is sampled at the
ninth ``ring_clk`` edge after the first ``clk`` edge of the reset, or later,
and still expects no busy, done or fail bit from the cut start. With the old
read, the current RTL gave ``BIST status 00000001 after rst_n cut a start at
cycle 11`` and the same at cycle 13.

Reference model
---------------

The model follows the repaired rules. A redirect that replaces a pending one
keeps the earlier one's loop setup, with the later redirect's count. An error
response to a request made in the loop clears that line's requested flag at
the edge that accepts it, and an error response dropped by a flush leaves its
line unwritten, so a buffer fetch of the line gives FETCH_ERROR. A request
that still waits for ``ic_req_ready`` when a BIST ends is accepted later and
its response dropped, and the model counts any other request or any bundle
before the next redirect as an error.

The model sees neither the edge at which a fetch that follows a buffer fetch
is chosen nor the edge at which a buffer fetch enters the ordered list, so it
bounds the choice. It comes at least one edge per buffer fetch after the last
request or redirect, and at least one edge before the line read of the buffer
fetch ahead of it. When the bounds do not decide, a request for another block
shows a buffer fetch, and so does a bundle that needs the fetch before any
request. A request for the block itself shows a cache fetch unless the loop
could have come round to the block again by then. Only in that case does the
model stop checking until the next redirect, and it follows the loop buffer's
flags from the requests meanwhile. The ``loops`` run meets this twice, at the
error responses of the two first passes.

Checks seen to fail
===================

Each reset check was also run against a copy of the RTL with one fault put
in, and every copy failed at least one run. The copies are not part of the
repository.

.. list-table::
   :header-rows: 1

   * - Fault in the copy
     - Runs that failed
     - First error
   * - The update port register ignores ``rst_n``
     - ``resets``
     - Fetch follows the junk entry of the start block (``request for block
       1fffa55 at edge 3238, expected block 1fffa66``)
   * - Ring registers take a write during ``ring_rst_n``
     - Every run
     - CTRL reads 0 instead of its reset value after power-on
   * - The BIST start detector's previous value resets to 0
     - ``resets``, ``cold +order=clk``
     - An engine starts after ``rst_n`` from a start bit left at 1
   * - The BIST engine's fail map has no reset
     - ``cold +order=together``, ``cold +order=ring``
     - BIST_STATUS shows a fail bit after reset, from random contents only
   * - The BIST engine's done bit has no reset
     - ``resets``, ``cold +order=ring``
     - BIST_STATUS still reads done after ``rst_n``, and 21 of the 23 status
       sweeps read done again after idle
   * - The redirect port register ignores ``rst_n``
     - Every run
     - A request appears after ``rst_n`` before any real redirect, from the
       junk redirect

What is not covered
===================

The bench's simulations are zero-delay RTL runs in Verilator, so a
synchronizer never goes metastable, and the status word's request and
acknowledge always take two edges each. Only the status crossing check above
models a late synchronizer, and only for the ring node and the engines. The sweeps show that a reset at any cycle offset gives a legal
sequence, but not what a late synchronizer would show. Random initialisation
fills the register files too, which every cold run clears with a BIST before
traffic.

The interface states that a BIST start written while ``rst_n`` is low is
ignored. A start whose ring edge falls after ``rst_n`` rises but before the
next ``clk`` edge is ignored as well, because its synchronized bit reaches the
start detector while the domain is still in reset. One a cycle later starts
the engine. The interface does not state this, and the bench does not check
it.

The ring node keeps its held status word from changing under ``rst_n``
except at an edge that toggles the acknowledge, so that a ``ring_clk`` edge
never takes the word within the crossing's maximum delay of a change. This is
a timing hazard, and in a zero-delay simulation every change of the word is
settled when it is taken, so no case at the ports can show it. The status
crossing check covers it. The bench checks only its consequence, that the
reset status is read by the ninth ``ring_clk`` edge after ``rst_n`` and not at
once.

The ring node keeps a record that an engine took its start until the held
word is loaded with the start bit back at 0. In zero-delay simulation the load
that the ring side checks for the started run is always the first one after
the engine takes the start, so no bench case shows whether a later load while
the start bit is still set keeps the record. A copy of the RTL that clears the
record at any load passed every run, and the status crossing check too. At a
100 MHz ``ring_clk`` the word requested at the write edge is loaded before the
engine takes the start, and the next load is the one that the ring side
checks, so the start bit term only matters for a faster ``ring_clk``. A copy
whose record resets to 0 also passes both, because an engine that ``rst_n``
reset shows no done or fail bit for the mask to hide. The copies are not part
of the repository.

The netlist runs of the sign-off command start from random and all-ones
states as well. They were not run for this page.
