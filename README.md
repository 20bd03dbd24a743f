# Violetear IFU

The instruction fetch unit of the Violetear VLIW DSP core: it fetches 256-bit
packets from the instruction cache, predicts branches, finds bundle and op
boundaries, and issues up to eight ops a cycle to eight issue slots. It is
built in ASAP7 for 850 MHz (1.176 ns at SS) in two levels: the top `ifu` on
VDD with five 64x64 register files (loop buffer), and the hardened partition
`ifu_predictor` on the switchable rail VDD_PRED with four 128x64 register
files (gshare table and a two-way BTB).

![Final top level](doc/images/ifu_final.png)

The picture is the routed top of run 13 (runs/): the predictor partition in
the north-west, the loop-buffer macros along the north edge, and the issue
logic toward the south edge.

**Status: not signed off.** Both levels are routed to GDS and have had a
whole sign-off run. The partition passes every check but its static IR drop
(0.74% against 0.6%, run 09). The top passes every check but setup at SS
(-32.7 ps), slew at FF (0.6 ps over on three pins), static IR (VDD 1.88%,
VSS 5.33% against 1.8%), and, in the project's own checks, scan shift,
four-state, isolation, flat timing, idle power and final utilization
(run 13). The causes are in
runs/13_top_route_signoff.rst. Every open item stands in `signoff/pending`,
and only SIGNOFF PASS at both levels is a sign-off. The RTL is not frozen:
run 13 calls for a reset on the last register of scan chain 1.

## Targets

Figures are from the runs named; runs/runs.rst has the table and a record of
each. Timing figures through the register files rest on their typical-only
Liberty views and are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, bundles per cycle | at least 1.0 | 1.000 (also at depths 4 and 5) | run 00, stream |
| Empty issue cycles after a predicted-taken branch | at most 1 | 1 | run 00, workload |
| Mutants caught at the top (all, control) | 85%, 70% | 30 of 30, 20 of 20 | runs 00, 13 |
| Mutants caught in the partition's draw | 85%, 70% | 28 of 30, 18 of 20 | run 09 |
| Line and branch coverage | 90% | passes | runs 00, 13 |
| Setup at SS, routed, every mode | 0 | partition +5.8 ps; top -32.7 ps | runs 10, 13 |
| Hold at FF, routed, every mode | 0 | partition +8.3 ps; top +5.5 ps | runs 10, 13 |
| SLVT share of standard cells | at most 32% | top 7.4%, partition 25.4%, both 9.3% (final) | run 13 |
| Static IR drop at peak power (3% at 1.25 times) | 1.8% top, 0.6% partition | top VDD 1.88%, VSS 5.33%; partition 0.74% | runs 09, 13 |
| Idle standard-cell power | at most 15% of full load | 22.6% (top 15.6%, partition 78.7%) | run 13, own script |
| Flat timing of both levels, every mode | 0 | setup -33 ps at SS, hold +4 ps at FF | run 13, own script |
| Four-state reset check, no control output unknown | none unknown | RTL passes; final netlists: scan_out[1] unknown 11 cycles | run 13 |
| Isolation simulation, 10,000 cycles | no unknown output | final netlists: scan_out unknown in 45 cycles, nothing else | run 13 |
| Scan shift through every chain | every bit | chains 6 and 7 fail (clamp enables on chains) | run 13 |
| Utilization at 1.3:1 | 47% +- 3 | 45.4% at placement, 52.0% final | run 13 |
| Cells at synthesis (planned about 49,000 instances) | ceilings 86,000 and 12,000 | 35,929 and 4,864 | run 07 |
| Standard cells, final | | 48,271 and 5,667, with 9 register files | runs 09, 13 |

## Using it

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with OpenROAD and Yosys (with read_slang), Verilator 5, Icarus Verilog and
KLayout, all as installed on the ASAP7 machine, with the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

Test command (what CI runs):

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, builds
the partition through its clock tree and views and the top through
placement, runs `signoff run --early` on both placed databases and the
project's floorplan checker at both levels, and ends with a line of passed
and failed steps.

Other targets:

    make place LEVEL=ifu_predictor     # or synth, floorplan, cts
    make cts LEVEL=ifu                 # builds the partition and its views first
    make report LEVEL=ifu              # loop and port paths at SS
    make check LEVEL=ifu               # floorplan and scan targets
    make ir                            # early static IR with the bump sites as sources
    make final LEVEL=ifu               # both levels to GDS
    make handoff                       # GDS, LEF, Liberty a corner, netlist, SPEF, SDC, UPF, bumps
    make signoff                       # all of the above, both sign-off runs and the own checks
    make check-scan-shift              # and the other check-* targets in flow/checks.mk

`make eco` (a hold ECO on the routed database) stopped in detailed routing on
its first trial (run 13), so it is not part of `make signoff`.

Results go to `build/`, which is not committed.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module a file; `ifu.sv` is the top |
| tb/ | the self-checking testbench, its reference model and the register-file models |
| constraints/ | SDC for each level, with the mode taken from `SIGNOFF_MODE` |
| flow/ | ORFS configuration and the project's floorplan, pin, power-grid, scan and clock-tree scripts |
| signoff/ | sign-off configurations, the locked limits, the IR feed points (generated by scripts/ir_sources.tcl) and the pending list |
| upf/ | the power intent: domains, supplies, power states and isolation |
| scripts/ | the floorplan checker, the CI script and the project's own checks |
| doc/ | the plan, the interface specification, integration notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |
