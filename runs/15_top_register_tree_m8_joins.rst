Register tree, M8 VSS joins and chain ends
==========================================

Run 13 left the top open on setup, slew, IR and, in the project's own checks,
on scan shift, four-state, isolation and idle power. This build of the top
took the fixes for all of them at once, on the partition of run 14. It was
built with ``make final LEVEL=ifu`` at eight threads. Its first try stopped
in global placement, because the east band of chain 4 held no register with
a reset to end on (``scan_stitch.tcl: chain 4 has no register with a reset
to end on``). A band without one now swaps a register with its nearest
neighbour band.

Changes
-------

The RTL gates the predictor's lookup while the PC waits at the request cap.
``lookup_en`` now asks for a lookup of a held PC only when the last one may
be out of date, after a fetch or redirect (the history moved), an update (the
tables changed) or a BIST. A first version left out the fetch and redirect
terms, and the bench failed on the predicted index (``index 18a6, expected
0759``), since the first lookup of a block sees the history from before the
previous block's shift.

Every scan chain now ends on a register with a synchronous reset, so that
``scan_out`` is known after reset. The clamp enables stay off the chains, now
that the swap's patterns match the database's escaped names.

The tree stage measures the ungated register tree against the gated branches
before repair. In run 13 that tree was 34 ps late at this stage and 48 ps
late once routed. Delay buffers are taken out of the chain that the tree
builder put ahead of it, with the 12 ps that routing added counted in. Here
the tree was 14.3 ps late and one of six buffers went.

The top's M8 straps are placed so that its VSS straps share a centre line with
the partition's M8 VSS pins, and each pin is joined east to its strap. Repair
aims 10% under the slew limit (``SLEW_MARGIN``). Chains are grouped by clock
gate within each band.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - This run
   * - Setup at SS (sign-off)
     - -32.7 ps, 93 endpoints, -1.08 ns
     - -25.8 ps, 25 endpoints, -0.324 ns
   * - Slew at SS and FF
     - 3 pins, 0.3206 ns at FF
     - 3 pins, 0.364 ns at SS
   * - Static IR, VDD and VSS
     - 1.88%, 5.33%
     - 1.91%, 3.47%
   * - Hold buffers, tree stage and global routing
     - 2,010 and 1,302
     - 5,316 and 561

The worst setup paths are now the late prediction into the PC
(``u_predictor/pred_target[4]`` to ``u_fetch.pc_buffer_q``) and the
bundle-end path from the queue to the boundary registers. The IR figure comes
from a run of the power and IR checks alone, because the whole run read the
partition's report while a second partition run was emptying its folder.
The tree stage's hold repair needed 5,316 buffers, of which 1,284 end at SI
pins, so run 16 puts each chain in the order of the tree's leaves.
