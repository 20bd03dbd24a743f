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

# each 128x64 macro counts as 3.0 mW
[power]
macro_mw.fakeregfile_128x64 = 3.0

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
