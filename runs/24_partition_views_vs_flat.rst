Partition views against flat timing at the boundary
===================================================

The top times ``ifu_predictor`` through the Liberty views that
``flow/scripts/write_views.tcl`` writes, one corner a session. On the ECO
trial of run 16, flat timing of both levels read -12.0 ps at SS from
``ic_req_ready`` to the read address of the gshare table, where the top with
the view read +27.1 ps at the partition's pin. We traced the 39 ps to the
view writer and fixed it there. All figures below are from run 17's final
netlists and ``6_final.spef`` of both levels, in ``func_pred_on``, with the
partition of run 14.

Cause
-----

On run 17 the same path runs through ``lookup_block[7]`` into
``g_gshare[0].u_sram.u_macro/raddr_in[1]``. The old view reads +41.2 ps at
the pin and flat timing +7.0 ps at the address pin. The report lines below
come from the first diagnosis on sign-off's own SS extraction, where flat
timing reads +6.9 ps. With the top and the view, the pin's check is one
number from the view:

.. code-block:: text

   pin("lookup_block[7]")  timing_type : setup_rising;  fall_constraint(scalar)  values("167.22...")

   -167.2 1132.4   library setup time

Flat, the same arc is the data path behind the pin, less the capture clock
behind the clock pin, plus the macro's setup:

.. code-block:: text

   55.6    7.1 1089.4 v u_predictor/hold1797/A (BUFx2_ASAP7_75t_R)
    1.4   16.1   46.3 1135.8 v u_predictor/hold1797/Y (BUFx2_ASAP7_75t_R)
   ...          1349.7 ^ u_predictor/g_gshare[0].u_sram.u_macro/raddr_in[1]
   ...          1446.6 ^ u_predictor/g_gshare[0].u_sram.u_macro/rclk
   -55.0 1356.6   library setup time

That is 260.3 - 112.0 + 55.0 = 203.3 ps, or 36 ps more than the view. The
partition's own session explains all of it:

* ``write_timing_model`` leaves out ``set_timing_derate``. The arc is exactly
  240.7/1.05 - 106.4/0.95 + 55.0/1.10 = 167.2 ps, and a view written after
  ``unset_timing_derate`` is the same file byte for byte. The top derates the
  view's delay arcs with its own 5%, but never its checks, so the
  partition's OCV and the register files' 10% were lost on every path into
  the partition (22.1 ps here).
* The views are written without an input driver, and the check arcs are
  single numbers, so the first cell behind each pin was timed at a 0 ps edge.
  The top drives ``lookup_block[7]`` with 55.6 ps, and ``hold1797`` then takes
  46.3 ps instead of 27.2 ps (19.6 ps).
* The clock pin had an ideal edge too, which made the internal capture clock
  5.6 ps shorter than flat and works the other way. Flat timing also measures
  its port budgets from another reference register, which costs the flat
  path 1.8 ps.

22.1 + 19.6 - 5.6 - 1.8 = 34.3 ps, the gap on run 17.

Fix
---

``write_views.tcl`` keeps ``write_timing_model`` for the view's pins,
capacitances and clock-tree arcs, but measures every other arc again in the
same session, with the SDC's derates in place:

* Each setup and hold arc of an input is a table over the transition at the
  pin (5 to 320 ps) and at the clock pin (5 to 80 ps), set with
  ``set_input_transition``. Its value is the worst data path less the capture
  clock plus the register's own check, over every endpoint the pin reaches.
* Each clock-to-output arc is a table over the clock transition and the load,
  taken at the pin's driver as ``write_timing_model`` does. It is the late
  arrival divided by 1.05, because the top derates the arc again.

The clock transition only moves the capture clock, so a check table is
measured along one row and one column and filled in from them. On the
partition this is within 0.3 ps of measuring all 24 points.

OpenSTA keeps the reduced port nets from the first load it times, so
``set_load`` alone left every load under 10 fF at the 10 fF figures. The
script reads the SPEF again for each load. The partition's three views now
take 3.6 min at four threads, against 36 s before.

