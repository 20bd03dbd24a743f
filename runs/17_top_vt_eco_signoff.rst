Setup ECO by threshold-voltage swaps, whole sign-off
====================================================

This run starts from run 16's routed and filled top (``6_1_fill.odb``) and
runs the final stage again with the new setup ECO, at eight threads. The
partition is run 14's, unchanged.

The ECO (``flow/scripts/eco_vt.tcl``) times the filled database at SS and FF
on its own extraction. For each endpoint under 10 ps at SS, and each path
into the partition under 45 ps, it takes the worst path and gives every RVT
or LVT cell on it its SLVT twin, leaving out clock-tree cells and any cell
whose output already has less than 15 ps of hold at FF. A swap that leaves
the cell's output under 5 ps of hold is undone. In the kit's LEFs a twin
differs from its cell only in the threshold-voltage layer, so nothing moves
and no wire changes. Six rounds swapped 201 cells:

.. code-block:: text

   ECO before: setup -26.9 ps, hold 3.7 ps, 15 setup endpoints under 0, into the partition 27.1 ps
   ECO round 1: ... 121 swapped
   ECO after round 4: setup 1.4 ps, hold 3.7 ps, 0 setup endpoints under 0, into the partition 44.7 ps
   ECO after round 6: setup 4.8 ps, hold 3.7 ps, 0 setup endpoints under 0, into the partition 44.7 ps
   ECO: 201 cells swapped to SLVT, 0 undone for hold, 4 left for hold

Two trials came first, and both decided something:

* The first trial ran the ECO inside the final stage's own session, with
  a 10 ps margin everywhere. Sign-off's lvs failed on it (``gds/wires: 4
  wires, vias or pins of the database are missing from the GDS: on M2 at
  118.554 52.263 um`` and three more). Extraction in that session had
  rewritten the routed wires in another order before the DEF was written,
  and four M2 stubs of 3 nm then came out of the GDS merge missing. The ECO
  now runs in an OpenROAD process of its own and lists its swaps; the final
  stage applies them with ``swapMaster`` before anything is extracted, and
  its DEF is the same size as run 16's.
* Flat timing of that trial's netlists read -12.0 ps at SS from
  ``ic_req_ready`` to the read address of the partition's gshare table,
  where the top, timed with the partition's view, read +27.1 ps at the
  partition's pin. Paths into the partition therefore take a 45 ps margin.

Results
-------

The recorded whole run (``signoff run signoff/ifu.toml --record``, after
the ``ifu:slack`` and ``flat_timing`` rows left the pending list) ends:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 462 s
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 665 s
   OPEN  ir           1 of 3 items passed, 676 s
           fail drop/VDD: 1.9114 % (at most 1.8), 13.4 mV at hold11191 (118.611, 116.37)
           fail drop/VSS: 3.4669 % (at most 1.8), 24.3 mV at u_predictor (31.344, 85.16)
   SIGNOFF OPEN ifu (not signed off): 28 passed; open: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - This run
   * - Setup at SS (sign-off)
     - -26.9 ps, 15 endpoints
     - +4.8 ps, ``u_queue.head_go[38]`` to ``u_boundary.short_leaves_q``
   * - Hold at FF (sign-off)
     - +3.7 ps
     - +3.7 ps
   * - Flat timing, setup at SS and hold at FF
     - -30 ps, +4 ps
     - +5 ps, +4 ps
   * - SLVT share, top and both levels
     - 9.2%, 10.5%
     - 9.6%, 11.0%
   * - Idle power against full load
     - 14.1%
     - 14.2%
   * - Power, sign-off
     - 82.28 mW
     - 82.30 mW
   * - Static IR, VDD and VSS
     - 1.91%, 3.47%
     - 1.91%, 3.47%

The project's own checks ran on this run's final netlists, databases and
SPEF with run 14's partition: flat timing, four-state, isolation (10,000
cycles, 8,742 bundles), scan shift (every chain), SLVT share, idle power,
the bump map, utilization (45.4% at placement) and the UPF check all pass.

What stays open
---------------

Static IR, unchanged by the swaps: VSS misses at the partition by 1.67
points and VDD beside the loop-buffer macros by 0.11 points. The cause is in
run 16's record.

The ECO times with the flow's extraction, which read the same setup
(-26.9 ps) and hold (+3.7 ps) as sign-off's before the ECO and the same
setup (+4.8 ps) after it. Its hold guard looks only at the swapped cells'
outputs; sign-off's hold after the ECO is the same +3.7 ps as before it.
Flat timing's setup is +5 ps, so the 45 ps margin for paths into the
partition rests on one measured gap (39 ps) and may need to grow if the
partition changes.
