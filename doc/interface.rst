=====================
IFU interface
=====================

The IFU fetches 256-bit packets from the instruction cache, predicts branches,
finds bundle and op boundaries and hands up to eight ops a cycle to the eight
issue slots. This page gives what is seen at its ports and ring registers,
fully enough to build a testbench from. The block has two levels, ``ifu`` and
the hardened partition ``ifu_predictor`` (instance ``u_predictor``) on the
switchable rail VDD_PRED.

Addresses are byte addresses. A parcel is 16 bits, so instruction addresses
are given as ``pc[31:1]``. A block is the 32-byte (16-parcel) unit that the
cache returns, addressed by ``block[31:5]``. Parcel ``p`` of a block has
``pc[4:1] = p`` and lies in bits ``16p+15:16p`` of the packet.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Main clock, 850 MHz (1.176 ns) in function, 100 MHz in scan shift. Every port except the ring's is timed on it.
   * - ``rst_n``
     - Reset of the ``clk`` domain, active low, asynchronous assertion.
   * - ``ring_clk``
     - Ring clock, 100 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - Reset of the ``ring_clk`` domain, active low, asynchronous assertion.

Each reset is asserted asynchronously and released through a two-stage reset
synchronizer. Inside, logic uses the synchronized reset as a synchronous reset,
and every clock gate is held open while its domain's reset is asserted.

.. list-table:: Reset rules
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 rising edges of ``clk`` while low, whatever ``iss_stall`` does
     - ``ic_req_valid``, ``ic_rsp_ready`` and ``iss_valid`` go low as soon as
       ``rst_n`` falls. The whole ``clk`` domain is cleared: fetch is idle, the
       queue and the pipeline are empty, the loop registers and the loop
       buffer's flags are cleared, the global history and return-stack pointer
       are zero, the return stack's entries are zero and a running BIST is
       abandoned (its status reads not done). CTRL and BIST_CTRL keep their
       values, and the synchronizers, which have no reset, keep following them.
       The SRAM contents are kept.
   * - ``ring_rst_n``
     - 4 rising edges of ``ring_clk`` while low
     - The ring node drives ``ring_out_valid`` low and ignores ``ring_in_valid``.
       CTRL and BIST_CTRL return to their reset values, so PRED_ISO and
       PRED_STATUS_ISO are set, and the clamps are on within three ``clk``
       edges of the first ``ring_clk`` edge at which ``ring_rst_n`` is low.
       BIST_STATUS follows the engines, which only ``rst_n`` resets, and its
       done and fail bits read 0 until a word requested after the reset has
       crossed (Ring node).
       Fetch carries on.

The first edge at which a port accepts a transfer after its reset is the third
rising edge of its clock after the reset input rises. Earlier transfers are
ignored (``ex_*`` inputs), refused (``ic_rsp_ready`` low) or ignored with no
response (ring).

``rst_n`` is the core's reset and also clears the cache's fetch port, so no
response to a request made before the reset arrives after it. A testbench cache
must drop its requests in flight when ``rst_n`` falls.

A reset of one domain alone creates no event on a crossing. A BIST start is a
rising edge of a synchronized control bit, and the edge detector's previous
value resets to 1, so a start bit left at 1 across a ``clk`` reset never starts
the engine. A start written while ``rst_n`` is low is ignored.

After ``rst_n`` the front end is idle until the first redirect from execute.

Ports
=====

Inputs arrive after the clock edge by the delays below, and outputs must be at
the port ahead of the edge that samples them: ``ic_req_valid``, ``ic_req_addr``
and ``ic_rsp_ready`` 470 ps ahead, the ``iss_*`` outputs 530 ps ahead.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output required
   * - ``ic_*``
     - ``clk``
     - 530 ps
     - 470 ps before the edge
   * - ``iss_*``
     - ``clk``
     - 590 ps (``iss_stall``)
     - 530 ps before the edge
   * - ``ex_*``
     - ``clk``
     - 640 ps
     - 
   * - ``ring_*``
     - ``ring_clk``
     - 4 ns
     - 4 ns before the edge
   * - ``scan_*`` (scan shift)
     - ``clk``, ``ring_clk``
     - 4 ns
     - 4 ns before the edge