Results
-------

``scripts/boundary_compare.sh`` times each partition pin's worst path at SS
and FF, once with the top and the view and once flat, and takes the view's
slack less the flat slack, so a positive difference means the view is
optimistic.

.. list-table:: View minus flat, per pin (ps): min, median, max
   :header-rows: 1

   * - Paths
     - Corner
     - Old views
     - New views
   * - Into the partition, setup (141 pins)
     - SS
     - 16.6, 38.5, 68.5
     - -0.9, 1.0, 1.1
   * - Into the partition, setup
     - FF
     - 8.1, 20.8, 32.6
     - -5.6, 0.6, 0.6
   * - Into the partition, hold
     - SS
     - -26.9, 2.7, 23.4
     - -2.7, 0.6, 4.9
   * - Into the partition, hold
     - FF
     - -11.0, 6.3, 15.4
     - -1.7, 0.3, 2.1
   * - Out of the partition, setup (81 pins)
     - SS
     - 6.5, 7.9, 43.2
     - -14.5, -0.7, 17.4
   * - Out of the partition, setup
     - FF
     - 3.7, 14.6, 32.1
     - -6.2, 0.2, 36.2
   * - Out of the partition, hold
     - SS
     - 3.9, 155.9, 208.5
     - 0.5, 173.9, 225.1
   * - Out of the partition, hold
     - FF
     - -2.8, 188.1, 222.5
     - -16.8, 202.1, 235.6

The path of the ECO trial now reads +6.2 ps with the view and +7.0 ps flat.

Hold into the partition is now within 5 ps. Three effects remain on the
outputs:

* Hold is read from the slowest path behind each output, because a view has
  one arc a pin. ``pred_taken`` reads 225 ps better than flat at SS. We tried
  a second arc from the fastest path, and OpenSTA at the top did not use it,
  so hold out of the partition still rests on flat timing.
* An output whose net runs far inside the partition reads optimistic,
  because the arc ends at the driver. The largest are ``scan_out[1]``
  (+17.4 ps at SS, +36.2 ps at FF) and ``scan_out[0]``. No functional output
  is above +3 ps at SS or +13 ps at FF, and the one at FF
  (``pred_counter[0]``) has 690 ps of slack.
* The redirect loop leaves the partition and comes back in. Flat timing
  removes the pessimism of the partition's own clock tree, which both ends
  share and which the view hides, so these paths read up to 14.5 ps worse
  with the view. An arc measured at the pin itself instead of the driver
  made this worse (-49 ps on ``scan_out[1]``) and was not kept.

Top view
--------

``write_timing_model`` of ``ifu`` itself at SS and FF, written as the
hand-off does but from ``constraints/ifu.sdc`` with its driving cell left out
under ``IFU_VIEWS``, was compared with flat timing of both levels at the
top's ports. Each port's worst path is taken as if the port were at time 0,
so that the budgets' reference registers, which differ between the two,
cancel.

.. list-table:: ``ifu`` view minus flat, per port (ps): min, median, max
   :header-rows: 1

   * - Ports
     - SS, ``write_timing_model``
     - FF, ``write_timing_model``
   * - Inputs, setup (513)
     - -1.1, 31.3, 46.2
     - 1.8, 20.5, 24.8
   * - Inputs, hold (511)
     - 9.5, 33.0, 41.5
     - 5.7, 20.6, 26.2
   * - Outputs, setup (600)
     - 12.5, 14.0, 31.4
     - 3.6, 5.4, 29.8
   * - Outputs, hold (600)
     - -6.1, 9.9, 114.5
     - -12.9, 6.5, 79.2

The largest difference of ``write_timing_model``'s view is +46.2 ps at SS on
the setup of ``ic_rsp_data[162]``, and the largest on an output is +31.4 ps
on ``scan_out[2]``. The same two omissions cause them as in the partition,
so the hand-off view of the top is optimistic in the same way.

