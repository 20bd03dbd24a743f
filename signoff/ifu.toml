include = ["signoff/ifu.limits.toml", "signoff/ifu.sources.toml"]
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
report = "build/signoff/ifu_predictor/report.json"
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
names = ["ring_out_data[15]", "ring_out_data[16]", "ring_out_data[18]", "ring_out_data[20]", "ring_out_data[21]", "ring_out_data[22]", "ring_out_data[23]", "ring_out_data[29]", "ring_out_data[30]", "ring_out_data[31]"]
reason = "no ring register has these bits, and the ID register's value has them at 0"

[[allow]]
what = "unread_input"
names = ["ring_in_data[*]"]
reason = "write data above bit 3 has no register field to land in: CTRL uses bits 3:0 and BIST_CTRL bits 1:0"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.bist_ctrl_q", "u_ring.ctrl_q", "u_ring.status_request_q", "u_ring.status_ack_q", "u_ring_reset_sync.reset_out"]
reason = "CTRL and BIST_CTRL bits reach clk through two-stage synchronizers, each bit a level of its own that holds for many clk cycles; the BIST status request and acknowledge are one-bit toggles, each through a two-stage synchronizer; the synchronized ring reset reaches clk as a level through a two-stage synchronizer, only to let the held status word be loaded while the ring side takes none"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_q"]
reason = "the held BIST status word changes only at the clk edge that toggles the acknowledge, under rst_n too, or while the clk side sees ring_rst_n through a two-stage synchronizer; the ring side takes it, into its word register, its start masks or a read's answer, only after the acknowledge has crossed its two-stage synchronizer and never under ring_rst_n, and its first take after ring_rst_n comes a ring_clk cycle after the reset ends, when the clk side has stopped loading, so every bit is settled when it is sampled"

# resets from random register contents; random initialisation is a run-time option
[[extra_bench]]
top = "ifu_tb"
files = ["tb/models/fakeregfile_128x64.sv", "tb/models/fakeregfile_64x64.sv", "tb/ifu_model.sv", "tb/ifu_programs.sv", "tb/ifu_tb.sv"]
plusargs = ["+test=cold +order=together +verilator+rand+reset+2", "+test=cold +order=clk +verilator+rand+reset+2 +verilator+seed+2", "+test=cold +order=ring +verilator+rand+reset+2 +verilator+seed+3"]

# the measured window of the workload run
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
