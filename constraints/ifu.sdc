# ifu top-level constraints (ps, fF)

# Sign-off names the mode. The flow's own mode is func_pred_on with the test
# controls and the clamps left free, so that shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func_pred_on func_pred_off scan_shift}} {
  error "ifu.sdc: no mode $mode"
}

# clk
set period 1176
if {$mode eq "scan_shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clk and ring_clk crossings
# The clocks are asynchronous, so hold is not checked. CTRL and BIST_CTRL bits
# end on two-flop synchronizers, and each bit is a level of its own, so no
# bound keeps them together. The bound of one clk cycle keeps each path well
# inside a cycle of the sampling clock.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1176
# Hold across the crossing is meaningless, as above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The BIST status word changes only at the clk edge that toggles its
# acknowledge, or while the clk side sees ring_rst_n, when the ring side takes
# no word. The ring side takes it, also into a read's answer, two ring_clk
# edges after the acknowledge toggles, through a two-flop synchronizer, and no
# earlier than a ring_clk cycle after ring_rst_n ends, which the clk side sees
# within three clk edges. The bound keeps the word settled long before that
# edge.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1176
# Hold across the crossing is meaningless, as above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# asynchronous resets
# rst_n and ring_rst_n are asserted asynchronously at the reset synchronizers
# and at the outputs that drop with them. The bound keeps that within a clk
# cycle.
set_max_delay -from [get_ports rst_n] $period
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n, bounded as rst_n is.
set_max_delay -from [get_ports ring_rst_n] $period
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports ring_rst_n]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The loop-buffer macros have a typical view only, so their delays take 10%
# and their checks are 10% longer at both ends.
set register_files [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files
set_timing_derate -early 1.10 -cell_check $register_files
set_timing_derate -late 1.10 -cell_check $register_files

# test controls
if {$mode in {func_pred_on func_pred_off}} {
  # Scan and test mode are held off in function.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "scan_shift"} {
  # The tester holds scan_en and test_mode high through shift.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# predictor off
if {$mode eq "func_pred_off"} {
  set clamp_enables [get_cells {u_ring.u_control_sync.q[0]* u_ring.u_control_sync.q[1]*}]
  # With VDD_PRED removed both clamp enables are set. The synchronized
  # PRED_ISO and PRED_STATUS_ISO flops have only an inverted output, so 0
  # there is 1.
  set_case_analysis 0 [get_pins -of_objects $clamp_enables -filter "direction == output"]
}

# drivers and loads
# The views for the core are written without a driver, because
# write_timing_model would add the clock driver's delay to every arc.
if {![info exists ::env(IFU_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_ring_clk [at_mean_arrival ring_clk]

# north, instruction cache
set cache_in [get_ports {ic_req_ready ic_rsp_valid ic_rsp_data* ic_rsp_error}]
set_input_delay {*}$on_clk -max 530 $cache_in
set_input_delay {*}$on_clk -min 0 $cache_in
set cache_out [get_ports {ic_req_valid ic_req_addr* ic_rsp_ready}]
set_output_delay {*}$on_clk -max 470 $cache_out
set_output_delay {*}$on_clk -min 0 $cache_out

# south, issue slots and stall
set_input_delay {*}$on_clk -max 590 [get_ports iss_stall]
set_input_delay {*}$on_clk -min 0 [get_ports iss_stall]
set issue [get_ports {iss_valid* iss_op* iss_pc* iss_next_pc* iss_pred* iss_loop_count* iss_fault*}]
set_output_delay {*}$on_clk -max 530 $issue
set_output_delay {*}$on_clk -min 0 $issue

# west, execute
set_input_delay {*}$on_clk -max 640 [get_ports ex_*]
set_input_delay {*}$on_clk -min 0 [get_ports ex_*]

# east, ring
set ring_in [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$on_ring_clk -max 4000 $ring_in
set_input_delay {*}$on_ring_clk -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$on_ring_clk -max 4000 $ring_out
set_output_delay {*}$on_ring_clk -min 0 $ring_out

# east, test
# Scan ports get 40% of their clock's period in every mode, which is the east
# edge's 4 ns in shift. Chain 5 is the ring_clk chain.
set test_budget [expr {0.4 * $period}]
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[6] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[6] scan_out[7]}]
set_input_delay {*}$on_clk -max $test_budget $clk_scan_in
set_input_delay {*}$on_clk -min 0 $clk_scan_in
set_output_delay {*}$on_clk -max $test_budget $clk_scan_out
set_output_delay {*}$on_clk -min 0 $clk_scan_out
set_input_delay {*}$on_ring_clk -max 4000 [get_ports {scan_in[5]}]
set_input_delay {*}$on_ring_clk -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$on_ring_clk -max 4000 [get_ports {scan_out[5]}]
set_output_delay {*}$on_ring_clk -min 0 [get_ports {scan_out[5]}]

# Outside function the test controls are free and timed like the scan ports.
if {$mode ni {func_pred_on func_pred_off}} {
  set_input_delay {*}$on_clk -max $test_budget [get_ports {scan_en test_mode}]
  set_input_delay {*}$on_clk -min 0 [get_ports {scan_en test_mode}]
}

# In function scan_en and test_mode are held at 0, and shift runs at 100 MHz,
# so in the flow's own mode their paths get eight clk cycles. At one cycle
# the scan-enable tree took most of the repair after the clock tree.
if {$mode eq "flow"} {
  set_max_delay -from [get_ports {scan_en test_mode}] [expr {8 * $period}]
}
