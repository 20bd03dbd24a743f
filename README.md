# Violetear IFU

The instruction fetch unit of the Violetear VLIW DSP core: it fetches 256-bit
packets from the instruction cache, predicts branches, finds bundle and op
boundaries, and issues up to eight ops a cycle to eight issue slots. It is
built in ASAP7 for 850 MHz (1.176 ns at SS) in two levels: the top `ifu` on
VDD with five 64x64 register files (loop buffer), and the hardened partition
`ifu_predictor` on the switchable rail VDD_PRED with four 128x64 register
files (gshare table and a two-way BTB).

![Placed top level](doc/images/ifu_placed.png)

The picture is the top after placement (run 03 in runs/): the predictor
partition in the north-west, the loop-buffer macros along the north edge,
and the issue logic toward the south edge.

**Status: not signed off.** The RTL and testbench are complete and pass
sign-off's function checks. The partition `ifu_predictor` is routed to GDS
and passes every sign-off check but its static IR drop (0.74% against
0.6%). The top has reached clock tree synthesis; its routing, GDS and
sign-off run, flat timing of both levels and idle power are the next stage
of work. Every open item stands in `signoff/pending`, and only SIGNOFF PASS
at both levels is a sign-off.

## Targets

Figures are from the runs named; runs/runs.rst has the table and a record of
each. Timing figures through the register files rest on their typical-only
Liberty views and are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, bundles per cycle | at least 1.0 | 1.000 (also at depths 4 and 5) | run 00, stream |
| Empty issue cycles after a predicted-taken branch | at most 1 | 1 | run 00, workload |
| Mutants caught at the top (all, control) | 85%, 70% | 30 of 30, 20 of 20 | run 00 |
| Mutants caught in the partition's draw | 85%, 70% | 28 of 30, 18 of 20 | run 09 |
| Line and branch coverage | 90% | passes | run 00 |
| Setup WNS at SS after the clock tree, this stage's goal -59 ps | top, partition | -10.7 ps, -1.6 ps | run 07 |
| Hold WNS at FF after the clock tree | 0 | +14.4 ps, +5.5 ps | run 07 |
| Timing closed in every mode at SS and FF, routed | 0 | partition: +5.8 ps setup, +8.3 ps hold; top not routed | run 10 |
| SLVT share of standard cells | at most 32% | top 7.3% (tree), partition 25.4% (final) | runs 07, 09 |
| Static IR drop at peak power (3% at 1.25 times) | 1.8% top, 0.6% partition | top VDD 1.96%, VSS 3.13% (early); partition 0.74% (sign-off) | runs 06, 09 |
| Idle standard-cell power | at most 15% of full load | not measured | |
| Four-state reset check, no control output unknown | none unknown | passes on RTL and synthesized netlists | own script |
| Isolation simulation, 10,000 cycles | no unknown output | passes on RTL with the partition netlist | own script |
| Utilization at 1.3:1 | 47% | 45.4% at placement, 51.8% after the tree | run 07 |
| Cells at synthesis (planned about 49,000 instances) | ceilings 86,000 and 12,000 | 35,929 and 4,864 | run 07 |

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

Results go to `build/`, which is not committed.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module a file; `ifu.sv` is the top |
| tb/ | the self-checking testbench, its reference model and the register-file models |
| constraints/ | SDC for each level, with the mode taken from `SIGNOFF_MODE` |
| flow/ | ORFS configuration and the project's floorplan, pin, power-grid, scan and clock-tree scripts |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| scripts/ | the floorplan checker, the CI script and the project's own checks |
| doc/ | the plan, the interface specification, integration notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |
