Static IR of run 17 traced through sign-off's own network
==========================================================

Run 17's sign-off left the top open on static IR alone:

.. code-block:: text

   OPEN  ir           1 of 3 items passed, 676 s
           fail drop/VDD: 1.9114 % (at most 1.8), 13.4 mV at hold11191 (118.611, 116.37)
           fail drop/VSS: 3.4669 % (at most 1.8), 24.3 mV at u_predictor (31.344, 85.16)

This record finds where those millivolts are dropped. No flow was run again.
``scripts/ir_trace.py`` asks OpenROAD to write the resistor network that
sign-off solved (``write_pg_spice`` on ``final.odb``, with the layer
resistances, instance powers and source boxes of sign-off's own
``VDD.tcl`` and ``VSS.tcl``). It then adds each instance's current at its
terminal node (power over 0.7 V) and solves the network with the sources at
the rail. From the solution it walks the path of largest current from the
worst node to a source and splits the worst node's drop over every resistor
by reciprocity. That split is exact and needs no choice of path, because
it sums to the node's drop. The partition's current is traced to the bump
sites in proportion to the solved currents. The run
(``python3 scripts/ir_trace.py --out DIR``) takes about ten minutes a rail
at one thread, most of it in the solver, and writes ``DIR/ir_trace.txt``.
It needs run 17's bump map, and it stops if a source of sign-off's lies
under no site of its rail.

The rebuilt network reproduces sign-off's files:

.. list-table::
   :header-rows: 1

   * - Check against run 17's files
     - VDD
     - VSS
   * - Resistors of ``NET.current.csv`` found in the network
     - 470,529 of 470,529
     - 488,917 of 488,917
   * - Current error, median and 99th percentile (resistors over 1 uA)
     - 0.011%, 0.044%
     - 0.012%, 0.078%
   * - Largest difference at an instance of ``NET.voltage.csv``
     - 1.1 uV
     - 9.7 uV
   * - Worst instance, ours and sign-off's
     - 13.380 mV, 13.380 mV
     - 24.258 mV, 24.268 mV

VDD in the loop-buffer channel
------------------------------

hold11191 and clkbuf_regfile_1 sit in the upper rows of the 7.02 um channel
between ``g_macro[0]`` (x 105.124 to 113.484, MY) and ``g_macro[1]``
(x 120.504 to 128.864, R0), whose pins both face the channel. Inside the
two 1.08 um halos the channel is 4.86 um wide (x 114.564 to 119.424). The
core M5 pitch of 5.4 um leaves it one VDD strap, at x 114.78 on its west
side, and puts the next one (x 120.18) inside the halo of ``g_macro[1]``,
where it is cut. The channel's M1 and M2 rails run only between the halos
(x 114.604 to 119.378), so no current reaches them along the rows. The
only M6 in the upper part of the channel is a 2 um stub at y 114.993 from
that strap to the one M7 strap (x 116.224 to 116.768), and that M7 ends at
the M8 strap, at y 115.86, so the rows above it have neither M6 nor M7. So the cells at x 118 to 119 reach the grid over 3.9 um
of 18 nm M1 and M2 rails and one stack of 3, 2 and 2 cuts. The grid around
the cell, from the trace:

.. code-block:: text

   M5 x 114.720-114.840, y 1.327-118.553
   M6 x 114.720-116.768, y 114.849-115.137
   M7 x 116.224-116.768, y 87.849-115.860
   M8 x 66.904-154.764, y 113.860-115.860
   M9 x 120.904-122.904, y 1.071-118.809
   V2 VIA23_1_3_36_36, 3 cuts: 16 at x 114.780
   V3 VIA34_1_2_58_52, 2 cuts: 16 at x 114.780

C3's own M9 straps are not the problem. The cell is 2.3 um from the edge
of the strap at x 121.904, which is held at the supply there. The rest of
the drop is on M8, whose VDD straps carry about 4.2 mA each westward from
C3 to the other macros, because C3 is the only VDD site in the north.

