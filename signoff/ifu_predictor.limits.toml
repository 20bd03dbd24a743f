# Violetear IFU, branch predictor partition on VDD_PRED: the specification's limits
kind = "block"
kit = "asap7"

# planned size is 6,000 cells; ceiling twice that
cells = 12000

# this level's share of the 2.4% at peak-load power (3% at 1.25 times)
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The register files count at their Liberty power for the workload, which is
# above the 3.0 mW of each 128x64 at peak load. power.macro_mw would be added
# to that figure, not put in its place, so it is not set.

# clk: 850 MHz functional, 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func_pred_on"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]
