Top routed to GDS and a whole sign-off run
==========================================

The top was rebuilt from synthesis with the current RTL and flow (ring
response register reset, scan swap and scan-out buffers, bump file with C3 on
VDD and B3 on VSS), against the partition's views written from its routed
database, one corner a session (``make views``, ``VIEW_STAGE = 6_final``).
``make final LEVEL=ifu`` took 85 minutes at 8 threads. The GDS merge first
stopped because the partition's GDS was not in the merge list, and
``ADDITIONAL_GDS`` now names it. ``signoff run signoff/ifu.toml`` then ran
every check, with the IR sources taken from the bump map (48 feed points on
the VDD straps under the two VDD pads, 152 on VSS and 44 on VDD_PRED,
``scripts/ir_sources.tcl``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07 (tree)
     - Run 13 (final)
   * - Setup WNS at SS
     - -10.7 ps
     - -32.7 ps (93 endpoints, TNS -1.08 ns)
   * - Hold at FF
     - +14.4 ps
     - +5.5 ps
   * - Standard cells, top
     - 47,670
     - 48,271 (without taps and fill)
   * - Hold buffers
     - 5,511
     - 3,312 (2,010 at the tree, 1,302 at global routing)
   * - Routing violations
     - not routed
     - 0
   * - Flat utilization
     - 51.8%
     - 52.0%
   * - SLVT share, top and flat
     - 7.3%
     - 7.4% and 9.3%
   * - Static IR, VDD and VSS
     - 1.96% and 3.13% (early)
     - 1.88% and 5.33%

Sign-off passes lock, size, design, equiv, rtl, gatesim, lvs, drc, routing,
grid, antenna, placement, macros, corners, parasitics, power, coverage, bench
and mutants. These were held open by rows of the pending list that the run
showed to be stale, and the rows are gone.

What fails
----------

Setup misses by 32.7 ps at SS on the bundle-end path from the queue to the
boundary registers:

.. code-block:: text

   u_queue.head_go[4]/CLK          366.6   register tree, after six delay buffers
   u_boundary.bundle_q[210]/CLK   1443.0   stall-gated branch (267 ps into the cycle)
   slack                           -32.7

The queue sits on the ungated register tree and the boundary registers behind
the stall gate. The tree stage balanced them on placement parasitics and read
+0.03 ps, and the routed clock wires put the register tree about 100 ps after
the gated branch at SS. The same skew gives the scan paths from the gated
branches into the register tree their hold misses at the tree stage (140
endpoints at FF, 94 of them on SI pins), which repair stopped on at -31 ps.

Three pins break the slew limit at FF by 0.6 ps (0.3206 ns against 0.32).

The VSS drop is 5.33% at the partition. Its return current enters the top's
VSS straps with no VSS bump inside the partition, and the nearest VSS pads are
40 to 50 um away. The plan's answer is a wider partition that holds a VSS
site. VDD misses by 0.08% at the register-file clock buffer in the north-east
channel.

The project's own checks on the final databases found that the scan swap had
left the clamp enables on the chains. Its name patterns did not allow for the
escaped brackets that the database keeps, so shifting clears PRED_ISO and
chains 6 and 7 lose about 510 bits each. The patterns are mended, and a
rebuild has not yet confirmed it. Chain 1 ends on a register without a reset,
so ``scan_out[1]`` is unknown for 11 cycles after reset (four-state) and in 45
of the isolation run's 10,000 cycles. No prediction or BIST status output was
unknown with the predictor forced unknown and the clamps on.

Flat timing and clock arrivals
------------------------------

``make check-flat-timing`` links both final netlists, reads each level's SPEF
(the partition's under ``u_predictor``) and times each mode at one corner a
session. It agrees with sign-off's top run on the worst path and finds hold
met across the boundary:

.. code-block:: text

   mode           corner  setup_ns   hold_ns  bnd_setup   bnd_hold
   func_pred_on   SS        -0.033     0.017     -0.028      0.086
   func_pred_on   FF         0.194     0.004      0.267      0.034
   func_pred_off  SS        -0.033     0.017     -0.011      0.135
   func_pred_off  FF         0.194     0.004      0.267      0.061
   scan_shift     SS         0.979     0.017      5.623      0.086
   scan_shift     FF         1.080     0.009      5.770      0.034

``make check-clock-skew`` gives the arrivals at SS (ps, min, mean, max):

.. code-block:: text

   flat  clk registers                 275.5  308.5  354.7   skew 79.1
   flat  clk register files            291.2  312.1  331.0
   flat  clk partition registers       300.9  306.5  311.9
   ifu   clk partition pin             171.6
   ifu_predictor alone, registers      149.7  155.3  160.6   skew 11.0
   ring_clk registers                   95.1   97.9   99.5   skew 4.4

The partition's registers land within 2 ps of the top's mean flat, so the
top's tree was balanced against the routed views as intended. The 79 ps
spread at the top is the gated against the ungated branches.

Hold ECO
--------

``make eco`` runs ``flow/scripts/eco_hold.tcl`` on the routed database: delay
cells at every hold endpoint under a margin, sized from the slack and kept
off paths with less than 20 ps of setup to spare, new cells legalized with
the rest locked, and the touched nets routed again. On a copy of the
partition, with a 20 ps margin so that it had work to do, it placed 353 delay
cells in two rounds, but detailed routing then reported open nets
("checkConnectivity break") on nets that were not touched, and the stage
stopped. The ECO is therefore not in the sign-off build, and the top's
remaining misses are not repaired.
