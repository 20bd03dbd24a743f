include = ["signoff/ifu_predictor.limits.toml", "signoff/ifu_predictor.sources.toml"]
design = "designs/ifu_predictor.json"
patience = 3

[vars]
work = "build/ifu_predictor"

[files]
synth = "$work/results/asap7/ifu_predictor/base/1_2_yosys.v"
odb = "$work/results/asap7/ifu_predictor/base/6_final.odb"
gds = "$work/results/asap7/ifu_predictor/base/6_final.gds"

# main mode first
[[mode]]
name = "func_pred_on"
sdc = ["constraints/ifu_predictor.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ifu_predictor.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lookup_en"
input_ns = [0.0, 0.2]

[[timing.port]]
name = "lookup_*"
input_ns = [0.0, 0.79]

[[timing.port]]
name = "fetch_*"
input_ns = [0.0, 0.8]

[[timing.port]]
name = "reset"
input_ns = [0.0, 0.2]

[[timing.port]]
name = "restore_*"
input_ns = [0.0, 0.2]

[[timing.port]]
name = "update_*"
input_ns = [0.0, 0.2]

[[timing.port]]
name = "bist_start"
input_ns = [0.0, 0.2]

[[timing.port]]
name = "pred_*"
output_ns = [0.0, 0.646]

[[timing.port]]
name = "bist_*"
output_ns = [0.0, 0.646]

[[timing.port]]
name = "scan_*"
modes = ["func_pred_on"]
input_ns = [0.0, 0.4704]
output_ns = [0.0, 0.4704]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode belongs to the partition's set of scan ports; its clock gate takes scan_en as the test enable, and no other logic of the partition depends on test mode"

# the measured window of the workload run
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