.. list-table:: hold11191, 13.38 mV, split by reciprocity
   :header-rows: 1

   * - Resistors
     - mV
     - Share
   * - M2 rail y 116.37 in the channel
     - 3.86
     - 29%
   * - M1 rail y 116.37 in the channel
     - 2.53
     - 19%
   * - V2, V3 and V4 at x 114.78
     - 1.96
     - 15%
   * - M8 VDD straps at y 114.86, 109.46 and 104.06, west of C3
     - 1.94
     - 14%
   * - Other M8
     - 0.52
     - 4%
   * - M5 strap x 114.78
     - 0.83
     - 6%
   * - M9, V8
     - 0.60, 0.33
     - 7%
   * - M6, M7 and the rest
     - 0.81
     - 6%

The path of largest current tells the same story: 6.36 mV along 3.86 um of
M1, 2.03 mV down the stack, 1.18 mV on M5 and M6, and 3.28 mV on the M8
strap at y 114.86 between x 116.4 and 120.9, where it carries 4.17 mA. The
ten largest contributors, as the trace lists them:

.. code-block:: text

   3.855 mV  M2 strap y 116.370, 0.018 wide, x 114.59-119.39
   2.530 mV  M1 strap y 116.370, 0.018 wide, x 114.59-119.39
   0.826 mV  M5 strap x 114.780, 0.120 wide, y 1.33-118.55
   0.822 mV  V3 VIA34_1_2_58_52 (2 cuts) at (114.73, 116.35)
   0.774 mV  M8 strap y 114.860, 2.000 wide, x 66.90-154.76  (part used x 117.13-119.15, up to 4.17 mA)
   0.615 mV  M8 strap y 109.460, 2.000 wide, x 66.90-154.76  (part used x 117.13-119.15, up to 4.21 mA)
   0.564 mV  V4 VIA45_1_2_58_58 (2 cuts) at (114.72, 116.35)
   0.548 mV  V2 VIA23_1_3_36_36 (3 cuts) at (114.73, 116.36)
   0.548 mV  M8 strap y 104.060, 2.000 wide, x 66.90-154.76  (part used x 113.75-119.15, up to 4.65 mA)
   0.329 mV  M6 strap y 114.993, 0.288 wide, x 114.72-116.77

VSS at the partition
--------------------

The partition's 47.01 mA enters the top at one terminal node, which
sign-off ties with 1 mOhm to a node on each of its seven M8 VSS pins on its
centre line (x 31.344). The pins are 1.6 um wide at a 10.8 um pitch and
run the partition's whole width. The south pin takes the most, because it
is nearest to A1 and B2:

.. list-table:: Current leaving each pin node and where it goes (mA)
   :header-rows: 1

   * - Pin (y, um)
     - Total
     - East
     - West
     - A1
     - B2
     - C2
   * - 52.76
     - 17.75
     - 11.71
     - 6.03
     - 12.96
     - 4.60
     - 0.00
   * - 63.56
     - 7.80
     - 4.91
     - 2.89
     - 3.93
     - 3.82
     - 0.00
   * - 74.36
     - 5.47
     - 3.82
     - 1.65
     - 1.76
     - 3.69
     - 0.01
   * - 85.16
     - 4.51
     - 3.43
     - 1.08
     - 1.08
     - 1.92
     - 1.50
   * - 95.96
     - 4.06
     - 3.31
     - 0.74
     - 0.74
     - 0.10
     - 3.21
   * - 106.76
     - 3.79
     - 3.22
     - 0.57
     - 0.57
     - 0.00
     - 3.22
   * - 117.56
     - 3.65
     - 3.16
     - 0.49
     - 0.49
     - 0.00
     - 3.16
   * - Total
     - 47.01
     - 33.56
     - 13.44
     - 21.53 (45.8%)
     - 14.14 (30.1%)
     - 11.09 (23.6%)

A3 and B3 take 0.25 mA between them. The current to A1 goes south on the
partition's M9 VSS straps (x 27.404 and 32.804), which the joins carry
down to A1's own straps. The current to B2 and C2 goes east on the pins
themselves and then on the top's M8 straps that they are joined to. Along
the way to each site the 24.26 mV falls as follows (mean over the traced
current, in mV, with the mean distance on the layer):

.. list-table::
   :header-rows: 1

   * - Site
     - M9
     - M8
     - V8
     - M7 and below
   * - A1
     - 15.1 (50 um)
     - 6.0 (25 um)
     - 1.6
     - 1.5
   * - B2
     - 3.6 (26 um)
     - 18.4 (44 um)
     - 1.9
     - 0.4
   * - C2
     - 1.0 (15 um)
     - 21.3 (43 um)
     - 1.8
     - 0.1

