# Violetear IFU, top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size of this level's own logic is 43,000 cells; ceiling twice that
cells = 86000

# 3% of the supply at 1.25 times peak-load power is 2.4% at peak-load power,
# shared as 1.8% at this level and 0.6% inside ifu_predictor
[limits]
ir_drop_pct = 1.8

# signals on M1 to M7, supply mesh on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The register files count at their Liberty power for the workload, which is
# above the 2.0 mW of each 64x64 at peak load. power.macro_mw would be added
# to that figure, not put in its place, so it is not set.

# clk: 850 MHz functional, 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func_pred_on", "func_pred_off"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# ring_clk: 100 MHz in every mode, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func_pred_on", "func_pred_off", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# north: instruction cache
[[timing.port]]
name = "ic_*"
modes = ["func_pred_on", "func_pred_off", "scan_shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]

# south: issue slots and stall
[[timing.port]]
name = "iss_*"
modes = ["func_pred_on", "func_pred_off", "scan_shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.530]

# west: redirect, predictor update and loop setup from execute
[[timing.port]]
name = "ex_*"
modes = ["func_pred_on", "func_pred_off", "scan_shift"]
input_ns = [0.0, 0.640]

# east: ring, 4 ns each way
[[timing.port]]
name = "ring_*"
modes = ["func_pred_on", "func_pred_off", "scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# east: scan ports, timed in shift with the east edge's 4 ns
[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# one bundle per cycle, sustained
[[goal]]
figure = "bench_bundles_per_cycle"
min = 1.0

# a predicted-taken branch costs one bubble at most
[[goal]]
figure = "bench_taken_branch_bubbles"
max = 1.0

# outline at RTL freeze: 1.3:1 at 47% utilization of the synthesized cells of
# both levels and the nine macros, 155.844 by 119.88 um (18,683 um2)
[[goal]]
figure = "die_area_um2"
min = 18590
max = 18780
