Partition placement with the current RTL
========================================

The partition was rebuilt from synthesis through detailed placement with the
new ``lookup_start[3:0]`` input. Nothing in its flow changed for this run.

.. code-block:: text

   Chip area for module '\ifu_predictor': 1697.700940
   4864  1.7E+03 cells
   Design area 1821 um^2 47% utilization.
   detailed place report_wns   wns max -44.23
   detailed place report_tns   tns max -1735.16

Setup at placement is 33 ps better than on the older RTL, because the lookup
start now arrives as its own input rather than through the block address.
Placement timing has ideal clocks, so the figure only ranks the paths. The
database is the starting point for the clock tree runs in the next record.

========================  =============  =============
Figure                    Older RTL      This run
========================  =============  =============
WNS at placement          -77 ps         -44 ps
TNS at placement          (not kept)     -1.74 ns
Synthesis cells           (not kept)     4,864
Utilization               (not kept)     47%
========================  =============  =============
