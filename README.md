# Violetear IFU

The instruction fetch unit of the Violetear VLIW DSP core: it fetches 256-bit
packets from the instruction cache, predicts branches, finds bundle and op
boundaries, and issues up to eight ops a cycle to eight issue slots. It is
built in ASAP7 for 850 MHz (1.176 ns at SS) in two levels: the top `ifu` on
VDD with five 64x64 register files (loop buffer), and the hardened partition
`ifu_predictor` on the switchable rail VDD_PRED with four 128x64 register
files (gshare table and a two-way BTB).

![Floorplan of the routed top](doc/images/ifu_floorplan.png)

The picture is the routed top of run 25 with its power grid and wiring
hidden, drawn by flow/scripts/image_floorplan.tcl (`make floorplan-image`).
The predictor partition (u_predictor, on VDD_PRED) sits in the north-west
with its gshare and BTB register files, and the loop buffer's tag and data
register files stand along the north edge. Each cell is coloured by the
unit whose registers it feeds, so the borders between units are
approximate. The prefetch queue lies below the loop buffer, the boundary
tree in the middle, and the aligner and slot router toward the issue ports
on the south edge, with fetch control west of them below the partition.

**Status: release 1.1, not signed off.** The partition `ifu_predictor` is
signed off (SIGNOFF PASS, run 25). The top `ifu` is routed to GDS, and its
sign-off run (run 25) passes 28 checks with one open: static IR on VSS
(2.09% against 1.8%, in the loop buffer's east channel). VDD (1.66%) and
VDD_PRED (0.09%) are within their limits, slew is within its limit at every
pin and corner, and setup (+8.4 ps at SS) and hold (+9.5 ps at FF) are met
in every mode. The open item, with its figure and cause, is in
`signoff/pending`, which lists every open item. Only SIGNOFF PASS at both
levels is a sign-off.

Note that sign-off counts each register file at its Liberty power for the
workload plus the 2.0 or 3.0 mW of the locked limits (6.7 mW for a 64x64,
7.7 mW for a 128x64), 64 mW for the nine macros where the specification
counts 22 mW. The IR figures are for sign-off's load.

**RTL freeze:** the RTL is frozen at commit 0cfad85, the last commit that
changed rtl/. Later changes are to the flow, the testbench and the checks.

## Release 1.1

Release 1.1 is the design of commit 6f2fd63. `make signoff` ran in a fresh
clone of commit 9312341 with an empty build folder (run 25); the clone was
moved on to 6f2fd63, which only takes the slew row out of the pending list,
before the sign-off step. Later commits change only documents and run
records. Release 1.0 (commit 4de8671, run 23) differs from it by the slew
ECO after detailed routing. Release 1.1 contains:

* the RTL of both levels, the testbench with its reference model, the reset
  cases of the specification and the loop-buffer latency assertion;
* constraints for the three modes, the UPF, and the flow of both levels from
  synthesis to GDS, with the slew ECO after the top's detailed routing and
  the setup and slew ECO in its final stage;
* the hand-off folder (`make handoff`): GDS and LEF of `ifu`, its Liberty at
  SS, TT and FF, the netlists, SPEF a corner, plain SDC a mode, the UPF, the
  bump assignment and a manifest;
* the integration notes (doc/integration.rst) and the test plan
  (doc/test_plan.rst).

The verdicts of that run (`make signoff`, exit 0):

    SIGNOFF PASS ifu_predictor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN ifu (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

Every one of the project's own checks passed on the final netlists and
layout (IR feed points, four-state, isolation, scan shift, SLVT share, bump
map, utilization, UPF, flat timing and idle power). `signoff run
signoff/ifu_predictor.toml --release` on the same build gave SIGNOFF PASS.
The top has open items, so it has no release run.

The pending list as released (`signoff/pending`):

| Key | Figure | Cause |
| --- | --- | --- |
| ifu:ir | VSS 2.09% against 1.8% | the loop buffer's VSS current goes 50 um to B3; sign-off counts the register files at about three times the specification's power |

## Targets

Figures are from the runs named; runs/runs.rst has the table and a record of
each. Timing figures through the register files rest on their typical-only
Liberty views and are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, bundles per cycle | at least 1.0 | 1.000 (also at depths 4 and 5) | run 00, stream; run 25, bench |
| Empty issue cycles after a predicted-taken branch | at most 1 | 1 | run 25, workload |
| Mutants caught at the top (all, control) | 85%, 70% | 30 of 30, 20 of 20 | run 25 |
| Mutants caught in the partition's draw | 85%, 70% | 30 of 30, 20 of 20 | run 25 |
| Line and branch coverage | 90% | top 772 of 772 and 285 of 285; partition 107 of 107 and 73 of 73 | run 25 |
| Setup at SS, routed, every mode | 0 | partition +3.6 ps; top +8.4 ps (after the setup ECO; -29.3 ps before it) | run 25 |
| Hold at FF, routed, every mode | 0 | partition +12.9 ps; top +9.5 ps | run 25 |
| Slew at every pin, every corner | 0.32 ns | partition 0.23 ns; top 0.30 ns at SS, 0.26 ns at FF (after the slew ECO; 0.33 ns at FF in run 23 without it) | run 25 |
| Static IR drop at peak power (3% at 1.25 times) | 1.8% top, 0.6% partition | top VDD 1.66%, VSS 2.09% (open), VDD_PRED 0.09%; partition 0.38% VDD_PRED, 0.39% VSS | run 25 |
| Partition view against flat timing, paths into it | | within 1.1 ps at SS (was 68.5 ps) | run 24, own script |
| SLVT share of standard cells | at most 32% | top 9.7%, partition 20.7%, both 11.0% (final) | run 25, own script |
| Idle standard-cell power | at most 15% of full load | 13.7% | run 25, own script |
| Flat timing of both levels, every mode | 0 | setup +10 ps at SS, hold +9 ps at FF | run 25, own script |
| Four-state reset check, no control output unknown | none unknown | RTL and final netlists pass | run 25, own script |
| Isolation simulation, 10,000 cycles | no unknown output | passes on the final netlists, 8,742 bundles | run 25, own script |
| Scan shift through every chain | every bit | passes, eight chains, 6,360 flops | run 25, own script |
| Utilization at 1.3:1 | 47% +- 3 | 45.4% at placement | run 25, own script |
| Bump map | 50 um pitch, two VDD_PRED sites in the partition | 3 VDD, 4 VSS, 2 VDD_PRED | run 25, own script |
| Cells at synthesis (planned about 49,000 instances) | ceilings 86,000 and 12,000 | 35,932 and 4,860 | run 25 |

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
    make ir                            # early static IR at the plan's macro power (not sign-off's load)
    make ir-sources                    # both levels' IR feed points from the top's floorplan
    make floorplan-image               # the picture above
    make final LEVEL=ifu               # both levels to GDS
    make handoff                       # GDS, LEF, Liberty a corner, netlist, SPEF, SDC, UPF, bumps
    make signoff                       # all of the above, both sign-off runs and the own checks
    make check-scan-shift              # and the other check-* targets in flow/checks.mk

The top's flow has two ECO stages on its routed database, both inside
`make final` and so inside `make signoff`:

* at the end of detailed routing, a slew ECO (flow/scripts/eco_slew.tcl)
  extracts a copy of the routed wires and splits each data net of more than
  32 loads with a pin over 90% of the slew limit: its loads get a buffer a
  group of at most 32, placed at the group's centre, and the touched nets
  are routed again;
* in the final stage, a setup and slew ECO (flow/scripts/eco_vt.tcl): cells
  on the worst paths, and the drivers of pins near the slew limit, take
  their SLVT twin, which has the same outline and pins, so nothing moves or
  reroutes.

`make signoff` builds both levels from an empty build folder, writes the
hand-off folder, runs sign-off at both levels and then every one of the
project's own checks, and fails if any step fails. Run 25 took 3 h 20 min
on this machine, most of it in the top's detailed routing (55 min) and its
slew ECO (25 min), the hand-off's Liberty views of the top (about 25 min a
corner, side by side) and the two sign-off runs.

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
