# Violetear IFU

The instruction fetch unit of the Violetear VLIW DSP core: it fetches 256-bit
packets from the instruction cache, predicts branches, finds bundle and op
boundaries, and issues up to eight ops a cycle to eight issue slots. It is
built in ASAP7 for 850 MHz (1.176 ns at SS) in two levels: the top `ifu` on
VDD with five 64x64 register files (loop buffer), and the hardened partition
`ifu_predictor` on the switchable rail VDD_PRED with four 128x64 register
files (gshare table and a two-way BTB).

![Floorplan of the routed top](doc/images/ifu_floorplan.png)

The picture is the routed top of run 17 with its power grid and wiring
hidden, drawn by flow/scripts/image_floorplan.tcl (`make floorplan-image`).
The predictor partition (u_predictor, on VDD_PRED) sits in the north-west
with its gshare and BTB register files, and the loop buffer's tag and data
register files stand along the north edge. Each cell is coloured by the
unit whose registers it feeds, so the borders between units are
approximate. The prefetch queue lies below the loop buffer, the boundary
tree in the middle, and the aligner and slot router toward the issue ports
on the south edge, with fetch control west of them below the partition.

**Status: not signed off.** The partition is signed off (SIGNOFF PASS, runs
14 and 19). The top is routed to GDS, and its whole sign-off run (run 17,
with the setup ECO and the flow files of commit 1441e35) passes 28 checks
and is open on static IR alone (VDD 1.91%, VSS 3.47% against 1.8%). Setup
is +4.8 ps at SS and hold +3.7 ps at FF. Every one of the project's own
checks passes on run 17's final netlists, flat timing of both levels
included. The IR miss and what was tried against it are in
runs/16_top_leaf_order_signoff.rst, runs/18_partition_widening_trial.rst and
the `ifu:ir` row of `signoff/pending`, which lists every open item. Only
SIGNOFF PASS at both levels is a sign-off.

**RTL freeze:** the RTL is frozen at commit 0cfad85, the last commit that
changed rtl/. Later changes are to the flow, the testbench and the checks.

## Targets

Figures are from the runs named; runs/runs.rst has the table and a record of
each. Timing figures through the register files rest on their typical-only
Liberty views and are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, bundles per cycle | at least 1.0 | 1.000 (also at depths 4 and 5) | run 00, stream |
| Empty issue cycles after a predicted-taken branch | at most 1 | 1 | run 00, workload |
| Mutants caught at the top (all, control) | 85%, 70% | 30 of 30, 20 of 20 (one more proved equivalent) | run 17 |
| Mutants caught in the partition's draw | 85%, 70% | 30 of 30, 20 of 20 | run 14, new bench |
| Line and branch coverage | 90% | passes | runs 14, 17 |
| Setup at SS, routed, every mode | 0 | partition +3.6 ps; top +4.8 ps (after the setup ECO; -26.9 ps before it) | runs 14, 17 |
| Hold at FF, routed, every mode | 0 | partition +12.9 ps; top +3.7 ps | runs 14, 17 |
| SLVT share of standard cells | at most 32% | top 9.6%, partition 20.7%, both 11.0% (final) | run 17, own script |
| Static IR drop at peak power (3% at 1.25 times) | 1.8% top, 0.6% partition | top VDD 1.91%, VSS 3.47%; partition 0.39% | runs 14, 17 |
| Idle standard-cell power | at most 15% of full load | 14.2% | run 17, own script |
| Flat timing of both levels, every mode | 0 | setup +5 ps at SS, hold +4 ps at FF | run 17, own script |
| Four-state reset check, no control output unknown | none unknown | RTL and final netlists pass | run 17, own script |
| Isolation simulation, 10,000 cycles | no unknown output | passes, 8,742 bundles | run 17, own script |
| Scan shift through every chain | every bit | passes, six chains | run 17, own script |
| Utilization at 1.3:1 | 47% +- 3 | 45.4% at placement, 49.3% final | runs 16 and 17, own script |
| Cells at synthesis (planned about 49,000 instances) | ceilings 86,000 and 12,000 | 35,932 and 4,860 | runs 14, 16 |
| Standard cells, final | | 41,528 and 5,659, with 9 register files | runs 14, 16 |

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

The final stage of the top includes a setup ECO (flow/scripts/eco_vt.tcl):
cells on the worst paths take their SLVT twin, which has the same outline and
pins, so nothing moves or reroutes. It runs inside `make final`, and so
inside `make signoff`. The earlier hold ECO on the routed database stopped in
detailed routing on its first trial (run 13) and was removed.

`make signoff` ran in one piece from a clean checkout of commit 1441e35 in
2 h 15 min (run 19): the partition passed sign-off, the top was open on IR
alone, apart from a record check against the setup slack that was recorded
after that commit, and every one of the project's own checks passed. The
top's routed database was the same as run 16's, and its figures the same as
run 17's.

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
