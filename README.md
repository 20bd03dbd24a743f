# Violetear IFU

The instruction fetch unit of the Violetear VLIW DSP core: it fetches 256-bit
packets from the instruction cache, predicts branches, finds bundle and op
boundaries, and issues up to eight ops a cycle to eight issue slots. It is
built in ASAP7 for 850 MHz (1.176 ns at SS) in two levels: the top `ifu` on
VDD with five 64x64 register files (loop buffer), and the hardened partition
`ifu_predictor` on the switchable rail VDD_PRED with four 128x64 register
files (gshare table and a two-way BTB).

![Floorplan of the routed top](doc/images/ifu_floorplan.png)

The picture is the routed top of run 30 with its power grid and wiring
hidden, drawn by flow/scripts/image_floorplan.tcl (`make floorplan-image`).
The predictor partition (u_predictor, on VDD_PRED) sits in the north-west
with its gshare and BTB register files, and the loop buffer's tag and data
register files stand along the north edge. Each cell is coloured by the
unit whose registers it feeds, so the borders between units are
approximate. The prefetch queue lies below the loop buffer and across the
middle, the boundary tree below it, and the aligner and slot router in the
east and south-east toward the issue ports, with fetch control east of the
partition and along the south-west below it.

**Status: release 1.5, signed off, with one recovery target open.** Both
levels give SIGNOFF PASS on the build of run 30, a `make signoff` from a
fresh clone whose top sign-off run was repeated once runs/signoff.csv held
its figures: the partition `ifu_predictor` with 27 checks passed and the
top `ifu` with 29. Every one of the project's own checks passes on run 30's
final netlists and layout. Release 1.5 repairs three functional faults of
1.4 and is laid out anew. One target of the power and area recovery of 1.3
is still missed and stands as the project's own row in `signoff/pending`:
standard-cell power is 9.9% under release 1.2 instead of 10%.

Sign-off counts each register file at the power that its Liberty view gives
for the workload, 4.70 to 4.72 mW each, 42.4 mW for the nine (`make
check-macro-power`), which is above the specification's peak load of 2.0 mW
a 64x64 and 3.0 mW a 128x64 (22 mW). The IR figures below are for that
load. Releases 1.0 and 1.1 were judged at a higher load, under limits that
added 2.0 or 3.0 mW to each macro's Liberty figure (64 mW for the nine);
the grid, bump map, M9 assignment and loop-buffer channel straps built for
that load are kept as built.

## Release 1.5

Release 1.5 is the design of commit 8fb4307 (RTL, constraints and flow).
Run 30 is `make signoff` in a fresh clone with an empty build folder,
started at 8fb4307 and brought to 44974fe (testbench, documents and the
status crossing check) during the top's routing, before any sign-off step.
The partition's sign-off run passed. The top's passed every check but
`record`, since the endpoints under the crossing bounds had gone from 186
to 282, and `make signoff` ended with status 1 for that alone. With
runs/signoff.csv written from run 30 (commit 127add2), the top's sign-off
run was repeated on the same build, and then
`signoff run signoff/<level>.toml --release` at both levels. They gave:

    SIGNOFF PASS ifu_predictor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS ifu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

(`lock` reads not applicable in a clone that has no locked copy beside it;
the lock check of this checkout passes.)

It repairs three faults of 1.4, each with a test that fails on 1.4:

* a BIST start bit written back to 0 at once no longer hides the run's done
  and fail bits for good, because the clk side keeps a record of the start
  until a word has shown it;
* a request that `ic_req_ready` holds through a whole BIST run is accepted
  after the run and its response dropped, and fetch then waits for the
  next redirect;
* under `rst_n` the held BIST status word changes only with the
  acknowledge, so no `ring_clk` edge takes it within the crossing's bound of
  a change (the test of this is the status crossing check, since a
  zero-delay bench cannot show a timing hazard).

Run record 30 (BIST status and BIST stop, release 1.5) has the tests'
failures on 1.4, the layout and the figures. Every ECO of the layout is a
scripted stage of the flow and ran again in run 30, so no separate ECO
script or metal patch is kept. scripts/gds_xor.py and scripts/ir_trace.py
are analysis tools outside the flow and CI (run records 20 and 21).

## Flow of release 1.3

Release 1.5 keeps the flow of release 1.3 (commit 8fcc59d, run 28), which
changed it against 1.2 as follows:

* the top's clock tree has BUFx6f leaves and BUFx12f at the root and branch
  points, where the tree builder had used BUFx24 for all 559 buffers;
* the top's tree stage repairs hold with the kit's HB delay cells, which the
  platform's dont-use pattern removed, to an 11 ps margin set from run 26's
  routed hold instead of a flat 15 ps; the register files take BUFx16f
  clock buffers;
* the final stage of both levels takes SLVT cells with more than 15 ps of
  setup slack back to RVT or LVT (leakage recovery, flow/scripts/eco_vt.tcl);
* the top's final stage ends with hold steps: the cells of the worst min
  path to each endpoint under 7 ps at FF go one threshold slower where
  their setup slack at SS stays above 15 ps (16 cells in run 28, hold +3.1
  to +7.1 ps, setup unchanged);
* the slew ECO finds a driver whose name holds a bus bit;
* `make report-breakdown` (scripts/breakdown.py) splits both levels'
  standard-cell power by class and the hold-repair cells by the path they
  serve, and gives the routed hold slack of the tree stage's repairs.

The partition's tree and hold repair are as in 1.2: its trials with smaller
leaves or delay cells missed setup on the clock gate's enable and hold on
the register files' read addresses at the tree stage (run record 27, Power
and area recovery, release 1.3, section Trials in the partition).

Before and after, from runs 26 and 28 (sign-off's figures, and the
project's breakdown, idle power and SLVT checks). Run 27, the first build
of 1.3 without the hold steps, differs from run 28 only in the top's hold
(+3.1 ps), its leakage (65.9 uW) and three SLVT cells.

| Figure | Run 26 (1.2) | Run 28 (1.3) |
| --- | --- | --- |
| Top hold-repair cells: input port to register file, to register, to scan input | 1,714, 1,566, 17 | 467, 297, 7 |
| Top hold-repair cells: register to register, to register file, to scan input | 1,399, 91, 375 | 285, 67, 64 |
| Top hold-repair cells, all (area) | 5,162 BUFx2 (376.3 um2) | 1,154 HB4xp67 and 33 buffers (120.2 um2) |
| Partition hold-repair cells | 512 BUFx2 | 512 BUFx2 |
| Standard-cell power at the workload, both levels | 18.270 mW | 16.464 mW (-9.9%) |
| Top clock tree, register clock pins, registers, combinational, hold cells (mW) | 4.288, 2.811, 2.307, 5.878, 0.962 | 3.188, 2.812, 2.320, 5.916, 0.212 |
| Partition standard cells | 2.024 mW | 2.017 mW |
| Leakage at TT, top and partition | 81.5 and 20.1 uW | 65.8 and 16.5 uW |
| SLVT share, top and partition | 9.7% and 20.7% | 8.1% and 15.7% |
| Top standard-cell area | 5,840.9 um2 | 5,481.7 um2 |
| Setup at SS, top and partition | +8.1 and +3.6 ps | +10.9 and +3.6 ps |
| Hold at FF, top and partition | +9.5 and +12.9 ps | +7.1 and +12.9 ps |
| Idle share | 13.72% | 12.88% |
| Static IR, top VDD, VSS, VDD_PRED | 1.24%, 1.59%, 0.05% | 1.21%, 1.54%, 0.05% |
| Static IR, partition VDD_PRED, VSS | 0.38%, 0.39% | 0.38%, 0.39% |

One of the recovery targets is missed and stands in signoff/pending:
standard-cell power was 9.9% under run 26 in run 28 (16.464 mW), after
three attempts, and is 9.9% under in run 30 (16.457 mW), against 10%
(16.4 mW). What is left is mostly the flops' clock pins, the clock wires
and the placement repair buffers; more clock gating would need RTL changes
beyond the repairs. The hold margin was met at the second attempt: the
tree stage's 11 ps margin left +3.1 ps (run 27), and the hold steps on the
routed top give +7.1 ps (run 28), +8.0 ps (run 29) and +6.3 ps (run 30).


## Targets

Figures are from the runs named; the run table (Runs) has them, with a
record of each run. Timing figures through the register files rest on
their typical-only Liberty views and are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, bundles per cycle | at least 1.0 | 1.000 (also at depths 4 and 5) | run 00, stream; run 30, bench |
| Empty issue cycles after a predicted-taken branch | at most 1 | 1 | run 30, workload |
| Mutants caught at the top (all, control) | 85%, 70% | 30 of 30, 19 of 20 (the survivor in run record 30, BIST status and BIST stop, release 1.5, section Open) | run 30 |
| Mutants caught in the partition's draw | 85%, 70% | 30 of 30, 20 of 20 | run 30 |
| Line and branch coverage | 90% | top 806 of 806 and 309 of 309; partition 107 of 107 and 73 of 73 | run 30 |
| Setup at SS, routed, every mode | 0 | partition +3.6 ps; top +14.1 ps (after the setup ECO; -21.6 ps before it) | run 30 |
| Hold at FF, routed, every mode | 0 (5 kept as margin) | partition +12.9 ps; top +6.3 ps (after the hold steps; +2.3 ps before them) | run 30 |
| Slew at every pin, every corner | 0.32 ns | partition 0.27 ns; top 0.28 ns at SS and at FF (after the slew ECO; 0.33 ns at FF in run 23 without it) | run 30 |
| Slew at the top's ports and partition inputs, sign-off's extraction | 90% of 0.32 ns (288 ps) | 258.6 ps (80.8%) at SS, `scan_out[0]`; 153.8 ps at FF | run 30, own script |
| Static IR drop at sign-off's load (3% at 1.25 times peak) | 1.8% top, 0.6% partition | top VDD 1.21% (0.59 points to spare), VSS 1.54% (0.26), VDD_PRED 0.05% (1.75); partition VDD_PRED 0.38% (0.22), VSS 0.39% (0.21) | run 30 |
| Register-file load counted by sign-off | at least 2.0 mW a 64x64, 3.0 mW a 128x64 | 4.70 mW each 64x64, 4.71 to 4.72 mW each 128x64 | run 30, own script |
| Partition view against flat timing, paths into it | | within 1.1 ps at SS (was 68.5 ps) | run 24, own script; within 4.7 ps in run 29 (not run for run 30) |
| Top's min/max views against flat timing, most optimistic arc | 5 ps, or named | outputs: setup 0.0 ps at SS, +0.1 ps at FF; hold within 5 ps at SS but for scan_out[6] (+23.0); inputs +4.5 ps setup at SS, hold +8.7 ps at scan_in[6] and +8.1 ps at scan_in[7] (causes in IFU integration, Known limits) | run 29, own script (not run for run 30) |
| SLVT share of standard cells | at most 32% | top 7.7%, partition 15.7%, both 8.8% (final, after the leakage recovery) | run 30, own script |
| Idle standard-cell power | at most 15% of full load | 12.89% (2.12 of 16.46 mW) | run 30, own script |
| Standard-cell power at the workload, both levels | at most 16.4 mW (10% under run 26) | 16.457 mW, 9.9% under run 26 (pending; 16.536 mW in run 29) | run 30, own script |
| Top standard-cell area | at most 5,840.9 um2 (run 26) | 5,431.6 um2 | run 30 |
| Flat timing of both levels, every mode (proves hold out of the partition) | 0 | setup +14 ps at SS, hold +6 ps at FF | run 30, own script |
| Four-state reset check, no control output unknown | none unknown | RTL and final netlists pass | run 30, own script |
| Isolation simulation, 10,000 cycles | no unknown output | passes on the final netlists, 8,742 bundles | run 30, own script |
| Scan shift through every chain | every bit | passes, eight chains, 6,359 flops | run 30, own script |
| Utilization at 1.3:1 | 47% +- 3 | 45.2% at placement | run 30, own script |
| Bump map | 50 um pitch, two VDD_PRED sites in the partition | 3 VDD, 4 VSS, 2 VDD_PRED | run 30, own script |
| Cells at synthesis (planned about 49,000 instances) | ceilings 86,000 and 12,000 | 35,597 and 4,860 | run 30 |

## Using it

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with OpenROAD and Yosys (with read_slang), Verilator 5, Icarus Verilog and
KLayout, all as installed on the ASAP7 machine, with the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

Test command (what CI runs):

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks and the
BIST status crossing check (`make check-status-crossing`), builds the
partition through its clock tree and views and the top through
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
    make check-status-crossing         # BIST status crossing on RTL with jittered synchronizers, in seconds
    make check-scan-shift              # and the other check-* targets in flow/checks.mk
    make report-breakdown              # power by class and hold cells by path, after the idle power and flat timing checks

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
  reroutes. The same stage then takes SLVT cells with more than 15 ps of
  setup slack back to RVT or LVT, at both levels.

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
| tests/ | testbenches of the project's own checks (four-state, isolation, idle power, scan shift, BIST status crossing) |
| constraints/ | SDC for each level, with the mode taken from `SIGNOFF_MODE` |
| flow/ | ORFS configuration and the project's floorplan, pin, power-grid, scan and clock-tree scripts |
| signoff/ | sign-off configurations, the locked limits, the IR feed points (generated by scripts/ir_sources.tcl) and, while an item is open, the pending list |
| upf/ | the power intent: domains, supplies, power states and isolation |
| scripts/ | the floorplan checker, the CI script and the project's own checks |
| doc/ | the plan, the interface specification, integration notes and the design review |
| runs/ | the table of runs and a record of each run that decided something |
