Partition signed off
====================

The partition was rebuilt from synthesis with the committed files at the
Makefile's four threads (``make views LEVEL=ifu_predictor``, 15 minutes to
the views). It takes the grid with a second M5 pair in each register-file
channel (run 12) and the new scan stitch, in which every chain ends on a
register with a synchronous reset. Its views were written from the routed
database, one corner a session, and the top of run 15 is built on them.

The whole sign-off run (``signoff run signoff/ifu_predictor.toml --record``)
passed every check:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 343 s
   PASS  slack        36 of 36 items passed, 242 s
   SIGNOFF PASS ifu_predictor: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 12
     - This run
   * - Setup slack at SS
     - +5.8 ps
     - +3.6 ps
     - +3.6 ps
   * - Hold slack at FF
     - +8.3 ps
     - +12.9 ps
     - +12.9 ps
   * - Static IR, VDD_PRED and VSS
     - 0.735%, 0.724%
     - 0.374%, 0.390%
     - 0.374%, 0.390%
   * - Placed standard cells
     - 5,667
     - 5,659
     - 5,659
   * - Power at TT, workload
     - not recorded
     - not recorded
     - 32.9 mW, of it 30.9 mW in the register files

Setup, hold, IR and the cell count equal run 12's to the last digit, so the
new chain order did not move the worst paths, and the build repeats at four
threads. The IR row of the pending list is gone.

Four mutants of the partition's draw survive, and the mutant check passes its
bar with them:

.. code-block:: text

   survivor 2 (all): rtl/ifu_clock_gate.sv:9: u_clock_gate.test_enable inverted at pin SE of u_clock_gate.u_gate
   survivor 16 (all): rtl/ifu_mbist.sv:74: u_mbist.check stuck at 0 in 'check && (mem_read_data[m] != {64{check_ones}})'
   survivor 99 (control): rtl/ifu_mbist.sv:127: bit 0 of a constant inverted in 'if (start) begin'
   survivor 106 (control): rtl/ifu_predictor.sv:210: bit 0 of a constant inverted in 'lookup_valid <= 1'b0;'

DRC ran on 36 of the die's 49 windows, as sign-off draws them.