Every output is driven from a register. ``ic_req_valid``, ``ic_rsp_ready`` and
``iss_valid`` additionally pass an AND with the synchronized reset, which is
what forces them low as soon as ``rst_n`` falls. The ``ex_*`` inputs are
registered at the port. External delays are given at the mean clock arrival
of the registers.

.. list-table:: Instruction cache (north edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ic_req_valid``
     - out
     - 1
     - A fetch request is offered. Held, with ``ic_req_addr`` stable, until accepted.
   * - ``ic_req_ready``
     - in
     - 1
     - The cache accepts the request at the edge where both are high. Arrives 530 ps after the edge.
   * - ``ic_req_addr``
     - out
     - 27
     - Block address ``[31:5]``.
   * - ``ic_rsp_valid``
     - in
     - 1
     - A response is offered, in request order. Arrives 530 ps after the edge.
   * - ``ic_rsp_ready``
     - out
     - 1
     - The IFU accepts the response at the edge where both are high. The cache holds a response while it is low.
   * - ``ic_rsp_data``
     - in
     - 256
     - The block's 16 parcels.
   * - ``ic_rsp_error``
     - in
     - 1
     - The block could not be read. The data is ignored.

.. list-table:: Issue (south edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``iss_valid``
     - out
     - 8
     - Slot ``s`` holds an op.
   * - ``iss_op``
     - out
     - 384
     - Slot ``s`` takes bits ``48s+47:48s``. The op's first parcel is in bits ``15:0``, unused parcels are zero.
   * - ``iss_pc``
     - out
     - 31
     - Address of the bundle's first parcel.
   * - ``iss_next_pc``
     - out
     - 31
     - Address at which fetch continued after this bundle (the next sequential bundle, or the predicted or loop-back target).
   * - ``iss_pred``
     - out
     - 65
     - Predictor state of the bundle, see below.
   * - ``iss_loop_count``
     - out
     - 16
     - Remaining loop count when the bundle's block was fetched, before a loop-back that ends at this bundle.
   * - ``iss_fault``
     - out
     - 5
     - Fault flags, see below.
   * - ``iss_stall``
     - in
     - 1
     - Execute cannot take the bundle. Arrives 590 ps after the edge.

A bundle is on the issue outputs when any bit of ``iss_valid`` or
``iss_fault`` is set. When no bundle is present, the other issue outputs carry
no meaning, and so does an op slot whose ``iss_valid`` bit is low. It is taken at an edge where ``iss_stall`` is low. While
``iss_stall`` is high the outputs hold. Bundles are issued in program order of
the fetched path.

.. list-table:: iss_pred fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - taken
     - Fetch continued at a BTB target after this bundle.
   * - 1
     - loop_back
     - Fetch continued at the loop start after this bundle.
   * - 2
     - btb_hit
     - The BTB lookup of the block hit an entry that was used.
   * - 3
     - btb_way
     - Way of that entry.
   * - 5:4
     - kind
     - Kind of that entry: 0 conditional, 1 jump, 2 call, 3 return.
   * - 18:6
     - index
     - Gshare index of the block's lookup.
   * - 20:19
     - counter
     - Counter value read at that index.
   * - 33:21
     - history
     - Global history used by that lookup.
   * - 37:34
     - ras_ptr
     - Return-stack pointer before the block's push or pop.
   * - 64:38
     - cut_block
     - Block address of the BTB entry or loop end at which this bundle was cut, good cut or bad, zero when it was not cut.

All fields except ``cut_block`` describe the block that holds the bundle's last
parcel. ``iss_loop_count`` does too.

.. list-table:: iss_fault bits
   :header-rows: 1

   * - Bit
     - Name
     - Cause
   * - 0
     - FETCH_ERROR
     - A parcel of the bundle came from an error response, or from a loop-buffer line that was not written or whose tag did not match.
   * - 1
     - ILLEGAL_LENGTH
     - An op has length code 3.
   * - 2
     - OVERSIZE
     - More than eight ops, or more than 16 parcels, with no end bit.
   * - 3
     - SLOT_CONFLICT
     - Two ops of the bundle name the same slot.
   * - 4
     - BAD_CUT
     - A predicted cut fell where no op ends with its end bit set.

.. list-table:: Execute (west edge), all sampled by a port register, arriving 640 ps after the edge
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``ex_redirect_valid``
     - 1
     - Fetch restarts at ``ex_redirect_pc``.
   * - ``ex_redirect_pc``
     - 31
     - Address of a bundle's first parcel.
   * - ``ex_redirect_history``
     - 13
     - Global history to restore.
   * - ``ex_redirect_ras_ptr``
     - 4
     - Return-stack pointer to restore.
   * - ``ex_redirect_loop_count``
     - 16
     - Loop count to restore.
   * - ``ex_update_valid``
     - 1
     - A predictor update.
   * - ``ex_update_block``
     - 27
     - Block that holds the branch bundle's last parcel, or the ``cut_block`` of a bad cut.
   * - ``ex_update_counter_en``
     - 1
     - Write the gshare counter.
   * - ``ex_update_index``
     - 13
     - Gshare index returned from ``iss_pred``.
   * - ``ex_update_counter``
     - 2
     - Counter value returned from ``iss_pred``.
   * - ``ex_update_taken``
     - 1
     - Branch outcome. The counter written is ``counter+1`` if taken and ``counter-1`` if not, saturating at 0 and 3.
   * - ``ex_update_btb_en``
     - 1
     - Write a BTB entry.
   * - ``ex_update_btb_way``
     - 1
     - Way to write.
   * - ``ex_update_btb_valid``
     - 1
     - Valid bit written; 0 removes the entry.
   * - ``ex_update_target``
     - 31
     - Branch target.
   * - ``ex_update_end``
     - 4
     - Parcel offset in the block of the branch bundle's last parcel.
   * - ``ex_update_kind``
     - 2
     - 0 conditional, 1 jump, 2 call, 3 return.
   * - ``ex_loop_valid``
     - 1
     - Loop setup. Must come with ``ex_redirect_valid``.
   * - ``ex_loop_start``
     - 31
     - Address of the loop's first bundle.
   * - ``ex_loop_end``
     - 31
     - Address of the last parcel of the loop's last bundle.
   * - ``ex_loop_count``
     - 16
     - Number of loop-backs still to make.

.. list-table:: Ring and test (east edge), 4 ns each way on the ring clock (scan ports in scan shift)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - A register access.
   * - ``ring_in_data``
     - in
     - 41
     - ``ring_clk``
     - Bit 40 write, bits 39:32 register address, bits 31:0 write data.
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - The response, one cycle after the access.
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - Read data, or the register's new value after a write.
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable.
   * - ``test_mode``
     - in
     - 1
     - 
     - Test mode. Held at 0 in function.
   * - ``scan_in``
     - in
     - 8
     - 
     - Chain inputs: 0 to 4 ``clk`` chains of the top, 5 the ``ring_clk`` chain, 6 and 7 the predictor's chains.
   * - ``scan_out``
     - out
     - 8
     - 
     - Chain outputs, same numbering. Outputs 6 and 7 pass the clamps.

Parcels and bundles
===================

An op is one, two or three parcels long. Its first parcel carries the fields
below. Later parcels of an op are not interpreted by the IFU.

.. list-table:: First parcel of an op
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - length
     - 0: 16 bits, 1: 32 bits, 2: 48 bits, 3: illegal
   * - 2
     - end
     - Last op of its bundle
   * - 5:3
     - slot
     - Issue slot of the op
   * - 15:6
     - opcode
     - Not interpreted

A bundle is the run of ops from its first op up to and including the first op
whose end bit is set. A legal bundle has at most eight ops and 16 parcels, all
ops legal and each slot named at most once. Bundles may cross block boundaries.
For example, a bundle at ``pc = 0x101c`` (block ``0x80``, parcel 14) with ops
of 2, 1 and 3 parcels occupies parcels 14 and 15 of block ``0x80`` and
parcels 0 to 3 of block ``0x81``, and the next bundle starts at ``0x1028``.

Predecode, the boundary tree and the aligner work from the bundle's first
parcel. The ops of a bundle go to the slots that their slot fields name, in
the layout given for ``iss_op``.

Error cases
-----------

Each error case issues exactly one bundle with the fault bit set, and fetch
carries on after it. Execute is expected to take the fault and redirect.

.. list-table::
   :header-rows: 1

   * - Case
     - Bundle issued
     - Where the next bundle starts
   * - Illegal length code
     - Ops before the illegal one, and the illegal op as one parcel. ILLEGAL_LENGTH.
     - The parcel after the illegal one.
   * - More than eight ops
     - The first eight ops. OVERSIZE.
     - After the eighth op.
   * - Over 16 parcels
     - The ops that end within 16 parcels of the start. OVERSIZE.
     - After the last op issued.
   * - Two ops for one slot
     - The bundle, with the slot holding the earlier op and the later op dropped. SLOT_CONFLICT.
     - After the bundle.
   * - Cache error response
     - A bundle with no ops valid (``iss_valid`` zero) whose ``iss_pc`` is the first parcel of the bundle that reaches into the failed block. FETCH_ERROR.
     - The first valid parcel of the next queue entry.
   * - Bad predicted cut
     - The ops that start at or before the cut, with parcels past the cut read as zero. BAD_CUT, ``cut_block`` set.
     - The predicted target, as for a good cut.

Several faults can be set on one bundle. An op is never assembled from parcels
of two different fetch streams. A cut within 16 parcels of the bundle's start
takes precedence over OVERSIZE: the bundle ends at the cut with BAD_CUT alone,
and an illegal op at the cut gives ILLEGAL_LENGTH and BAD_CUT. A bundle reaches
a failed block when it would read any parcel of it. The ``iss_next_pc`` of a
FETCH_ERROR bundle is the failed block's cut target if it was cut, and
otherwise the first parcel of the block after it. A bundle cut by the 16-parcel
limit takes one extra cycle.

Fetch and prediction
====================

The PC register holds the block being requested and the parcel at which the
fetch starts in that block. At each accepted request the next-PC mux picks, in
this order:

1. a pending redirect from execute,
2. a loop-back, when the block holds the loop end, the loop count is not zero
   and the loop end lies at or after the start parcel,
3. a predicted-taken BTB entry whose end parcel lies at or after the start
   parcel,
4. the next block, from parcel 0.

While ``ic_req_ready`` is low the PC, the global history, the return stack and
the loop count hold, the tables are read again for the same block, and a
request that is offered is never withdrawn or changed.

A redirect is taken at the edge after ``ex_redirect_valid`` is sampled (the
flush edge). At the flush edge the queue and the B, A and S stages are
emptied, so every bundle on the issue outputs from then on is on the new path.
Responses to requests accepted before the flush edge are accepted and dropped.
If a request is waiting for ``ic_req_ready`` at the flush edge, the redirect
stays pending until that request is accepted, and the request's response is
dropped too. A request accepted at the flush edge, or waiting then, belongs to
the old path and changes neither the history nor the return stack.

A redirect sampled while another is pending replaces its address and restore
state; a loop setup that the earlier one carried still takes effect. The loop
start and end are then those of the latest setup, and the loop count is the
latest redirect's, its ``ex_loop_count`` if it is a setup and its
``ex_redirect_loop_count`` otherwise. A BIST that drops a pending redirect
drops its setup too.

Prediction
----------

The BTB has two ways of 128 sets. The set is ``block[11:5]`` and the tag
``block[31:12]``. An entry holds a valid bit, the tag, the target, the end
parcel and the kind. A lookup of a block hits in a way when the entry is valid
and its tag matches, and way 0 wins when both hit. The gshare table has 8,192
two-bit counters. The index of a lookup is ``block[17:5]`` XOR the history, where
the history is the global history register in the cycle in which the block's
address goes to the tables. A hit predicts taken for a jump, call or return,
and for a conditional branch when the counter is 2 or 3. The target of a return
is the top of the return stack.

A BTB entry whose end parcel lies before the start parcel does not hit and has
no effect. In a block that makes a loop-back, the BTB entry is not used and has
no effect either. When a request whose lookup hit is accepted, a conditional
branch shifts its
predicted direction into the global history (13 bits, newest in bit 0), a
predicted-taken call pushes the address of the parcel after the end parcel, and
a predicted-taken return pops. The return stack has 16 entries and wraps. A
redirect restores the history and the stack pointer from ``ex_redirect_*``.

Updates write the tables at the edge after the port register samples them. A
lookup of the same row at that edge reads the old word, and the order of an
update and a lookup is otherwise free. Because the first lookup after a
redirect is read at the flush edge (for a pending redirect, at the edge that
accepts the waiting request), an update sent in the same cycle as the
redirect is not yet seen by it. Execute must send an update at least one cycle
ahead of a redirect that relies on it, such as the removal after a bad cut.
Counters and entries are written through the SRAMs' bit masks, so an update
needs no read.

A block whose request waits at the in-flight limit is looked up again only
after something that can change its result: an accepted request or a redirect
(which move the history), an update, a BIST, or the predictor's reset
(PRED_RESET or ``rst_n``). Otherwise the tables are not read and the
predictor's clock gate stays closed, which keeps the idle power of a stalled
front end low. The prediction is the same as if the block were looked up every
cycle.

With PRED_ISO set the clamps give no hit, so fetch predicts not-taken, and the
loop buffer still works.

A predicted cut is a forced bundle end. The queue entry of the branch's block
ends at the end parcel, and the target's entry starts at the target parcel. If
no op ends at the cut with its end bit set, the bundle up to the cut issues
with BAD_CUT, and execute removes the entry (way ``btb_way``) with an update to
``cut_block`` and redirects to the bundle's own address. A bad loop-back cut
(``loop_back`` set) means that the loop end is not a bundle end. There is no
entry to remove, and execute redirects to the bundle's ``iss_pc`` with
``ex_redirect_loop_count`` 0, which ends the loop, so the next fetch of that
block goes on sequentially.

Loops
-----

A loop setup (``ex_loop_valid`` with a redirect) loads the loop start and end,
and the count from ``ex_loop_count`` (a setup's ``ex_redirect_loop_count`` is
not used), and clears the loop buffer's flags. A setup whose redirect is
replaced while pending takes its count from the later redirect, as given in
Fetch and prediction. Each loop-back decrements the count. A loop-back cuts
the end block at the loop end's parcel, as a predicted cut does. No loop-back
is made before the first loop setup after ``rst_n``.

The loop buffer holds 64 lines, one a block, at line ``block[10:5]``, and a
requested flag and a written flag for each line. It is used when LB_ENABLE is
set and the loop spans at most 64 blocks. Whether the flags survive a change
of LB_ENABLE is free.

During a loop, a block between the loop start and end is a buffer fetch when
its requested flag is set, and a cache fetch otherwise. The flag is set by the
edge that accepts a cache request for the block, and a fetch chosen at that
edge already sees it. A request that waits at a setup's flush edge does not
count as requested since that setup. A cache response to a loop block writes
its line and sets its written flag, unless it is an error. Cache and buffer
fetches are kept in one ordered list, so blocks enter the queue in fetch order
whatever their source. A buffer fetch reads its line only when it heads the
list and a queue entry is free, and a line that was not written gives a
FETCH_ERROR entry. A buffer fetch does not use the cache.

An error response gives back its block's requested flag at the edge that
accepts it, so the next fetch of that block goes to the cache. Buffer fetches
of it chosen up to that edge, already in the ordered list or waiting to enter
it, still read the line and give FETCH_ERROR when it was not written. A
response dropped by a flush still writes its line when its block lay in the
loop when it was requested, because its data is the block's own. A redirect
to a block outside the loop's blocks clears the flags.

Flow control
------------

``ic_rsp_ready`` is registered and is high when a queue entry will be free at
the next edge and the next entry of the ordered list is a cache fetch. The
cache may answer a request at the edge after it was accepted at the earliest,
and answers in order. At full rate its latency is at most four edges, and the
IFU keeps at most six requests in flight, so one packet a cycle is sustained.
Requests are limited by this cap, and not by free queue entries. The cap
counts every entry of the ordered list, buffer fetches included, and a dropped
entry keeps its place until it retires.

The queue holds ``QUEUE_DEPTH`` entries (six). A response is predecoded and
written into the queue at the edge that accepts it. A response reaches the
issue registers four edges after it arrives, and a loop-buffer line four edges
after its read address is registered. One bundle per cycle is sustained.

Ring node
=========

The ring node takes one access per ``ring_clk`` cycle and answers each with
``ring_out_valid`` for one cycle, in the cycle that follows the edge which
sampled the access. Registers are 32 bits wide. Bits outside the listed
fields read zero and ignore writes. A write to a read-only register or to an
unused address changes nothing and returns the register's value (zero for an
unused address). ``ring_out_data`` is zero after ``ring_rst_n`` until the
first response.

.. list-table:: Ring registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x1F0A0001
     - Block identifier.
   * - 0x04
     - CTRL
     - RW
     - 0x0000000B
     - Bit 0 PRED_ISO, bit 1 PRED_STATUS_ISO, bit 2 PRED_RESET, bit 3 LB_ENABLE.
   * - 0x08
     - BIST_CTRL
     - RW
     - 0x00000000
     - Bit 0 START_TOP, bit 1 START_PRED. A 0-to-1 change starts that engine.
   * - 0x0C
     - BIST_STATUS
     - RO
     - 0x00000000 after ``rst_n``, within the status latency
     - Bit 0 TOP_BUSY, bit 1 TOP_DONE, bit 2 TOP_FAIL, bit 3 PRED_BUSY, bit 4 PRED_DONE, bit 5 PRED_FAIL, bits 10:6 failing top macros (loop data 0 to 3, tags 4), bits 14:11 failing predictor macros (gshare 0 and 1, BTB way 0 and 1).

CTRL and BIST_CTRL reach the ``clk`` domain through two-stage synchronizers,
so a change is seen within three ``clk`` edges.

BIST status comes back as a whole word. Every BIST_STATUS read shows a word
that the engines showed at one ``clk`` edge, and outside ``ring_rst_n`` a
change of the engines' status, the one that ``rst_n`` makes included, is read
by an access sampled at the ninth ``ring_clk`` edge after it, or earlier.
From the ``ring_clk`` edge that writes a start bit from 0 to 1, that engine's
done, fail and failing-macro bits read 0 until a word from the started run
has crossed, so a poll never sees an earlier run's result. The started run's
result shows whenever the start bit is written back to 0, in the next
``ring_clk`` cycle too. Busy follows the crossed word, so it can still read 0
for a few cycles after the write. After ``ring_rst_n``, the done, fail and
failing-macro bits of both engines read 0 until a word requested after the
reset has crossed, which an access sampled at the ninth ``ring_clk`` edge after
``ring_rst_n`` rises reads at the latest. Done and fail bits are stable while busy is low, until the next start,
``rst_n`` or PRED_RESET. PRED_STATUS_ISO clamps bits 5:3 and 14:11 to zero.

PRED_RESET holds the predictor in reset while set: it gives no hit, and its
history, return-stack pointer, return-stack entries, index and counter read
zero. It abandons a running predictor BIST and clears PRED_DONE, PRED_FAIL and
bits 14:11. Predictions follow a change of PRED_RESET within eight ``clk``
edges of the ``ring_clk`` edge that writes it. Updates sent while it is set
are still written to the tables.

While PRED_STATUS_ISO is set the predictor's BIST status is hidden, so a
predictor BIST started then does not stop fetch (the predictor gives no hit
while it runs). Its bundles' index, counter and history fields carry no
meaning. If PRED_STATUS_ISO is cleared while such a run goes on, fetch stops
until the run ends, as for any run.

BIST
----

Each engine runs March C- on its macros in parallel: up (w0), up (r0, w1), up
(r1, w0), down (r0, w1), down (r1, w0), up (r0). Every word is zero at the end,
which clears the BTB valid bits and the counters. A run takes less than 1,500
cycles of ``clk`` for the top and less than 2,800 for the predictor.

While either engine runs, fetch is stopped: the queue and pipeline are flushed,
``iss_valid`` is low, no new request is offered (a request already waiting for
``ic_req_ready`` stays offered until it is accepted), responses to requests in
flight are accepted and dropped, a pending redirect is dropped, and redirects,
updates and loop setups are ignored. A run that stops fetch clears the loop
buffer's flags, and a request waiting at its start does not count as requested.
When the engine finishes, the front end is idle until the next redirect.
A request still waiting for ``ic_req_ready`` then is accepted and its
response dropped, and no request follows it. Starting a BIST while fetching
has this effect in mid-traffic.

Predictor power
===============

VDD is always on. VDD_PRED feeds only ``ifu_predictor`` and is switched
off-chip. The predictor's outputs pass AND and OR clamps on the always-on side:
PRED_ISO clamps the prediction and scan outputs to no hit, not taken and zero,
and PRED_STATUS_ISO clamps the BIST status to idle without a result. Neither
scan shift nor capture changes a clamp enable.

.. list-table:: Power sequence through the ring
   :header-rows: 1

   * - Step
     - Power down
     - Power up
   * - 1
     - Set PRED_ISO and PRED_STATUS_ISO
     - Restore VDD_PRED
   * - 2
     - Remove VDD_PRED
     - Set and clear PRED_RESET
   * - 3
     - 
     - Clear PRED_STATUS_ISO
   * - 4
     - 
     - Start the predictor BIST and poll until PRED_DONE, then check PRED_FAIL
   * - 5
     - 
     - Clear PRED_ISO

Fetch runs during both sequences and predicts not-taken while the clamps are
on, except while the predictor's BIST runs, when it stops as the BIST section
says. PRED_RESET must stay set for at least one ``ring_clk`` cycle, which is
more than the eight ``clk`` edges that the predictor's reset needs.

The CTRL register's PRED_ISO and PRED_STATUS_ISO bits, their synchronizers and
the clamp-enable registers are on no scan chain. To test the predictor's chains
(``scan_out`` 6 and 7), PRED_ISO is cleared through the ring before shift
begins, and it then holds through shift and capture.

Outline
=======

The block is a 1.3:1 rectangle, 155.844 um wide and 119.88 um high
(18,682 um² of die, 18,092 um² of core inside a 1.08 um margin). The core is
sized so that the synthesized standard cells of both levels and the nine
register files fill 47% of it. Placement reached 45.4% and the routed block
52.0% (run 13), the rise coming from hold buffers and repair. The die area
is the figure that the limits can take as a goal.

Partition ports
===============

``ifu_predictor`` faces the next-PC logic on its east and south edges. Its
outputs are at its pins by 530 ps after the clock edge, and the lookup address
(``lookup_block``, ``lookup_start``) reaches its pins by 790 ps, each level
charging its own uncertainty and derates. The fetch handshake (``fetch_*``)
arrives by 800 ps, and every other input comes from a register at the top and
arrives by 200 ps. These budgets come from the redirect loop in the plan's
timing budget, with the partition's own 35 ps of uncertainty counted inside
it. The plan's first split was 520 ps and 800 ps. The routed partition missed
both halves by a few picoseconds while the top's half of the loop had 125 ps
to spare, so the split point was moved by 10 ps on each side.
