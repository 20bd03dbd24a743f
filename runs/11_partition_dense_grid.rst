Denser core grid in the partition, tried and not kept
=====================================================

Run 09 left the partition's static drop at 0.74% (VDD_PRED) and 0.72% (VSS)
against 0.6%, worst at the register files' clock buffers in the channels
between the macro pairs. We rebuilt a copy of the partition from its
floorplan with the core grid's M5 and M6 straps at a 2.7 um pitch (was 5.4)
and M7 at 5.4 um (was 10.8), keeping the M8 pins as they are, and ran
sign-off's power, ir, slack, routing, grid and drc checks on it:

.. code-block:: text

   FAIL  slack   output_setup/func_pred_on/SS: -0.011128 ns, pred_ras_ptr[0] to pred_target[10]
                 setup/func_pred_on/SS: -0.004257 ns, fetch_accept to u_clock_gate.u_gate/ENA
   OPEN  ir      fail drop/VSS: 0.60857 % (at most 0.6), 4.26 mV at clkbuf_regfile_0
   PASS  routing, grid, drc, power

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (kept)
     - Dense core grid
   * - VDD_PRED drop
     - 0.74%
     - under 0.6%
   * - VSS drop
     - 0.72%
     - 0.61%
   * - Setup slack at SS
     - +5.8 ps
     - -11.1 ps
   * - Hold slack
     - +8.3 ps
     - +11.2 ps

The straps take M5 to M7 tracks from the partition's output and clock-gate
paths, and the placement moved, so setup lost 17 ps while VSS still missed by
0.01%. The grid change was not kept. The next attempt should add metal only
over the channels and the north band, where the drop is, rather than over
the whole core, and check the redirect loop's output paths at the same time.
