# ifu_predictor partition constraints (ps, fF)

# Sign-off names the mode. The flow's own mode is func_pred_on with the test
# controls left free, so that shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func_pred_on scan_shift}} {
  error "ifu_predictor.sdc: no mode $mode at this level"
}

# clk
set period 1176
if {$mode eq "scan_shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their delays take 10% and
# their checks are 10% longer at both ends.
set register_files [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files
set_timing_derate -early 1.10 -cell_check $register_files
set_timing_derate -late 1.10 -cell_check $register_files

# test controls
if {$mode eq "func_pred_on"} {
  # Scan and test mode are held off in function.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "scan_shift"} {
  # The tester holds scan_en and test_mode high through shift.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# drivers and loads
# The views for the top are written without a driver, because
# write_timing_model would add the clock driver's delay to every arc.
if {![info exists ::env(IFU_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# lookup address, from the next-PC mux, at the pins by 790 ps
set lookup [get_ports {lookup_block* lookup_start*}]
set_input_delay {*}$outside -max 790 $lookup
set_input_delay {*}$outside -min 0 $lookup

# fetch handshake, from ic_req_ready
set handshake [get_ports {fetch_*}]
set_input_delay {*}$outside -max 800 $handshake
set_input_delay {*}$outside -min 0 $handshake

# redirect, update, reset, BIST start and the lookup enable, from registers
# at the top
set registered [get_ports {reset restore_* update_* bist_start lookup_en}]
set_input_delay {*}$outside -max 200 $registered
set_input_delay {*}$outside -min 0 $registered

# prediction and BIST status, due at the pins 530 ps after the edge
set results [get_ports {pred_* bist_busy bist_done bist_fail bist_fail_map*}]
set_output_delay {*}$outside -max [expr {1176 - 530}] $results
set_output_delay {*}$outside -min 0 $results

# scan ports
# They get 40% of the period in every mode, which is the top's east edge's
# 4 ns in shift.
set test_budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $test_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Outside function the test controls are free and timed like the scan ports.
if {$mode ne "func_pred_on"} {
  set_input_delay {*}$outside -max $test_budget [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
}

# In function scan_en and test_mode are held at 0, and shift runs at 100 MHz,
# so in the flow's own mode their paths get eight clk cycles. At one cycle
# the scan-enable tree took most of the repair after the clock tree.
if {$mode eq "flow"} {
  set_max_delay -from [get_ports {scan_en test_mode}] [expr {8 * $period}]
}
