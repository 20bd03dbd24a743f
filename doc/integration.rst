=================
IFU integration
=================

The IFU reaches the core as one hard block, ``ifu``, 155.844 by 119.88 um.
The predictor partition ``ifu_predictor`` is already placed inside it, in
the north-west corner (x 1.104 to 61.584 um, y 49.68 to 118.8 um), on its
own switchable rail VDD_PRED. Everything else is on VDD, and VSS is common.
Port behaviour is defined in the IFU interface.

Views
=====

``make handoff`` writes the views into one folder (``build/handoff`` unless
``HANDOFF`` names another) from the routed databases of both levels. The
file ``manifest.tsv`` in that folder lists every file with its size, its
SHA-256, the commit that was checked out when it was written and the run
whose database it comes from. The run numbers are given to make as
``HANDOFF_TOP_RUN`` and ``HANDOFF_PARTITION_RUN``. Without them the
manifest names the date of each final database instead.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ifu.gds``
     - Layout of ``ifu`` with ``ifu_predictor`` merged in
   * - ``ifu.lef``
     - Abstract: outline, signal pins, obstructions over the whole block
       on M1 to M9, and the VDD, VSS and VDD_PRED pins on M9
   * - ``ifu_SS_max.lib``, ``ifu_TT_max.lib``, ``ifu_FF_max.lib``
     - Timing model of ``ifu`` at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C), clock-to-output arcs from the slowest path behind
       each output: read with ``read_liberty -max``, for setup
   * - ``ifu_SS_min.lib``, ``ifu_TT_min.lib``, ``ifu_FF_min.lib``
     - The same models with clock-to-output arcs from the fastest path:
       read with ``read_liberty -min``, for hold
   * - ``ifu.v``, ``ifu_predictor.v``
     - Netlists of both levels, scan chains stitched. The top instantiates
       the partition as ``u_predictor``
   * - ``ifu_SS.spef`` and the rest, one a level and corner
     - Extracted parasitics
   * - ``ifu_func_pred_on.sdc`` and the rest, one a level and mode
     - Constraints of each sign-off mode as plain SDC
   * - ``ifu.upf``
     - Power domains PD_TOP and PD_PRED, supplies, power states and the
       isolation done by the block's own clamps
   * - ``ifu_bumps.csv``
     - Supply bump sites with their position and rail
   * - ``ifu_pins.csv``
     - Every signal pin with its direction, edge, layer and centre

Each Liberty view is written in a session that loads only its own corner.
The views model the function modes with ``scan_en`` left free and keep the
arcs of the scan ports. A corner has two libraries with the same cell,
pins, input checks and clock-tree arcs. They differ in the clock-to-output
arcs: the ``_max`` library takes each output's slowest path, for setup at
the core's registers, and the ``_min`` library its fastest path, for hold.
OpenSTA reads them as

.. code-block:: tcl

   read_liberty -max ifu_SS_max.lib
   read_liberty -min ifu_SS_min.lib

and a tool that reads one library a corner must take ``_max`` for setup
and ``_min`` for hold in separate runs. The clock-to-output arcs end at the
port and include the block's own wire to it, so the output pins carry no
capacitance of their own. Their clock pins carry the insertion delay of the
block's tree as clock-tree-path arcs (``clk`` 235 to 314 ps at SS and 140
to 214 ps at FF on run 17's database). The model's input pins have no
driver, and the core's own driver and wire are added at the core level.

The SDC files need no script of the project. Our constraints compute the
port budgets from the built clock tree, and the hand-off writes the result
as plain numbers. Each external delay refers to the clock pin of the one
register whose arrival is nearest the mean at SS, TT and FF
(``-reference_pin``). The SDC is therefore read with the netlists, because
the Liberty view has no such pin. Read with the netlist and parasitics of run 17, the top's
``func_pred_on`` file gives the same setup (+4.81 ps at SS) and hold
(+3.70 ps at FF) as the block's sign-off.

The three SPEF files of a level hold the same extraction, because the kit's
extraction rules have a single corner.

Pins
====