The pin's drop is the partition's own: with its current alone the pins sit
at 23.67 mV, so the rest of the top adds 0.59 mV. That is 0.504 ohm from
the pins to the VSS sites, which must come down to 0.256 ohm for 12.6 mV.
By reciprocity the 24.26 mV splits into M8 13.3, M9 8.1, V8 1.7 and M7
0.7 mV, and by region into 14.1 mV inside the partition's outline (9.9 on
its M8 pins, 3.2 on the M9 over it) and 10.2 mV outside (7.3 south of it,
2.9 east of it). More than half of the drop is therefore on metal that the
top's core grid does not reach. The ten largest contributors:

.. code-block:: text

   9.863 mV  M8 pin of u_predictor  (part used x 19.25-57.06, y 52.85-118.19, up to 11.71 mA)
   0.906 mV  M9 strap x 32.804, 2.000 wide, y 1.07-48.68
   0.847 mV  M9 strap x 27.404, 2.000 wide, y 1.07-48.68
   0.811 mV  M9 strap x 32.804, 2.000 wide, y 48.68-51.96  (up to 7.10 mA)
   0.745 mV  M9 strap x 22.004, 2.000 wide, y 1.07-48.68
   0.587 mV  M8 strap y 47.360, 2.000 wide, x 1.47-152.60
   0.455 mV  M9 strap x 38.204, 2.000 wide, y 1.07-48.68
   0.445 mV  M9 strap x 16.604, 2.000 wide, y 1.07-48.68
   0.390 mV  M9 strap x 27.404, 2.000 wide, y 48.68-51.96  (up to 4.93 mA)
   0.344 mV  M9 strap x 11.204, 2.000 wide, y 1.07-48.68

The two 3.3 um joins at x 27.404 and 32.804, which carry the partition's
M9 straps down to the top's, take 1.2 mV between them at up to 7.1 mA.

VSS in the loop-buffer channels
-------------------------------

The partition hides a second VSS miss. Sign-off's ``VSS.voltage.csv`` has
2,108 instances over 12.6 mV, and 2,092 of them are in the loop buffer
(x above 110 um):

.. code-block:: text

   u_predictor,VSS,M1,31.3440,85.1600,0.024268
   hold9853,VSS,M1,144.5310,116.6400,0.022177
   clkbuf_regfile_3,VSS,M1,144.3960,116.6400,0.022177

clkbuf_regfile_3 sits in the east channel (between ``g_macro[2]`` and
``g_macro[3]``), which has the same single M5 pair as the west one. Its
22.18 mV splits into 7.6 mV inside the channel (M1 and M2 rails 3.5, the
stack 1.9, M5 0.8), 6.4 mV elsewhere in the macro band (3.4 of it on M8)
and 8.2 mV south of it (5.6 on M9). The five macros alone draw 48 mA of
VSS current along the north edge, and the nearest VSS sites to this cell
are B3, 49 um south, and C2, 58 um west.

The early analysis against sign-off
-----------------------------------

