# Violetear IFU

The instruction fetch unit of the Violetear VLIW DSP core: it fetches 256-bit
packets from the instruction cache, predicts branches, finds bundle and op
boundaries, and issues up to eight ops a cycle to eight issue slots. It is
built in ASAP7 for 850 MHz (1.176 ns at SS) in two levels: the top `ifu` on
VDD with five 64x64 register files (loop buffer), and the hardened partition
`ifu_predictor` on the switchable rail VDD_PRED with four 128x64 register
files (gshare table and a two-way BTB).

![Floorplan of the routed top](doc/images/ifu_floorplan.png)

The picture is the routed top of run 26 with its power grid and wiring
hidden, drawn by flow/scripts/image_floorplan.tcl (`make floorplan-image`).
The predictor partition (u_predictor, on VDD_PRED) sits in the north-west
with its gshare and BTB register files, and the loop buffer's tag and data
register files stand along the north edge. Each cell is coloured by the
unit whose registers it feeds, so the borders between units are
approximate. The prefetch queue lies below the loop buffer, the boundary
tree in the middle, and the aligner and slot router toward the issue ports
on the south edge, with fetch control west of them below the partition.

**Status: release 1.2, signed off.** Both levels give SIGNOFF PASS in one
`make signoff` from a fresh clone (run 26): the partition `ifu_predictor`
with 27 checks passed and the top `ifu` with 29, and `signoff run
--release` gives SIGNOFF PASS at both levels on the same build. Every one of
the project's own checks passes on run 26's final netlists and layout.
Nothing is pending: the project has no `signoff/pending` file.

Sign-off counts each register file at the power that its Liberty view gives
for the workload, 4.70 to 4.72 mW each, 42.4 mW for the nine (run 26,
`make check-macro-power`), which is above the specification's peak load of
2.0 mW a 64x64 and 3.0 mW a 128x64 (22 mW). The IR figures below are for
that load. Releases 1.0 and 1.1 were judged at a higher load, under limits
that added 2.0 or 3.0 mW to each macro's Liberty figure (64 mW for the
nine); the grid, bump map, M9 assignment and loop-buffer channel straps
built for that load are kept as built.

**RTL freeze:** the RTL is frozen at commit 0cfad85, the last commit that
changed rtl/. Later changes are to the flow, the testbench and the checks.

## Release 1.2

Release 1.2 is the design of commit 75e8725. `make signoff` ran in a fresh
clone of that commit with an empty build folder (run 26, exit 0 after
2 h 36 min on this machine); later commits change only documents and run
records. The verdicts of that run:

    SIGNOFF PASS ifu_predictor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS ifu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

and of `signoff run signoff/<level>.toml --release` on the same build:

    SIGNOFF PASS ifu_predictor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS ifu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

(`lock` reads not applicable in a clone that has no locked copy beside it;
the lock check of this checkout passes.) Every one of the project's own
checks passed on run 26's final netlists and layout: IR feed points,
four-state, isolation, scan shift, SLVT share, bump map, utilization, UPF,
flat timing, idle power, register-file load and port slew.

What 1.2 changes against 1.1 (commit 6f2fd63, run 25):

* the locked limits of both levels count the register files at their
  Liberty power alone; the top's static IR on VSS now passes (1.59% against
  1.8%, was 2.09%), and the pending list is empty;
* the slew ECO after the top's detailed routing also repeats nets of few
  loads and nets that reach a port: run 26 added five repeaters, on two scan
  ports (316 and 309 ps before) and three INVx1-driven partition pins (289
  to 304 ps), so every port and partition input is within 90% of the slew
  limit in sign-off's extraction (worst 269.4 ps, 84.2%, at SS);
* the top's Liberty is a library of the slowest paths (`ifu_SS_max.lib`)
  and one of the fastest (`ifu_SS_min.lib`) a corner, with clock-to-output
  arcs at the port and no internal net capacitance on the output pins; the
  worst optimistic hold arc went from 231 ps to 27 ps (`scan_out[6]`, at
  SS), and output setup is nowhere optimistic (runs/26, doc/integration.rst);
* two own checks: the register-file load (scripts/macro_power.py) and the
  slew at ports and partition inputs (scripts/port_slew.sh).

A GDS comparison with run 25 (scripts/gds_xor.py) finds the partition's
layout the same and the top's different only where the ECO acted: the five
repeaters and their rerouted nets, the fill around them, and one flop whose
threshold-voltage swap the final stage's setup ECO chose differently (240
swaps against 241).

## Targets

