=============
Design review
=============

The plan was worked through case by case before any design work, and each
row below is a fault that a concrete case showed, with its fix and the run
that covers it. Results name the run that gave them (the run table, Runs).

.. list-table:: Findings
   :header-rows: 1
   :widths: 3 30 7 30 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - A one-block loop with a one-cycle cache reads its line on the second
       pass at the same edge at which the first pass's response writes it,
       and gets the old word. Short loops, a first pass that misses for many
       cycles and a first pass that branches over a block all issue stale
       lines, and an error response stored in a line would be replayed
       without its fault.
     - high
     - Requested and written flags for the 64 lines. A block is served from
       the buffer only after it has been requested from the cache since the
       loop setup, and its line is read in fetch order (further case 1).
       Flags clear on a loop setup or a redirect out of the loop. An error
       response never fills a line, and an unwritten line issues
       FETCH_ERROR.
     - Testbench run loops: loops of one to four blocks, counts 0, 1, 2 and
       100, a first pass that misses for 20 cycles, a first pass that skips
       a block, an error response inside a loop.
     - passes (signoff bench, loops run)
   * - 2
     - The cache drops ``ic_req_ready`` in cycle 5. With the ready
       registered, the PC, history, return stack and loop count have already
       moved on at edge 6 and the block is lost. Waiting for the registered
       ready instead halves fetch to 0.5 packets a cycle.
     - high
     - ``ic_req_ready`` is used in its own cycle to hold the PC and all
       state that advances with a request. It reaches the partition's
       address pins at about 730 ps.
     - Testbench run ready, with the ready dropped at random, also on
       predicted-taken branches, calls, returns and loop ends. Placed timing
       of the paths from ``ic_req_ready``.
     - passes (signoff bench, ready run); ic_req_ready to the partition's lookup pins has +20.3 ps at SS after the clock tree (run 07)
   * - 3
     - The predictor's clock gate opens only for lookups. With the queue
       full or the stall held, updates find no edge and are lost. During
       BIST fetch is stopped, so the predictor's engine and macros get no
       clock and power-up never completes.
     - medium
     - The gate is open for a lookup, a pending update, reset and BIST.
     - Testbench run updates (updates while stalled with the queue full,
       then the predictions that follow). Testbench run ring/BIST/errors.
     - passes (signoff bench, updates and ring runs)
   * - 4
     - Requests limited by free entries, with a registered credit and a
       port register on the response, hold each entry for six cycles. Depth
       5 then gives 0.83 bundles a cycle and depth 4 gives 0.67.
     - high
     - The response handshake is the flow control, with a registered
       ``ic_rsp_ready`` and the response written into the queue in its own
       cycle. Requests are capped at six in flight. A packet holds an entry
       for three edges, and any depth from 4 to 6 sustains one bundle a
       cycle.
     - Testbench run stream (``bundles_per_cycle`` with 16-parcel bundles
       that straddle packets, at the chosen depth and a four-edge cache),
       repeated at depths 4 and 6. Testbench run workload.
     - passes: 1.000 bundles per cycle at depths 4, 5 and 6 (run 00)
   * - 5
     - ``iss_stall`` is high for the whole of ``rst_n``. The S, A and B
       gates never open, so the reset never reaches those registers and
       ``iss_valid`` stays unknown, or a bundle from before the reset issues
       when the stall drops.
     - high
     - Every clock gate is open while its domain is in reset, and the
       minimum reset length is counted in edges of its own clock.
     - Testbench run resets, with the stall held through reset. Four-state
       reset check.
     - passes (signoff bench, resets run; four-state check on RTL and synthesized netlists)
   * - 6
     - Three requests are in flight when ``rst_n`` falls. After the reset a
       redirect to 0x8000 is fetched, and the next response is the stale one
       for 0x1020, issued with ``iss_pc`` 0x8000.
     - high
     - ``rst_n`` also clears the cache's fetch port, and ``ic_req_valid``
       and ``ic_rsp_ready`` go low as soon as it falls. The specification
       makes dropping requests in flight an obligation of the cache, and the
       testbench's cache model obeys it.
     - Testbench run resets: a reset in mid-traffic with requests in flight,
       and a fetch in the first cycle after the reset.
     - passes (signoff bench, resets run)
   * - 7
     - At power-up the predictor's gate stays shut while clamped, PRED_RESET
       also holds its BIST engine, and the clamped status reads done at the
       first poll. PRED_ISO is then cleared over tables with power-up
       contents, and an unknown BTB hit makes the next PC unknown.
     - high
     - Separate clamp enables for predictions (PRED_ISO) and BIST status
       (PRED_STATUS_ISO). Power-up restores VDD_PRED, pulses PRED_RESET,
       clears PRED_STATUS_ISO, runs and reads the BIST, and then clears
       PRED_ISO. The gate is open in reset and BIST.
     - Testbench run power, with the sequence in mid-traffic. Gate-level
       simulation from random starts. Isolation simulation on the final
       netlist.
     - passes (signoff bench, power run; isolation simulation on RTL with the partition's synthesized netlist); gate-level runs wait for the final netlist
   * - 8
     - A stale BTB entry cuts a block after parcel 9, inside a bundle that
       spans parcels 6 to 11. The boundary tree finds no end bit, carries on
       into the target's parcels, and issues one bundle with ops from both
       streams.
     - high
     - A predicted cut is a forced bundle end. Without an end bit there, the
       parcels up to the cut issue flagged BAD_CUT, and execute removes the
       entry and redirects to the bundle's address.
     - Testbench run badcut, which plants an entry with a wrong end through
       the update port and checks that no bundle mixes two streams.
     - passes (signoff bench, badcut run)
   * - 9
     - Gates next to the clock root are clocked about 250 ps before the
       registers. A stall at 590 ps then leaves 1,176 − 590 − 35 − 45 − 250
       = 256 ps before derate, where 350 ps had been allowed.
     - high
     - The gates sit within 20 um of the stall pin, the stall passes one
       gate, every other term of the enable is registered, and pin to enable
       stays within about 200 ps.
     - Placed timing at SS of every path from ``iss_stall`` to a gate
       enable, with the gates' clock latency beside the registers'.
     - met: iss_stall to the three stall-gate enables has +165 to +233 ps at SS after the clock tree, with the gates clocked at 118 to 196 ps and their registers at 282 to 363 ps (run 07)
   * - 10
     - With both VDD_PRED sites inside the partition and VDD and VSS
       alternating elsewhere, the nearest VSS site is about 98 um from the
       partition's far corner, and the top's VSS drop reaches about 3.2% at
       1.25 times peak power.
     - high
     - The sites beside the partition are VSS. The assignment is tried with
       the bump sites as sources on the first placed database, and the
       partition is widened to hold VSS sites if the drop needs it.
     - Early static IR on the first placed database with the bump sites as
       sources, then the sign-off IR check at both levels.
     - open: with the bump sites as sources no assignment of the free sites meets 1.8% on both rails; the best, C3 to VDD and B3 to VSS, gives VDD 1.96% and VSS 3.13% (run 06). A VSS site inside a wider partition, or more joins from its VSS straps, is the next step
   * - 11
     - Partition outputs due at 450 ps leave 415 ps after the partition's own
       35 ps of uncertainty, against 240 ps of macro output and 220 ps of
       derated logic, about −45 ps, while the input side had 325 ps spare.
     - medium
     - Outputs at the partition's pins by 520 ps and the lookup address by
       800 ps.
     - Placed timing of the partition against those budgets, and flat timing
       of the redirect loop across both levels.
     - partition outputs within 1.6 ps of the 520 ps budget after its clock tree (run 07), 7.6 ps short on the routed trial (run 08); the top's redirect loop has +125 ps (run 07); flat timing waits for both routed levels

A second reading of the plan raised three more cases. Each is resolved in
the IFU interface.

.. list-table:: Further cases
   :header-rows: 1
   :widths: 3 34 35 18 10

   * - No.
     - Failing case
     - Resolution
     - Covered by
     - Result
   * - 1
     - In a loop longer than the cache latency, a loop-buffer line can
       overtake cache responses still in flight for earlier blocks and enter
       the queue out of order. In a loop shorter than the latency a response
       for the block is always outstanding, so the buffer is never used.
     - Cache and buffer fetches are kept in one ordered list. A block
       already requested since the loop setup is a buffer fetch, and its
       line is read only when its fetch heads the list and a queue entry is
       free.
     - Testbench run loops
     - passes (signoff bench, loops run, with an eight-block loop at cache latency 4)
   * - 2
     - A redirect arrives while a request waits for ``ic_req_ready``.
       Taking it at once would withdraw or change a request that the cache
       may be about to accept.
     - The redirect stays pending until the waiting request is accepted, and
       that request's response is dropped. ``ic_req_addr`` is stable while
       ``ic_req_valid`` waits.
     - Testbench run ready
     - passes (signoff bench, ready run: 346 redirects met a waiting request)
   * - 3
     - A bad cut falls in a bundle that crosses a block boundary. Execute
       knows only the bundle's first address, in the earlier block, so it
       cannot find the stale entry, which stays and cuts again on every
       pass.
     - ``iss_pred`` carries ``cut_block``, the block of the entry that made
       the cut, and execute removes that entry.
     - Testbench run badcut
     - passes (signoff bench, badcut run, including bundles that cross into the cutting block)

Bump map and supply grid change
-------------------------------

The change of the bump assignment (A3 to VDD), the loop-buffer grid and the
partition's pin pieces was checked against the requirements before the top
was routed with it, apart from its design, on run 17's routed database and
the new floorplan grid.

.. list-table:: Findings on the supply change
   :header-rows: 1
   :widths: 3 30 7 30 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - The committed IR feed points were not regenerated for the new map,
       so sign-off would still have fed VSS at A3 (24 of 152 points).
     - high
     - ``make ir-sources`` writes both levels' feed points from the top's
       floorplan, and ``check-ir-sources`` in ``make signoff`` fails when
       the committed files differ. It failed on the stale file.
     - check-ir-sources
     - run 23
   * - 2
     - The pin pieces change the top's model, not the metal. The top joins
       the partition's current to each piece at one node, so in run 22
       nearly all of it left by the east piece, while the partition's own
       check fed every pin as an ideal source. One 1.6 um pin is 14.6 ohm
       end to end, and the drop along it was counted at neither level.
     - high
     - The partition's IR check is fed only where the top lands on its
       pins: the V8 arrays of the top's M9 straps over it and the M8 joins
       at each VSS pin's east end. On run 14's layout it reads 0.38% and
       0.39% with those feeds (limit 0.6%).
     - Partition sign-off, ir
     - run 23
   * - 3
     - The first pin script cut each pin at every M7 strap of its rail,
       including straps that never reach that pin, so the flow's abstract
       was not the one run 22 measured.
     - medium
     - Each pin is cut only at the M7 straps that reach it. Run 23 measures
       the flow's own abstract.
     - Top sign-off, ir
     - run 23
   * - 4
     - The plan credited the fall to 2.1% to the bump change alone and left
       out that 2.07% still misses 1.8% and is an estimate.
     - medium
     - Plan text corrected.
     - Plan, Power grid and bumps
     - fixed
   * - 5
     - One VDD M9 strap east of C3's pad (x 153.3 um) stays VDD because no
       VSS M8 strap spans it, and the script said nothing. The moved straps
       and the channel M5 pairs run the block's full height.
     - low
     - The script now reports each strap it leaves. The full-height straps
       are kept, since M9 and M5 straps cannot end on the loop buffer's
       edge without leaving stubs.
     - Floorplan log
     - run 23
   * - 6
     - The plan gave the macros as more than three times the stated power
       and the loop buffer's VSS as 50 um from every VSS site. Sign-off's
       tables give 64.4 mW against 22 mW, and C2 is 16.7 um from the loop
       buffer's west edge.
     - low
     - Plan text corrected.
     - Plan, Power grid and bumps
     - fixed
   * - 7
     - The pending row for IR still described run 17.
     - low
     - Row rewritten with run 23's figures.
     - signoff/pending
     - run 23

Release 1.2
-----------

Two findings were raised against release 1.2 (run 26). Both are answered in
run record 27 (Power and area recovery, release 1.3, section Findings on
release 1.2).

.. list-table:: Findings on release 1.2
   :header-rows: 1
   :widths: 3 30 7 30 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - The partition's static IR read 0.38% on VDD_PRED and 0.39% on VSS in
       runs 25 and 26, although the power it counted fell from 32.9 to
       20.9 mW.
     - low
     - None needed. Sign-off's ir reports of both runs show that the
       register files' current is counted, at their own M4 power pins, and
       that only their four pins moved (VDD_PRED 2.16 to 2.38 mV in run 25,
       1.32 to 1.46 mV in run 26). The worst point in both runs is a
       standard-cell rail beside the BUFx24 clkbuf_regfile_1 between the two
       BTB macros, which no register-file current reaches: the macros' own
       M5 to M7 grid and the core grid meet only at the ideal feed points.
       The shared path (V8, M9, bumps) is counted in the top's check. This
       is the project's configuration, not a fault of the command.
     - Partition sign-off, ir; run record 27
     - explained
   * - 2
     - The top's sign-off times hold out of the partition through the
       partition's one-arc Liberty views, which are up to 239 ps optimistic
       (pred_taken at FF), and release 1.3 moves hold-repair cells at that
       boundary.
     - medium
     - Flat timing of both levels (scripts/flat_timing.sh) is the check that
       proves hold out of the partition. It is part of ``make signoff`` and
       runs on the final netlists and parasitics of every routed build.
     - Flat timing, every mode at SS and FF
     - run 27
