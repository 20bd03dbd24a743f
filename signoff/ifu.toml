include = "signoff/ifu.limits.toml"
design = "design.json"
patience = 4


[files]
synth = "build/ifu/results/asap7/ifu/base/1_2_yosys.v"
odb = "build/ifu/results/asap7/ifu/base/6_final.odb"
gds = "build/ifu/results/asap7/ifu/base/6_final.gds"

# main mode first
[[mode]]
name = "func_pred_on"
sdc = ["constraints/ifu.sdc"]

[[mode]]
name = "func_pred_off"
sdc = ["constraints/ifu.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ifu.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "ifu_predictor"
lef = "build/ifu_predictor/views/ifu_predictor.lef"
gds = "build/ifu_predictor/results/asap7/ifu_predictor/base/6_final.gds"
lib = { slow = "build/ifu_predictor/views/ifu_predictor_slow.lib", fast = "build/ifu_predictor/views/ifu_predictor_fast.lib", typical = "build/ifu_predictor/views/ifu_predictor_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func_pred_on", "func_pred_off"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchronizer"

[[timing.port]]
name = "scan_*"
modes = ["func_pred_on", "func_pred_off"]
input_ns = [0.0, 0.4704]
output_ns = [0.0, 0.4704]

[[allow]]
what = "constant_output"
names = ["iss_op[3]", "iss_op[4]", "iss_op[5]", "iss_op[52]", "iss_op[53]", "iss_op[99]", "iss_op[101]", "iss_op[149]", "iss_op[195]", "iss_op[196]", "iss_op[244]", "iss_op[291]"]
reason = "an op routed to slot s carries s in its slot field (op bits 5:3), so the slot-field bits that are 0 in s read 0 in every cycle"

# the measured window of the workload run
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