Core wires route around the block, because the abstract blocks every layer
over it. Pins are placed by the flow within the edge of their interface, so the
bits of a bus are spread along it and not in order. ``ifu_pins.csv`` has the
position of every bit. The table gives the span of each group in run 17.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position (um)
   * - North (y 119.838)
     - ``ic_req_addr``
     - M5
     - x 63.9 to 85.8
   * - North
     - ``ic_req_valid``, ``ic_req_ready``, ``ic_rsp_valid``, ``ic_rsp_ready``
     - M5
     - x 69.1 to 74.0
   * - North
     - ``ic_rsp_error``
     - M5
     - x 90.3
   * - North
     - ``ic_rsp_data``
     - M5
     - x 107.2 to 152.2
   * - South (y 0.042)
     - ``iss_pred``, ``iss_loop_count``, ``iss_next_pc``
     - M5
     - x 23.5 to 75.7
   * - South
     - ``clk``, ``iss_stall``, ``rst_n``
     - M5
     - x 75.0, 75.1 and 80.8
   * - South
     - ``iss_pc``
     - M5
     - x 66.9 to 113.6
   * - South
     - ``iss_valid``, ``iss_fault``
     - M5
     - x 110.1 to 113.8
   * - South
     - ``iss_op``
     - M5
     - x 106.9 to 155.1
   * - West (x 0.042), below the partition
     - ``ex_redirect_*``, ``ex_update_*``, ``ex_loop_*``
     - M4
     - y 25.7 to 47.6
   * - East (x 155.802)
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_out_valid``
     - M4
     - y 85.6 to 87.5
   * - East
     - ``ring_in_data``, ``ring_out_data``
     - M4
     - y 0.8 to 89.0
   * - East
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M4
     - y 1.4 to 49.8

Port budgets
============

The budgets are those of the IFU plan, section Port budgets, as the SDC
states them. An input delay is the time after the clock edge at which the
signal reaches the pin. An output delay is how long before the next edge
the signal must be at the pin. Both count from the mean clock arrival at the
block's registers, not from the ``clk`` pin. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``ic_req_ready``, ``ic_rsp_valid``, ``ic_rsp_data``, ``ic_rsp_error``
     - ``clk``
     - 530 ps
     -
   * - ``ic_req_valid``, ``ic_req_addr``, ``ic_rsp_ready``
     - ``clk``
     -
     - 470 ps
   * - ``iss_stall``
     - ``clk``
     - 590 ps
     -
   * - ``iss_valid``, ``iss_op``, ``iss_pc``, ``iss_next_pc``, ``iss_pred``,
       ``iss_loop_count``, ``iss_fault``
     - ``clk``
     -
     - 530 ps
   * - ``ex_*``
     - ``clk``
     - 640 ps
     -
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
     - ``ring_clk``
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out`` except chain 5
     - ``clk``
     - 40% of the period
     - 40% of the period
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``ring_clk``
     - 4 ns
     - 4 ns
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - constant in each mode (see Modes)
     -

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output loaded with
10 fF. The scan ports' 40% is 4 ns in scan shift and 470 ps in function.
``rst_n`` and ``ring_rst_n`` need no timing relation to either clock at the
pins.

For example, ``ic_rsp_data`` launched by the cache at an edge must be at the
IFU's pins 530 ps after that edge arrives at the IFU's own registers. That
leaves the IFU 1,176 − 530 − 35 = 611 ps for predecode and the queue write.
The core's tree must therefore bring ``clk`` to the cache's registers in
step with the IFU's mean insertion delay, which the Liberty views carry.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Provide
   * - ``clk``
     - 850 MHz (1.176 ns) in function, 100 MHz in scan shift. Setup
       uncertainty 35 ps and hold 8 ps are already in the SDC
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - Low for at least 8 rising edges of ``clk``, whatever ``iss_stall``
       does
   * - ``ring_rst_n``
     - Low for at least 4 rising edges of ``ring_clk``

