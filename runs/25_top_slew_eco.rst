Slew ECO after detailed routing at the top
==========================================

Run 23 left the top open on slew at FF: 27 loads of ``net7025`` at 0.33 ns
against the 0.32 ns limit, in every mode. This run adds a routing ECO at the
end of the top's detailed-routing stage that splits such nets, replays it on
run 23's routed database (run 25a), and then rebuilds both levels from an
empty build folder with ``make signoff`` (run 25).

Cause
-----

Read from sign-off's own FF extraction of run 23 (its ``parasitics/FF.spef``
and final database), in ``func_pred_on``:

* ``net7025`` carries ``u_fetch.lb_data_valid_q`` to the multiplexers in
  front of the prefetch queue's entry and head registers, through ``_32850_`` (INVx4) and ``place7032``
  (BUFx10, SLVT after run 23's ECO) to the A1 pins of 120 AO21 and 5 AOI21
  cells, 125 loads in a box of 20 by 6 um east of the driver;
* the detailed router built it from 43.5 um of M2, 44.8 um of M3 and 5.7 um
  of M4 (126 V1, 220 V2 and 20 V3 vias), 16 fF of wire against 82 fF of pins;
* the driver's own output slew is 19 ps at FF; the rest is the RC of the
  thin lower metals, so that the far loads read 0.33 ns. At SS (0.307 ns)
  and TT (0.311 ns) the same pins passed, with less than 4% to spare;
* the flow's repair aimed 10% under the limit with the global router's
  parasitics, and the final stage's SLVT swap of the driver took off less
  than 3 ps;
* the paths through the net have slack to spare: +314 ps at SS to
  ``u_queue.head_view_q[136]`` and +220 ps of hold at FF, so a buffer stage
  costs nothing that binds.

A split of the loads into groups, each with its own buffer near it, shortens
each group's wire to a few micrometres. That needs new cells and new wires
on the routed database, so it cannot be a threshold-voltage swap in the
final stage.

The ECO
-------

``flow/scripts/eco_slew.tcl`` is the top's ``POST_DETAIL_ROUTE_TCL``:

* ``flow/scripts/eco_slew_find.tcl`` extracts a copy of the routed database
  in a process of its own (extraction is never run in the routed session,
  see the final stage's notes), reads it at the slow and the fast corner,
  and lists every net with a pin over 90% of 320 ps;
* a data net with more than 32 loads has its loads sorted along the longer
  side of their box and cut into groups of at most 32; each group gets a
  BUFx6f (LVT) at its centre by ``insert_buffer``, driven by the net's own
  driver;
* every other cell is locked while ``detailed_placement`` legalises the new
  buffers; the split net loses its wires, and incremental global routing
  and the flow's own ``detailed_route`` route the touched nets;
* the copy is extracted and listed once more, and the log names every net
  still over the threshold. Clock nets, nets that reach a port and nets
  with 32 loads or fewer are named and left to sign-off.

Run 25a: replay on run 23's routed top
--------------------------------------

The hook ran on run 23's ``5_2_route.odb`` in a session that replays the
end of the route stage (same detailed-routing arguments, 8 threads); the
fill, final stage, GDS and sign-off of the top followed in the same copy.
The partition's sign-off report was not in that copy, so ``power``, ``ir``
and ``levels`` did not run there; everything else did.

.. code-block:: text

   ECO slew: 6 nets with a pin over 288 ps
   ECO slew before: net7025 driven by place7032/Y, 332.8 ps at _32946_/A1
   ECO slew before: scan_out[0] driven by none, 315.8 ps at scan_out[0]
   ECO slew before: scan_out[1] driven by none, 309.2 ps at scan_out[1]
   ECO slew before: restore_ras_ptr[0] driven by _32816_/Y, 303.7 ps at u_predictor/restore_ras_ptr[0]
   ECO slew before: restore_history[9] driven by _32813_/Y, 298.8 ps at u_predictor/restore_history[9]
   ECO slew before: restore_history[11] driven by _32815_/Y, 289.0 ps at u_predictor/restore_history[11]
   ECO slew: eco_slew_buf_012962 takes 32 loads of net7025 at (134.14, 86.30)
   ECO slew: eco_slew_buf_112963 takes 32 loads of net7025 at (139.88, 85.65)
   ECO slew: eco_slew_buf_212964 takes 32 loads of net7025 at (144.71, 85.04)
   ECO slew: eco_slew_buf_312965 takes 29 loads of net7025 at (148.71, 85.48)
   max displacement            1.1 u
   [INFO DRT-0199]   Number of violations = 156.
   [INFO DRT-0199]   Number of violations = 125.
   [INFO DRT-0199]   Number of violations = 124.
   [INFO DRT-0199]   Number of violations = 0.
   ECO slew: 5 nets with a pin over 288 ps
   ECO slew: 4 buffers on 1 nets, 5 nets over the threshold after it
   Took 1627 seconds: source .../flow/scripts/eco_slew.tcl

The project's extraction read 332.8 ps where sign-off read 330.0 ps on the
same pin. The five nets left over 288 ps are the two scan outputs (ports)
and three single-load nets into the partition; sign-off reads all of them
under the limit (below). The ECO took 27 minutes, 23 of them in detailed
routing, whose first pass visits the whole die again.

Sign-off of the replay, electrical (every item of every mode passes):

.. code-block:: text

   slew/func_pred_on/SS pass 0 pins over; worst _32816_/Y 0.3014 ns (at most 0.32)
   slew/func_pred_on/TT pass 0 pins over; worst _51175_/A2 0.2533 ns (at most 0.32)
   slew/func_pred_on/FF pass 0 pins over; worst _51175_/A2 0.2603 ns (at most 0.32)
   pending/* fail nothing fails under the pending row ifu:electrical: remove the row

and slack, DRC (router and deck), LVS, equivalence, gate simulation and the
rest passed, with setup +9.2 ps at SS and hold +9.1 ps at FF (run 23: +8.4
and +9.5). The final stage's setup ECO swapped 242 cells (run 23: 242). The
pending row ``ifu:electrical`` was removed after this replay.

The worst slew at SS is now the output of ``_32816_``, the driver of the
single-load net ``restore_ras_ptr[0]`` into the partition, at 94% of the
limit; the ECO leaves such nets alone.

Run 25: both levels from an empty build folder
----------------------------------------------

``make signoff`` ran in a fresh clone of commit 9312341, which adds the ECO,
with an empty build folder and 8 threads at the top and 4 in the partition.
Before its sign-off step began, the clone was moved on to commit 6f2fd63,
which only takes the row ``ifu:electrical`` out of ``signoff/pending``; no
stage had read that file. The run took 3 h 21 min (09:50 to 13:11 on this
machine).

The top's stages up to detailed routing repeat run 23 as far as their logs
show: the clock-tree databases have the same checksum, and global and
detailed routing give the same usage, wire length, via count and violation
count at every iteration as run 23, although the global-route databases'
checksums differ (the logs do not say why). Detailed routing ended clean in
55 minutes, and the ECO found the same six nets and split
``net7025`` the same way as the replay, with the same four buffers at the
same places. It took 25 minutes. The final stage's setup ECO then read
exactly run 23's figures and made the same 241 swaps; the replay, which
routed the ECO in a process of its own, had come out 1.5 ps lower on hold
before the swaps and made 242.

.. code-block:: text

   ECO slew: 4 buffers on 1 nets, 5 nets over the threshold after it
   Took 1503 seconds: source .../flow/scripts/eco_slew.tcl
   ECO before: setup -29.3 ps, hold 9.3 ps, 47 setup endpoints under 0, into the partition 11.6 ps
   ECO after round 6: setup 10.9 ps, hold 9.5 ps, 0 setup endpoints under 0, into the partition 11.6 ps
   ECO: 241 threshold-voltage swaps applied
   PASS handoff: 21 files in .../build/handoff from run 25 (ifu) and run 25 (ifu_predictor), commit 6f2fd63...
   SIGNOFF PASS ifu_predictor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   PASS  electrical   19 of 19 items passed, 121 s
   OPEN  ir           2 of 3 items passed, 557 s
           fail drop/VSS: 2.0923 % (at most 1.8), 14.6 mV at clkbuf_regfile_2 (141.426, 116.64)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN ifu (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 25
   * - Top setup at SS, hold at FF (ps)
     - +8.4, +9.5
     - +8.4, +9.5
   * - Top worst slew, SS / TT / FF (ns)
     - 0.307 / 0.311 / 0.330
     - 0.301 / 0.253 / 0.260
   * - Top IR, VDD / VSS / VDD_PRED
     - 1.66% / 2.09% / 0.09%
     - 1.66% / 2.09% / 0.09%
   * - Top power (mW), cell area (um2)
     - 82.90, 5,839.6
     - 82.90, 5,840.2
   * - Top wire length (um), vias
     - 299,119, 520,385
     - 299,139, 520,434
   * - Partition
     - PASS, setup +3.6, hold +12.9
     - PASS, the same figures

The worst slew of the top is now the output of ``_32816_`` at SS (0.301
ns), which drives ``restore_ras_ptr[0]`` into the partition. At FF the worst
is 0.260 ns. The ECO left this net alone because it has one load; its slew
is the driver's, on a long wire to the partition's pin.

Every one of the project's own checks passed on run 25's final netlists and
layout (IR feed points, four-state, isolation with 8,742 bundles, scan shift
over eight chains of 6,360 flops, SLVT share 9.7% at the top and 11.0% for
both, bump map, utilization 45.4%, UPF, flat timing with +10 ps of setup at
SS and +9 ps of hold at FF, and idle power). The figures in
``runs/signoff.csv`` are run 25's.

Left alone
----------

* The static IR miss on VSS is unchanged (``ifu:ir`` in the pending list).
* The ECO runs the detailed router's first pass over the whole die again,
  which is most of its 25 minutes for four buffers.
* Nets into the partition with one load and the scan outputs stay near the
  limit (up to 94% at SS); the ECO does not split a net with 32 loads or
  fewer, and does not touch ports.
