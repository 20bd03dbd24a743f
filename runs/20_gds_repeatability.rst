GDS of the clean-checkout build against runs 14 and 17
======================================================

Run 19 built both levels from a clean checkout of commit 1441e35, and its
GDS files came out with other MD5 sums than those of run 14 (partition) and
run 17 (top), at the same sizes to the byte. We compared the files with
``scripts/gds_xor.py``, which walks the GDS records, compares the structure
names and every structure's instances and texts, and then XORs the two
layouts layer by layer in KLayout's deep mode. The files hold the same
design. The sums differ only because the GDS writer stamps the time of
writing into the library header and into every structure.

.. list-table::
   :header-rows: 1

   * - Level
     - File
     - Written
     - Size (bytes)
     - MD5
   * - ``ifu_predictor``
     - run 14
     - 2026-12-24 20:42:26
     - 9,682,134
     - ``b1bb7ad77380afe70e147d2b0dcf5ada``
   * - ``ifu_predictor``
     - run 19
     - 2026-12-24 23:20:15
     - 9,682,134
     - ``8eaabeacd1370c64bec51d8463f18345``
   * - ``ifu``
     - run 17
     - 2026-12-24 22:51:56
     - 76,578,876
     - ``0f91d2c905d7982bd87c09874b7e0652``
   * - ``ifu``
     - run 19
     - 2026-12-25 00:44:32
     - 76,578,876
     - ``4613f74f2a2bc958ac65859e885c8e9a``

Note that the partition's GDS in the build folder was written at 20:42,
about four hours after run 14's final stage, because the partition's final
stage merges the GDS again whenever it is called. Its database is run 14's.

Commands
--------

Each comparison ran at four threads, with ``CLONE`` standing for the
checkout that run 19 was built in:

.. code-block:: text

   $PYTHON_EXE scripts/gds_xor.py --threads 4 \
       build/ifu_predictor/results/asap7/ifu_predictor/base/6_final.gds \
       $CLONE/build/ifu_predictor/results/asap7/ifu_predictor/base/6_final.gds
   $PYTHON_EXE scripts/gds_xor.py --threads 4 \
       build/ifu/results/asap7/ifu/base/6_final.gds \
       $CLONE/build/ifu/results/asap7/ifu/base/6_final.gds

The script exits with 0 for the same layout, 1 for a different one and 2
when it cannot compare.

Results
-------

The top's comparison ends:

.. code-block:: text

   records: 244 date records differ
   records: every other record is identical
   structures: 245 and 245, 0 only in a, 0 only in b
     referenced without a structure in a: fakeregfile_128x64 fakeregfile_64x64
   instances: 731936 in a, 0 structures with changed instances, 0 master swaps, 0 unpaired
   texts: 1225538 and 1225538, 0 differ
   xor: 0 differing polygons in all
   SAME layout

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, run 14 and run 19
     - Top, run 17 and run 19
   * - GDS records
     - 1,038,555 in each
     - 8,469,799 in each
   * - Records that differ
     - 161 (the library header and 160 structure headers), dates only
     - 244 (the library header and 243 structure headers), dates only
   * - Cells (structures and register files), names that differ
     - 161, none
     - 245, none
   * - Instances in all structures, changed
     - 89,724, none
     - 731,936, none
   * - Texts, changed
     - 87,918, none
     - 1,225,538, none
   * - Layers XORed, polygons that differ
     - 41, 0
     - 45, 0
   * - Time
     - 12 s
     - 121 s

The first two rows already settle it, since every record apart from the
dates is byte for byte the same. The structure, instance and XOR rows repeat
the result on the layout itself.

A check against a known difference
-----------------------------------

We ran the same script on run 16's top against run 17's, which differ by the
201 threshold-voltage swaps of the setup ECO. It finds them and fails:

.. code-block:: text

   structures: 244 and 245, 0 only in a, 1 only in b
     only in b: SDFHx1_ASAP7_75t_SL
   instances: 731936 in a, 1 structures with changed instances, 201 master swaps, 0 unpaired
        40  SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
        35  BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
   texts: 1225684 and 1225538, 740 differ
        97/0        20780       21131       201     31.9156  (29.916 6.210) to (113.400 93.420)
        98/0        79819       79575       125     23.4592  (29.916 6.210) to (113.400 93.420)
   xor: 326 differing polygons in all
   DIFFERENT layout

Only the SLVT layer (97/0, 201 polygons, one for each swapped cell) and the
LVT layer (98/0, 125 polygons, one for each of the 125 swapped LVT cells)
differ. This agrees with run 17's record, in which a twin differs from its
cell only in the threshold-voltage layer. Every other layer XORs clean, although
several of them count a few hundred shapes fewer in run 17. The kit's GDS
draws some cells with every shape twice (``SDFHx1_ASAP7_75t_L`` has 2
outlines and 18 texts, its SLVT twin 1 and 9), and the XOR merges the copies
while the shape and text counts do not. The script exited with 1 here and
with 2 on a GDS file cut short at 5 MB.

What was not compared
---------------------

The register files (``fakeregfile_64x64`` and ``fakeregfile_128x64``) are
referenced in both GDS files but have no structure, because the kit has no
layout for them, so nothing inside the nine macros was compared. Their
placements were, as instances of the top and the partition.

The checksums of two builds will never agree while the dates are written
into the GDS. KLayout can write the file without them, but the flow's merge
script writes it with KLayout's defaults and offers no setting for it, so
builds are compared with the script above.