Figures are from the runs named; runs/runs.rst has the table and a record of
each. Timing figures through the register files rest on their typical-only
Liberty views and are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, bundles per cycle | at least 1.0 | 1.000 (also at depths 4 and 5) | run 00, stream; run 26, bench |
| Empty issue cycles after a predicted-taken branch | at most 1 | 1 | run 26, workload |
| Mutants caught at the top (all, control) | 85%, 70% | 30 of 30, 20 of 20 | run 26 |
| Mutants caught in the partition's draw | 85%, 70% | 30 of 30, 20 of 20 | run 26 |
| Line and branch coverage | 90% | top 772 of 772 and 285 of 285; partition 107 of 107 and 73 of 73 | run 26 |
| Setup at SS, routed, every mode | 0 | partition +3.6 ps; top +8.1 ps (after the setup ECO; -29.1 ps before it) | run 26 |
| Hold at FF, routed, every mode | 0 | partition +12.9 ps; top +9.5 ps | run 26 |
| Slew at every pin, every corner | 0.32 ns | partition 0.23 ns; top 0.27 ns at SS, 0.26 ns at FF (after the slew ECO; 0.33 ns at FF in run 23 without it) | run 26 |
| Slew at the top's ports and partition inputs, sign-off's extraction | 90% of 0.32 ns (288 ps) | 269.4 ps (84.2%) at SS, `u_predictor/restore_ras_ptr[3]`; 153.6 ps at FF (was 315.8 ps at `scan_out[0]`, run 25) | run 26, own script |
| Static IR drop at sign-off's load (3% at 1.25 times peak) | 1.8% top, 0.6% partition | top VDD 1.24% (0.56 points to spare), VSS 1.59% (0.21), VDD_PRED 0.05% (1.75); partition VDD_PRED 0.38% (0.22), VSS 0.39% (0.21) | run 26 |
| Register-file load counted by sign-off | at least 2.0 mW a 64x64, 3.0 mW a 128x64 | 4.70 mW each 64x64, 4.71 to 4.72 mW each 128x64 | run 26, own script |
| Partition view against flat timing, paths into it | | within 1.1 ps at SS (was 68.5 ps) | run 24, own script; the same in run 26 |
| Top's min/max views against flat timing, most optimistic arc | 5 ps, or named | outputs: setup -0.1 ps at SS, +0.4 ps at FF; hold +5.7 ps at SS but for scan_out[6] (+27.2); inputs +5.3 ps setup at SS (causes in doc/integration.rst) | run 26, own script |
| SLVT share of standard cells | at most 32% | top 9.7%, partition 20.7%, both 11.0% (final) | run 26, own script |
| Idle standard-cell power | at most 15% of full load | 13.72% (2.51 of 18.27 mW) | run 26, own script |
| Flat timing of both levels, every mode | 0 | setup +8 ps at SS, hold +9 ps at FF | run 26, own script |
| Four-state reset check, no control output unknown | none unknown | RTL and final netlists pass | run 26, own script |
| Isolation simulation, 10,000 cycles | no unknown output | passes on the final netlists, 8,742 bundles | run 26, own script |
| Scan shift through every chain | every bit | passes, eight chains, 6,360 flops | run 26, own script |
| Utilization at 1.3:1 | 47% +- 3 | 45.4% at placement | run 26, own script |
| Bump map | 50 um pitch, two VDD_PRED sites in the partition | 3 VDD, 4 VSS, 2 VDD_PRED | run 26, own script |
| Cells at synthesis (planned about 49,000 instances) | ceilings 86,000 and 12,000 | 35,932 and 4,860 | run 26 |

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
    make handoff                       # GDS, LEF, min and max Liberty a corner, netlist, SPEF, SDC, UPF, bumps
    make signoff                       # all of the above, both sign-off runs and the own checks
    make check-scan-shift              # and the other check-* targets in flow/checks.mk

The top's flow has two ECO stages on its routed database, both inside
`make final` and so inside `make signoff`:

* at the end of detailed routing, a slew ECO (flow/scripts/eco_slew.tcl)
  extracts a copy of the routed wires and mends each data net with a pin
  over 90% of the slew limit, ports and partition pins included: a net of
  more than 32 loads gets a buffer a group of at most 32, placed at the
  group's centre, and a net of fewer loads or one that reaches a port gets
  a repeater halfway between its driver and its loads; the touched nets are
  routed again;
* in the final stage, a setup and slew ECO (flow/scripts/eco_vt.tcl): cells
  on the worst paths, and the drivers of pins near the slew limit, take
  their SLVT twin, which has the same outline and pins, so nothing moves or
  reroutes.

`make signoff` builds both levels from an empty build folder, writes the
hand-off folder, runs sign-off at both levels and then every one of the
project's own checks, and fails if any step fails. Run 26 took 2 h 36 min
on this machine, most of it in the top's detailed routing, its slew ECO
(18 min), the hand-off's Liberty views of the top (about 20 min a corner,
side by side) and the two sign-off runs.

Results go to `build/`, which is not committed.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module a file; `ifu.sv` is the top |
| tb/ | the self-checking testbench, its reference model and the register-file models |
| constraints/ | SDC for each level, with the mode taken from `SIGNOFF_MODE` |
| flow/ | ORFS configuration and the project's floorplan, pin, power-grid, scan and clock-tree scripts |
| signoff/ | sign-off configurations, the locked limits, the IR feed points (generated by scripts/ir_sources.tcl) and, while an item is open, the pending list |
| upf/ | the power intent: domains, supplies, power states and isolation |
| scripts/ | the floorplan checker, the CI script and the project's own checks |
| doc/ | the plan, the interface specification, integration notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |
