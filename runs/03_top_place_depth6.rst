Top placement with queue depth 6 and the gate bank
==================================================

The top was rebuilt from synthesis through detailed placement with
``QUEUE_DEPTH`` 6, ``ifu_next_pc`` kept as a module of its own, and the
fifteen ICGx2 clock gates fixed beside the clk pin before global placement
(``PRE_GLOBAL_PLACE_SKIP_IO_TCL``).

.. code-block:: text

   Clock gates: 15 fixed beside the clk pin
   35340  7.7E+03 cells
   Design area 10544 um^2 58% utilization.
   detailed place report_wns   wns max -47.81
   detailed place report_tns   tns max -1211.95
   PASS utilization: 45.2% of 18092 um2 (47 +- 3)
   PASS scan_chains: 5708 flops on 6 chains

Flat utilization rose by 1.1 points with the sixth queue entry and stays in
the range, so the outline is unchanged. The kept ``ifu_next_pc`` module does
not disturb the scan swap, the chain stitching or the floorplan checker, and
every check passes. The top was placed against the partition's views from its
first tree run, in which the register files were still clocked late.

=======================  ============  ============
Figure                   Older RTL     This run
=======================  ============  ============
WNS at placement         -140 ps       -48 ps
TNS at placement         -1.05 ns      -1.21 ns
Flat utilization         44.1%         45.2%
Synthesis cells          (not kept)    35,340
=======================  ============  ============

The tree stage of the top was not run. Once the partition's views are
rewritten, ORFS synthesizes the top again, since the views are among its
Liberty files, and that run did not fit the time available.
