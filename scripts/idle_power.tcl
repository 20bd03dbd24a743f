# Standard-cell power of the workload and stalled windows, both levels linked

# design at the typical corner
foreach library $::env(IDLE_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(IDLE_PART_NETLIST)
read_verilog $::env(IDLE_TOP_NETLIST)
link_design ifu

set ::env(SIGNOFF_MODE) func_pred_on
source constraints/ifu.sdc

if {$::env(IDLE_TOP_SPEF) ne ""} {
  read_spef $::env(IDLE_TOP_SPEF)
  read_spef -path u_predictor $::env(IDLE_PART_SPEF)

  # Dummy clock loads and unused inputs have no wires, so a few hundred
  # drivers go without parasitics. Parasitics of another build miss most.
  sta::redirect_string_begin
  report_parasitic_annotation
  set parasitics [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $parasitics -> unannotated]} {
    error "no parasitic annotation report: $parasitics"
  }
  set cell_count [llength [get_cells -hierarchical *]]
  puts "FIGURE drivers_without_parasitics $unannotated"
  if {$unannotated > 0.02 * $cell_count} {
    error "$unannotated drivers have no parasitics"
  }
}

# leaf cells by level
set top_cells {}
set partition_cells {}
set macro_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  if {[string match fakeregfile_* [get_property $cell ref_name]]} {
    lappend macro_cells $cell
  } elseif {[string match u_predictor/* [get_full_name $cell]]} {
    lappend partition_cells $cell
  } else {
    lappend top_cells $cell
  }
}
if {[llength $top_cells] == 0 || [llength $partition_cells] == 0 || [llength $macro_cells] != 9} {
  error "expected cells at both levels and nine register files, found [llength $top_cells],\
    [llength $partition_cells] and [llength $macro_cells]"
}
puts "FIGURE cells_top [llength $top_cells]"
puts "FIGURE cells_partition [llength $partition_cells]"
puts "FIGURE cells_register_files [llength $macro_cells]"

# Cells whose flat names hold the divider come with their pins' activity as
# Tcl, in transitions a second. Lines for the models' inner nets find no pin.
proc set_pin_activity {instance pin density duty} {
  if {[get_cells -quiet $instance] eq ""} {
    error "no cell $instance for its simulated activity"
  }
  foreach object [get_pins -quiet $instance/$pin] {
    sta::set_power_pin_activity $object $density $duty
  }
}

proc total_mw {cells} {
  set scene [sta::cmd_scene]
  set sum 0.0
  foreach cell $cells {
    set sum [expr {$sum + [lindex [sta::instance_power $cell $scene] 3]}]
  }
  return [expr {$sum * 1e3}]
}

# The workload window comes last, so that its activity stays loaded for the
# classes below.
foreach window {idle workload} {
  read_saif -scope $::env(IDLE_SCOPE) $::env(IDLE_OUT)/$window.saif
  source $::env(IDLE_OUT)/$window.activity.tcl

  # Every pin must take its activity from the simulation, as sign-off's
  # power check asks of its workload, or a wrong scope would pass quietly.
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set annotated 0
  unset -nocomplain missing
  foreach {line origin count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
    if {$origin eq "unannotated"} {
      set missing $count
    } else {
      incr annotated $count
    }
  }
  if {![info exists missing] || $annotated == 0} {
    error "no activity annotation report for $window: $annotation"
  }
  set share [expr {100.0 * $annotated / ($annotated + $missing)}]
  puts [format "FIGURE %s_annotated_pct %.2f" $window $share]
  if {$share < 95.0} {
    error [format "%s: only %.1f%% of pins have simulated activity" $window $share]
  }

  puts [format "FIGURE %s_top_mw %.4f" $window [total_mw $top_cells]]
  puts [format "FIGURE %s_partition_mw %.4f" $window [total_mw $partition_cells]]
  puts [format "FIGURE %s_register_files_mw %.4f" $window [total_mw $macro_cells]]
  report_power > $::env(IDLE_OUT)/$window.power.rpt
}

# power by class and hold-repair cells by path, at the workload
source [file join [file dirname [info script]] power_classes.tcl]