The new writer did not at first finish a view of the top. After 20 min of
measuring at SS it stopped with ``write_views: no hold_rising measured for
scan_en against ring_clk, rise``. ``write_timing_model`` writes a hold arc
there, although the SDC leaves hold between the two clocks unchecked. The
writer now leaves such a check out and lists it in its log, and the hand-off
runs the top's three corners side by side.

Setup margin of the ECO
-----------------------

The setup ECO gives paths into the partition 45 ps instead of 10 ps
(``IFU_ECO_BOUNDARY_MARGIN``), because the old view read them up to 39 ps
better than flat timing. With the old views even 45 ps does not cover every
pin: ``restore_history[9]`` reads 68.5 ps better at SS. Among the pins under
100 ps of flat slack the largest gap is 34.3 ps (``lookup_block[9]``).

With the new views the worst path into any partition pin reads at most
1.1 ps better than flat at SS and 0.6 ps at FF, well inside the ordinary
10 ps. With the partition's views rebuilt by this writer (run 23), the wider margin
is no longer called for, and ``IFU_ECO_BOUNDARY_MARGIN`` is set to
``IFU_ECO_SETUP_MARGIN`` (10 ps). With the old views 70 ps would have been
needed to cover every pin.

What was not checked
--------------------

* Only ``func_pred_on`` was compared. ``func_pred_off`` and ``scan_shift``
  were not, and the typical views were written but not compared.
* Both sessions read the flow's ``6_final.spef``, the parasitics the views
  are written from. Sign-off's own SPEF was used only for the first
  diagnosis, where the gap was the same (+41.2 ps with the view, +6.9 ps
  flat).
* Nothing was rebuilt or signed off with the new views, and the setup ECO
  was not run again. The top's slack into the partition will drop by 17 to
  69 ps at SS (median 38 ps) when it reads them.
* The new writer was not run before the tree (``VIEW_STAGE=4_cts``), where it
  estimates parasitics instead of reading a SPEF.
* The top's own view was not written with the new writer, as above. Its
  measurement takes about 20 min a corner at four threads, against about
  1 min for ``write_timing_model`` alone, so ``make handoff`` would spend
  about an hour on the top's three corners.
* The top's views here were written from ``constraints/ifu.sdc`` with its
  driving cell left out under ``IFU_VIEWS``, as the committed SDC now does.

Run 23's views
--------------

The same comparison on run 23's routed levels, with the partition's views of
run 23 and the hand-off's Liberty of the top (written by this script, three
corners side by side), gave (view minus flat, ps, min, median, max):

.. code-block:: text

   partition  SS input  setup  141  -0.9   1.0    1.1  restore_history[5]
   partition  SS output setup   81 -14.5  -0.7   24.8  scan_out[1]
   partition  SS output hold    81  -7.8 173.8  229.5  pred_taken
   ifu        SS input  setup  513   0.4   5.1    5.3  iss_stall
   ifu        SS input  hold   511  -0.3   0.7    5.1  scan_in[6]
   ifu        SS output setup  600  -4.5   0.2   47.7  scan_out[1]
   ifu        SS output hold   600 -26.8  22.0  231.1  ic_rsp_ready
   ifu        FF output setup  600  -0.9   0.7   63.3  scan_out[1]
   ifu        FF output hold   600 -41.4  10.2  154.6  ic_rsp_ready

The top's own view now agrees with flat timing within 5.3 ps on every input,
against 46.2 ps for ``write_timing_model``'s view, and within 1 ps at the
median of its outputs' setup. Two weaknesses remain and go to the
integration notes. The scan outputs read up to 63 ps optimistic at setup,
because the arc ends at the driver and their nets run far inside. Hold at
the outputs reads up to 231 ps optimistic, because each output has one arc,
taken from its slowest path, so the core owner must time hold on the
block's outputs with the netlist and SPEF, not with the Liberty view.
(``scripts/boundary_compare.sh`` with the top's views as a sixth argument,
func_pred_on only.)
