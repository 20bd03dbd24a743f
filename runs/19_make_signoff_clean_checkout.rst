make signoff from a clean checkout
==================================

``make signoff`` ran once, in one piece, in a fresh clone of commit 1441e35
with an empty home folder and no ``build/`` folder, from 23:05 to 01:20 UTC
(``real 135m9s``). It built the partition from RTL to GDS and its views
(one session a corner), then the top from RTL to GDS with the setup ECO in
its final stage, wrote the hand-off views, ran both sign-off runs (``-j
12``) and then the project's own checks. Nothing was run by hand in between.

The partition ran at four threads and the top at eight, as the Makefile
pins them. The top's routed database came out with the same checksum as
run 16's (``5_2_route ... a2e226b33d6733578d0f`` in both logs), and the ECO
made the same 201 swaps with the same slacks as run 17. The GDS files'
checksums differ from runs 14 and 17; their contents were not compared.

Results
-------

.. code-block:: text

   SIGNOFF PASS ifu_predictor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   PASS  slack        63 of 63 items passed, 120 s
   OPEN  ir           1 of 3 items passed, 569 s
           fail drop/VDD: 1.9114 % (at most 1.8), 13.4 mV at hold11191 (118.611, 116.37)
           fail drop/VSS: 3.4669 % (at most 1.8), 24.3 mV at u_predictor (31.344, 85.16)
   FAIL  record       18 of 19 items passed, 0 s
           fail setup_slack_ns: 0.004813, recorded as -0.026896 (within 0.0235)
   SIGNOFF FAIL ifu (not signed off): 27 passed; failed: record; open: ir

The record check failed because commit 1441e35 still carried run 16's
recorded setup slack in runs/signoff.csv; run 17's record, with the same
+0.004813 ns, was committed after it (c90566f). Every other figure equals
run 17's.

The project's own checks all passed on this run's final netlists and
databases: four-state (RTL and netlists), isolation, scan shift (6,360
flops on chains), SLVT share (top 9.6%, partition 20.7%, both 11.0%), the
bump map, utilization (45.4%), the UPF check (81 of 81 partition outputs
isolated), flat timing and idle power.

The hand-off folder held, for each level, the GDS, netlist, SPEF, SDC,
abstract LEF and a Liberty view for each of the slow, fast and typical
corners, and at the top also the UPF and the bump assignment.

``make signoff`` ended with status 2, since the top's sign-off did not pass.
