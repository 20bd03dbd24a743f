# Early static IR drop at the peak load, on a placed level

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(IR_STAGE)
load_design $stage.odb $stage.sdc

set level $::env(DESIGN_NAME)
set block [ord::get_db_block]
set out $::env(WORK_HOME)/ir
file mkdir $out

# The platform gives M8 and M9 no resistance (PSM-0021). These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# peak load
# Full bundles and the predictor read and written every cycle: every net is
# taken to toggle in one cycle of five. The register files count at the
# plan's peak figures, and the partition at the total of its own run.
set_power_activity -global -activity 0.2
set macro_power {fakeregfile_128x64 3.0e-3 fakeregfile_64x64 2.0e-3}
if {$level eq "ifu"} {
  set stream [open $::env(PROJECT_DIR)/build/ifu_predictor/ir/power_w.txt]
  dict set macro_power ifu_predictor [string trim [read $stream]]
  close $stream
}
set macros_w 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set power [dict get $macro_power $master]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set macros_w [expr {$macros_w + $power}]
  }
}

# report_power counts the register files by their own Liberty tables, so
# their share is taken out of the cell figure.
report_power
set scene [sta::cmd_scene]
set cells_w [lindex [sta::design_power $scene] 3]
foreach inst [$block getInsts] {
  if {[dict exists $macro_power [[$inst getMaster] getName]]} {
    set liberty_w [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
    set cells_w [expr {$cells_w - $liberty_w}]
  }
}
set total_w [expr {$cells_w + $macros_w}]
puts [format "Peak load: cells %.2f mW, macros %.2f mW, total %.2f mW" \
  [expr {$cells_w * 1e3}] [expr {$macros_w * 1e3}] [expr {$total_w * 1e3}]]
if {$level eq "ifu_predictor"} {
  set stream [open $out/power_w.txt w]
  puts $stream $total_w
  close $stream
}

# supplies
# Typical corner, whose 0.7 V is also sign-off's power corner.
set supply 0.7
if {$level eq "ifu"} {
  set rails {VDD VSS VDD_PRED}
} else {
  set rails {VDD_PRED VSS}
}

# sources
# At the top each rail is fed at its bump sites, one 16 um source each on
# the M9 straps under it. The partition is fed over the whole of its M8 pins,
# as sign-off feeds a hardened block. A line of the source file is x, y, size (um) and
# the rail's voltage.
set sources {}
if {$level eq "ifu"} {
  set stream [open $::env(PROJECT_DIR)/flow/ifu/bumps.csv]
  gets $stream
  while {[gets $stream line] > 0} {
    lassign [split $line ,] site x y rail
    set voltage [expr {$rail eq "VSS" ? 0.0 : $supply}]
    dict lappend sources $rail "$x,$y,16,$voltage"
  }
  close $stream
}

foreach rail $rails {
  set voltage [expr {$rail eq "VSS" ? 0.0 : $supply}]
  set_pdnsim_net_voltage -net $rail -voltage $voltage
  set options [list -net $rail -voltage_file $out/$rail.voltage.csv]
  if {[dict exists $sources $rail]} {
    set file $out/$rail.vsrc
    set stream [open $file w]
    puts $stream [join [dict get $sources $rail] \n]
    close $stream
    lappend options -vsrc $file
  } else {
    lappend options -source_type FULL
  }
  analyze_power_grid {*}$options

  # worst drop at the instance pins
  set stream [open $out/$rail.voltage.csv]
  gets $stream
  set worst 0.0
  while {[gets $stream line] > 0} {
    set drop [expr {abs([lindex [split $line ,] end] - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $stream
  puts [format "IR drop %s: worst %.2f mV, %.2f%% of %.2f V" \
    $rail [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $supply]
}
