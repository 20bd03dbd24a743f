Early static IR with the bump sites as sources
==============================================

The early IR script (``make ir``) had not run before. Three faults stopped or
skewed it:

- OpenROAD's ``analyze_power_grid -vsrc`` reads four values a line (x, y,
  size in um, and the source's voltage) and stops with "Expected four values
  on line" on three, so each line now carries the rail's voltage.
- ``sta::cmd_corner`` is gone in this OpenROAD (scenes replace corners), so
  the power figure is read with ``sta::cmd_scene``.
- ``report_power`` already counts the register files by their own Liberty
  tables (18.9 mW for the partition's four at the stated activity), and the
  script added the plan's peak figures on top. Their Liberty share is now
  taken out of the cell figure before the peak figures are added.

The load is the peak case: every net toggles in one cycle of five (activity
0.2, the clock at its own rate), each 128x64 macro draws 3.0 mW and each
64x64 macro 2.0 mW, and the partition counts at the total of its own run.
The supply is 0.7 V, the typical corner that sign-off uses for power. The
partition is fed over the whole of its M8 pins, the top at its nine bump
sites (16 um sources on the M9 straps). Drops are the worst at any instance
pin, in % of 0.7 V. The budgets are 0.6% in the partition and 1.8% at the top.

Partition
---------

With the core grid alone, the four register files (12 of the partition's
14.9 mW) dropped 9.1 mV, 1.29%, across the north band. Trials on the
placed database with the grid rebuilt showed where the resistance is:

=======================================================  ==========  ==========
Register-file grid                                       VDD_PRED    VSS
=======================================================  ==========  ==========
Core grid only (as built)                                1.29%       1.29%
M5 straps every 1.08 um over each macro                  1.13%       1.06%
M5 every 1.08, M6 every 2.16 and M7 every 5.4 um          0.78%       0.76%
=======================================================  ==========  ==========

M6 at 1.08 um and M7 at 2.7 um gave the same 0.78%, so the last row went into
``flow/ifu_predictor/pdn.tcl``. What is left over 0.6% is six cells on the top
two rows of the two channels between the macro pairs (two clock buffers of
the register files and four end caps). Everything else stays within 0.39%.
Widening the macro grids' halo over the channels stopped pdngen (PDN-0179).

Top
---

On the top's first placed database (the previous record), the grid as
built dropped 8.5% on VDD under the loop-buffer macros in the north-east,
which have no VDD site within 45 um, and 5.1% on VSS at the partition. The
clock-gate bank by the clk pin also drops about 5% on both rails, but that is
an artifact of the placed database: before the tree each gate drives its
whole gated net. Trials on the same database, with the bank left out of the
figures:

==================================  ========================  ========  ========
Grid                                Bump sites changed        VDD       VSS
==================================  ========================  ========  ========
as built                            none                      8.48%     5.14%
as built                            C3 to VDD                 4.31%     9.60%
M8 and M9 at 2.0 um every 5.4 um     none                      5.17%     3.03%
the same, loop-buffer straps too    none                      3.02%     2.12%
the same, loop-buffer straps too    C3 to VDD                 1.29%     3.22%
the same, loop-buffer straps too    C3 to VDD, B3 to VSS      1.55%     2.30%
==================================  ========================  ========  ========

M8 and M9 carry no signals, so their straps now take the layers' 2 um
maximum width (4 um was refused, PDN-0107) at twice the density, and the
loop-buffer macros get the same M5 to M7 straps as the partition's register
files, in ``flow/ifu/pdn.tcl``. The extra straps over the loop buffer take
M5 and M7 tracks that the cache pins on the north edge use, which global
routing will have to show.

No assignment of the seven free sites meets 1.8% on both rails. The
north-east corner needs a VDD site, which the plan's table already has (C3,
north-east, VDD), while ``flow/ifu/bumps.csv`` has C3 on VSS and B3 on VDD.
The last row (C3 to VDD and B3 to VSS) is the best found: the loop buffer is then
fed from C3, and the sites beside the partition stay VSS. The rest of the
VSS drop sits where the partition's return current enters the top grid.
Closing it needs either a VSS site inside the partition, so a wider
partition, or joins from the partition's VSS straps to the top's M8 on its
east edge.

The figures on the second run's tree database are in the next record.
