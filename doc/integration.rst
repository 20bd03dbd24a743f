=================
IFU integration
=================

The IFU is delivered as one hard block, ``ifu``, with the predictor partition
``ifu_predictor`` already placed inside it on its own rail. This page lists
what the core around it receives and what it must provide. Port behaviour is
defined in the IFU interface, and port budgets and pin positions in the IFU
plan.

Views
=====

The Makefile builds every view below from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Layout of ``ifu`` with ``ifu_predictor`` merged in
   * - LEF
     - Outline, signal pins, routing obstructions on M1 to M7, and the VDD,
       VSS and VDD_PRED pins of the M8 and M9 mesh
   * - Liberty
     - Timing model of ``ifu``, one at SS (0.63 V, 100 C) and one at FF
   * - Netlist
     - Verilog of both levels, scan chains stitched
   * - SPEF
     - Extracted parasitics of both levels
   * - SDC
     - One file each for ``func_pred_on``, ``func_pred_off`` and
       ``scan_shift``
   * - UPF
     - Domains PD_TOP and PD_PRED, supplies, power states ON and PRED_OFF,
       isolation by the block's own clamps
   * - Bump map
     - Position and net of every supply bump

The SRAM macros have typical-only Liberty views, which we derate by 10%.
Every arc of the timing model that passes through a macro is therefore an
estimate.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Provide
   * - ``clk``
     - 850 MHz (1.176 ns) in function, 100 MHz in scan shift
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - Low for at least 8 rising edges of ``clk``, whatever ``iss_stall``
       does
   * - ``ring_rst_n``
     - Low for at least 4 rising edges of ``ring_clk``

Both resets may assert asynchronously. Each port takes its first transfer at
the third rising edge of its clock after the reset rises. After ``rst_n`` the
IFU stays idle until execute sends its first redirect.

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
* after a BAD_CUT bundle, remove the entry that made the cut with an update
  to ``cut_block`` (``ex_update_btb_en`` 1, ``ex_update_btb_valid`` 0, the
  way from ``iss_pred``) and redirect to the bundle's ``iss_pc``.

The ``cut_block`` field matters when the bundle crosses a block boundary,
because the entry then belongs to a later block than ``iss_pc``.

Predictor power
===============

VDD_PRED is switched off-chip, and only the ring controls the clamps. The
sequence below keeps LB_ENABLE set in CTRL (address 0x04).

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
       (bit 4), then read PRED_FAIL (bit 5)
   * - 5
     -
     - Write CTRL 0x08 (clear PRED_ISO)

A CTRL write takes effect in the ``clk`` domain within three ``clk`` edges,
before its ring response returns, so each step may follow the last one's
response. START_PRED starts the engine on a change from 0 to 1, so BIST_CTRL must be
written back to 0 before the next power-up. While the BIST runs fetch stops,
and it resumes at the next redirect from execute. If PRED_FAIL is set, leave
PRED_ISO set, and fetch carries on predicting not-taken.

Pins and bumps
==============

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - Instruction cache
   * - South
     - Issue slots and ``iss_stall``, with ``clk`` and ``rst_n`` in the middle
   * - West
     - Execute, south of the predictor partition
   * - East
     - Ring, ``ring_clk``, ``ring_rst_n``, scan and test

The supply bumps form a 3 by 3 array at 50 um pitch, centred on the block,
on the rails VDD, VSS and VDD_PRED. The plan assigns two sites to VDD_PRED,
both inside the predictor partition in the north-west, four to VSS and three
to VDD. The bump map that the flow writes with the other views is the
assignment of record, because the assignment is checked against IR drop on
the placed block and may move.