The early analysis (``make ir``) read 9.5 mV at the partition's pins where
sign-off reads 24.3 mV, and 25 mV at the clock-gate bank where sign-off
reads 4.2 mV. It places the partition's current the same way, since both
run the same OpenROAD analysis on the same abstract (its
``VSS.voltage.csv`` also reports ``u_predictor`` at 31.344, 85.16), but it
takes 14.15 mW for it (``Peak load: cells 2.15 mW, macros 12.00 mW``,
with the register files at the plan's 3.0 mW each), where sign-off's
``VSS.tcl`` takes 32.90 mW, with 7.7 mW for each 128x64. Scaled to
14.15 mW, sign-off's network gives 10.2 mV at the pins from the
partition's own current. The early run's M8 and M9 are also about 15% less
resistive (0.336 and 0.356 against 0.401 ohm per square), which is in line
with the early 9.5 mV. The clock-gate bank is a matter of the database.
On run 16's placement the 15 ICGx2 gates at the south edge drive their
gated nets directly (121 to 748 clock pins each, 4,822 in all), while in
``final.odb`` each drives one tree buffer and sign-off charges it 1.4 to
4.9 uW. At the bank sign-off reads 4.22 mV, of which 1.34 mV is the
partition's current. The two analyses therefore share the
grid and differ in the load. The early one undercounts the register files
by 2.6 times (partition) and 3.4 times (loop buffer), and on a placed
database it overcounts the clock gates.

Fixes the trace supports
------------------------

We tried each fix on an edited copy of sign-off's network and solved it
again with the same loads and sources. These are estimates. pdngen may
place the straps and vias differently.

.. list-table:: Worst drop in mV, estimated on sign-off's network of run 17
   :header-rows: 1

   * - Network
     - VDD, worst
     - VSS at ``u_predictor``
     - VSS in the loop buffer, worst
   * - As signed off
     - 13.38 (hold11191)
     - 24.26
     - 22.18 (clkbuf_regfile_3)
   * - M5 pair near the east side of each channel
     - 12.27 (``g_macro[4]``), hold11191 6.31
     - 24.26
     - 17.77 (clkbuf_regfile_2)
   * - Partition's M8 pins at half resistance
     - not run
     - 18.41
     - 22.19
   * - M8, M9 and V8 inside the outline at half resistance
     - not run
     - 16.88
     - 22.18
   * - M7 to M9 outside the outline at a thousandth
     - not run
     - 12.58
     - 8.43
   * - All of M7 to M9 at half resistance
     - not run
     - 12.21
     - 14.92
   * - The channel pairs and all of M7 to M9 at half resistance
     - not run
     - 12.21
     - 10.54 (clkbuf_regfile_2)

For VDD the channel straps close the miss. In ``flow/ifu/pdn.tcl`` terms,
each loop-buffer channel needs its own M5 pair near its east side, for
example a one-strap ``add_pdn_stripe -grid core -layer M5 -width 0.12
-spacing 0.072 -pitch 5.4 -number_of_straps 1`` at x 118.912 and 144.812
(the channel's east halo edge less 0.512 um), with the core M6 straps
carried across the channel to it. We modelled the straps over the macro
rows only, with a 3, 2 and 2 cut stack to every rail and a 2 cut V5 to
each M6 line. The new worst is then the tag macro itself at 12.27 mV
(1.75%), 0.33 mV under the limit. It was already 12.28 mV in run 17, and
it is fed over M8 from C3 alone, so VDD has little margin left after the
fix.

The partition's VSS miss cannot be closed on the top's grid outside its
outline. Even with the top's M7 to M9 there made ideal the pins stay at
12.58 mV, 0.02 mV under the limit, so no change that can be built there
closes it. Doubling all of M7 to M9 on both sides of the outline reaches
12.21 mV, while the loop buffer stays at 14.9 mV. The same channel pair
takes 4.4 mV off the loop buffer, which leaves it at 17.8 mV. What remains at the
partition is on its own M8 pins (9.9 mV), where a 5.4 um pin pitch in
``flow/ifu_predictor/pdn.tcl`` would roughly halve the pin resistance and
is worth about 5.9 mV (the partition would then be built and signed off
again), and on the M9 over it, where the top's ``partition`` grid could
give VSS more of the straps that VDD_PRED (0.17%) holds now. Both misses
are current drawn 40 um or more from the nearest VSS site. Of the changes
we modelled, only the channel pairs together with every M7 to M9 strap at
half its resistance close both (12.21 and 10.54 mV). M8 and M9 are already
2 um wide every 2.7 um, the rails in turn, so VSS could only get that by
taking straps from VDD, which has 0.33 mV left. We therefore expect the
bump map or the register files' power to have to change as well.

What was not settled
--------------------

* ``write_pg_spice`` stops with ``map::at`` when it reaches the sinks. The
  resistors are complete, and the sinks were rebuilt from the powers in
  ``NET.tcl`` and the terminal nodes named in ``NET.voltage.csv``. The
  match above shows that they are sign-off's.
* The fixes were modelled on the network, not built. Straps, vias and cut
  counts are those of the existing grid. No routed database with them
  exists, and their cost in M5 and M6 tracks in the channels, where repair
  puts the macros' pin buffers, is unknown.
* The path of largest current is a heuristic. The reciprocity split is
  exact, so the tables use it.
* The early analysis's per-instance powers are not in its files, so the
  gates' early current was not measured. The fanout above is from the
  databases.
* The partition's current is taken, as sign-off takes it, at the centre of
  its pins. How much of the 9.9 mV on its pins is due to that model was
  not measured.