Both resets may be asserted asynchronously and are released through
two-stage synchronizers inside the block. Each port takes its first
transfer at the third rising edge of its clock after its reset rises. After
``rst_n`` the IFU stays idle until execute sends its first redirect.
``ring_rst_n`` sets both clamp enables again, and the clamps are on within
three ``clk`` edges of the first ``ring_clk`` edge at which ``ring_rst_n`` is
low.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - Case values
     - Levels
   * - ``func_pred_on`` (main)
     - 1.176 ns
     - 10 ns
     - ``scan_en`` 0, ``test_mode`` 0
     - both
   * - ``func_pred_off``
     - 1.176 ns
     - 10 ns
     - ``scan_en`` 0, ``test_mode`` 0, PRED_ISO and PRED_STATUS_ISO 1
     - ``ifu``
   * - ``scan_shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` 1, ``test_mode`` 1
     - both

In ``func_pred_off`` the clamp enables are set on the inverted outputs of
their synchronizer registers (``u_ring.u_control_sync.q[0]`` and ``q[1]``,
case value 0), because those flops have only QN. No path through the
partition is timed in that mode.

Instruction cache
=================

The cache must:

* answer requests in order, at the earliest one edge after it accepts them,
* keep its latency within four edges at full rate, because the IFU keeps at
  most six requests in flight,
* hold a response, with its data and error bit, while ``ic_rsp_ready`` is
  low,
* drop every request in flight when ``rst_n`` falls, so that no response to
  an earlier request arrives after the reset.

``rst_n`` is the core's reset and must also clear the cache's fetch port.

Execute
=======

Execute must:

* redirect with the state to restore (``ex_redirect_history``,
  ``ex_redirect_ras_ptr``, ``ex_redirect_loop_count``), built from the
  bundle's ``iss_pred`` and ``iss_loop_count``,
* take every bundle with a fault bit set and redirect after it,
* send updates with the gshare index and counter value returned from
  ``iss_pred``, so that the IFU writes the counter without reading it,
* send a loop setup (``ex_loop_valid``) only together with
  ``ex_redirect_valid``, redirecting to the first bundle after the setup,
* after a BAD_CUT bundle with ``loop_back`` clear, remove the entry that
  made the cut with an update to ``cut_block`` (``ex_update_btb_en`` 1,
  ``ex_update_btb_valid`` 0, the way from ``iss_pred``) at least one cycle
  ahead of the redirect to the bundle's ``iss_pc``,
* after a BAD_CUT bundle with ``loop_back`` set, send no update. A loop-back
  cut means that the loop end is not a bundle end. There is no entry to
  remove, and execute redirects to the bundle's ``iss_pc`` with
  ``ex_redirect_loop_count`` 0, which ends the loop, so the next fetch of that
  block goes on sequentially.

The ``cut_block`` field matters when the bundle crosses a block boundary,
because the entry then belongs to a later block than ``iss_pc``.

In a loop, the error response behind a FETCH_ERROR bundle also clears its
block's requested flag in the loop buffer, so execute's retry fetches the
block from the cache again (IFU interface, section Loops).

Ring access
===========

The ring node takes one access per ``ring_clk`` cycle. An access is
``ring_in_valid`` with ``ring_in_data`` holding the write bit (40), the
register address (39:32) and the write data (31:0). The answer comes with
``ring_out_valid`` in the next cycle and carries the read data, or the
register's new value after a write. The registers used below are CTRL
(0x04), BIST_CTRL (0x08) and BIST_STATUS (0x0C), and their fields are in
the IFU interface, section Ring node. CTRL resets to 0x0B, which sets
PRED_ISO (bit 0), PRED_STATUS_ISO (bit 1) and LB_ENABLE (bit 3).

A CTRL write reaches the ``clk`` domain within three ``clk`` edges, which is
before its answer returns, so each step below may follow the previous
step's answer.

Predictor power
===============

VDD_PRED is switched off-chip, and only the ring controls the clamps. The
sequence keeps LB_ENABLE set, which is bit 3 of every CTRL value below.

.. list-table::
   :header-rows: 1

   * - Step
     - Power down
     - Power up
   * - 1
     - Write CTRL 0x0B (PRED_ISO and PRED_STATUS_ISO set)
     - Restore VDD_PRED and let it settle
   * - 2
     - Remove VDD_PRED
     - Write CTRL 0x0F, then 0x0B (pulse PRED_RESET)
   * - 3
     -
     - Write CTRL 0x09 (clear PRED_STATUS_ISO)
   * - 4
     -
     - Write BIST_CTRL 0x02 (START_PRED), poll BIST_STATUS until PRED_DONE
       (bit 4), read PRED_FAIL (bit 5), then write BIST_CTRL 0x00
   * - 5
     -
     - Write CTRL 0x08 (clear PRED_ISO)

Two CTRL writes are at least one ``ring_clk`` cycle apart, which keeps
PRED_RESET set for longer than the eight ``clk`` edges that the predictor's
reset needs. The BIST leaves every table word at zero, so no prediction is
made from the contents that the tables had at power-up. While it runs,
fetch stops, and it resumes at the next redirect from execute. If PRED_FAIL
is set, leave PRED_ISO set. Fetch then carries on predicting not-taken, and
the loop buffer still works.

BIST
====

Each level has a March C- engine for its own register files, five at the
top and four in the partition. An engine starts when its bit in BIST_CTRL
changes from 0 to 1, and the bit must be written back to 0 before the next
run. It may be written back at once, and the run's result still shows.

1. Write BIST_CTRL 0x01 for the top, 0x02 for the predictor or 0x03 for
   both. The predictor's status is visible only with PRED_STATUS_ISO clear.
2. Poll BIST_STATUS until the done bit of each started engine is set,
   TOP_DONE (bit 1) or PRED_DONE (bit 4). A run takes less than 1,500
   ``clk`` cycles at the top and less than 2,800 in the predictor, about
   3.3 us at 850 MHz.
3. Read TOP_FAIL (bit 2) and PRED_FAIL (bit 5) from the word that shows
   done. Bits 10:6 name the failing top macros (loop-buffer data 0 to 3,
   tags 4), and bits 14:11 the failing predictor macros (gshare 0 and 1,
   BTB ways 0 and 1).
4. Write BIST_CTRL 0x00.

The poll may begin right after the start write's answer. The engine's done
and fail bits read 0 until the started run's status has come back, and its
busy bit can still read 0 for the first few ``ring_clk`` cycles (IFU
interface, section Ring node), so the poll waits for done and not for busy
to fall.

While an engine runs, fetch is stopped. The queue and pipeline are flushed,
``iss_valid`` is low, and redirects, updates and loop setups are ignored. A
redirect still pending when the run starts is dropped with its loop setup.
Every word is zero at the end, and the front end is idle until the next
redirect.

Supplies, bumps and IR drop
===========================

The supply bumps sit on a 50 um grid centred on the block, with 16 um pads.
Row A is the south row and column 1 the west column. Both VDD_PRED sites lie
inside the partition, and the sites beside it are VSS because VSS also
returns the predictor's current.

.. list-table::
   :header-rows: 1

   * - Site
     - x (um)
     - y (um)
     - Rail
   * - A1
     - 27.922
     - 9.940
     - VSS
   * - A2
     - 77.922
     - 9.940
     - VDD
   * - A3
     - 127.922
     - 9.940
     - VDD
   * - B1
     - 27.922
     - 59.940
     - VDD_PRED
   * - B2
     - 77.922
     - 59.940
     - VSS
   * - B3
     - 127.922
     - 59.940
     - VSS
   * - C1
     - 27.922
     - 109.940
     - VDD_PRED
   * - C2
     - 77.922
     - 109.940
     - VSS
   * - C3
     - 127.922
     - 109.940
     - VDD

The block's static IR limit is 3% on each rail at 1.25 times the peak-load
power, which is 2.4% at peak power. A cell in the partition sees the top's
drop added to its own, so the 2.4% is shared between the levels. Drop is
measured from ideal sources at the bump sites.

.. list-table::
   :header-rows: 1

   * - Level
     - Rails
     - Share at peak power
   * - ``ifu``
     - VDD, VSS, VDD_PRED
     - 1.8%
   * - ``ifu_predictor``
     - VDD_PRED, VSS
     - 0.6%

.. note::

   Measured figures of run 30, at sign-off's load (each register file at
   the power its Liberty view gives for the workload, 4.70 to 4.72 mW, which
   is above the 2.0 and 3.0 mW of the peak load):

   .. list-table::
      :header-rows: 1

      * - Level
        - Rail
        - Drop
        - Share
        - To spare
      * - ``ifu``
        - VDD
        - 1.21% (8.5 mV)
        - 1.8%
        - 0.59 points
      * - ``ifu``
        - VSS
        - 1.54% (10.8 mV)
        - 1.8%
        - 0.26 points
      * - ``ifu``
        - VDD_PRED
        - 0.05% (0.4 mV)
        - 1.8%
        - 1.75 points
      * - ``ifu_predictor``
        - VDD_PRED
        - 0.38% (2.6 mV)
        - 0.6%
        - 0.22 points
      * - ``ifu_predictor``
        - VSS
        - 0.39% (2.7 mV)
        - 0.6%
        - 0.21 points

   Adding both levels, the chip has 1.19 points of the 2.4% left on VDD,
   0.47 on VSS and 1.97 on VDD_PRED. The grid was built for a higher load
   (each register file 2.0 or 3.0 mW above its Liberty figure) and is kept
   as built.

Any drop in front of the bumps (package, bumps and the chip's own grid)
comes out of what is left.

Scan
====

The block has eight chains, split by clock and by supply. Scan shift runs
both clocks at 100 MHz with ``scan_en`` and ``test_mode`` at 1. The flops
are SDFH cells with only a QN output, so each stage inverts, and the table
gives whether each chain's output shows the shifted-in bit as it went in.
The lengths are those of run 17's netlists.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Supply
     - Flops
     - Output
   * - 0 to 3
     - ``clk``
     - VDD
     - 1,134 each
     - true
   * - 4
     - ``clk``
     - VDD
     - 1,133
     - inverted
   * - 5
     - ``ring_clk``
     - VDD
     - 36
     - true
   * - 6
     - ``clk``
     - VDD_PRED
     - 328
     - true
   * - 7
     - ``clk``
     - VDD_PRED
     - 327
     - inverted

Reset synchronizers, the first stage of every synchronizer and the clamp
enables with both of their synchronizer stages are on no chain. Chains 6 and
7 run through the partition and leave through the PRED_ISO clamp, which
resets to 1. Before those two chains can be observed, both resets are
released and CTRL is written to 0x0A through the ring (PRED_ISO clear,
PRED_STATUS_ISO and LB_ENABLE as at reset). PRED_ISO then holds through
shift and capture. The other six chains need no ring access.

Known limits
============

* The register files have typical-only Liberty views, which we derate by
  10%. Every timing figure through them, including the arcs of the timing
  model that pass through a macro, is an estimate.
* The register files are empty cells in the kit's GDS, so ``ifu.gds`` has
  no layout for the nine macros.
* The margins left at sign-off are small: at the top +14.1 ps of setup at
  SS and +6.3 ps of hold at FF, in the partition +3.6 ps of setup and
  +12.9 ps of hold (run 30). The top's setup margin is on a path inside the
  prefetch queue and boundary logic, and its hold margin on the input
  ``ex_redirect_loop_count[1]``, after threshold-voltage steps on the worst
  hold paths of the routed top. They hold only with the port budgets above.
* Hold out of the partition is proven by flat timing of both levels
  (scripts/flat_timing.sh), not by the top's sign-off, which reads the
  partition through one-arc views that are up to 237 ps optimistic for hold.
* Slew at the block's output ports and the partition's input pins is at
  most 258.6 ps at SS (80.8% of 0.32 ns, at the output port
  ``scan_out[0]``) and 153.8 ps at FF in sign-off's extraction, with the
  outputs loaded by 10 fF (run 30). A load above 10 fF at a port raises its
  slew.
* The Liberty views of ``ifu`` agree with flat timing of the routed block
  (run 29, not repeated on run 30's views, ``func_pred_on`` at SS and FF, each port's worst path, view minus
  flat) as follows: output setup is nowhere optimistic (at most 0.0 ps at
  SS, +0.1 ps at FF); output hold is within 5 ps at SS (p99 +4.8 ps) and at
  most +2.5 ps at FF but for one port; input setup is at most +4.5 ps;
  input hold is at most +2.8 ps (p99) but for two ports. The arcs over
  5 ps, and their causes:

  - ``scan_out[6]``, hold, +23.0 ps at SS (+2.5 ps at FF). Its fastest
    path starts inside the partition and leaves through the partition's
    ``scan_out[0]`` and the PRED_ISO clamp. The top's views are written
    with the partition's Liberty view, whose clock-to-output arcs come from
    the partition's slowest path.
  - ``scan_in[6]`` and ``scan_in[7]``, hold, +8.7 and +8.1 ps at SS, +7.0
    and +6.7 ps at FF. Both enter the partition's chains, so the view's arc
    goes through the partition's Liberty view, which keeps one arc a pin.
    It does not scale with the corner. In run 28 (not repeated on run 29's
    layout) the top's netlist timed
    with the partition's Liberty view reads these two pins within 1.3 ps of
    flat timing (slow corner, the partition's ``scan_in[0]`` and
    ``scan_in[1]``), so the gap lies in the top's own view of the two arcs,
    not in the partition's. The view's hold table for ``scan_in[6]`` gives
    105.2 ps in run 28 at the port's 101 ps transition and the clock's
    47.5 ps, by
    linear interpolation between the measured 80 and 160 ps rows; the
    measured rows flatten with the transition, which suggests that the
    interpolation reads high, that is pessimistic, so the table's fill is
    unlikely to be the cause. The rest of the gap was not traced.

  The systematic +5 ps on the early-clock checks at SS of run 26 (the
  ``clk`` pin's lumped root-net capacitance) is down to +4.5 ps with the
  BUFx12f root buffer.
  Hold at ``scan_in[6]``, ``scan_in[7]``, ``scan_out[6]`` and
  ``scan_out[7]`` should be timed with the netlist and SPEF of both levels.
* The Liberty views do not model ``func_pred_off`` on its own, and
  ``test_mode`` has no arcs in them.
