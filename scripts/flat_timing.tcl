# Flat timing of ifu and ifu_predictor, one mode and corner a session
#   sta -exit scripts/flat_timing.tcl, with FLAT_* and SIGNOFF_MODE set by flat_timing.sh

# The clock measurement loads its flat view through this script too.
if {![info exists ::check]} {
  set ::check flat_timing
}

proc fail {message} {
  puts "FAIL $::check: $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file readable $path]} {
    fail "$name: cannot read $path"
  }
  return $path
}

proc attempt {what args} {
  if {[catch {uplevel #0 $args} message]} {
    fail "$what: $message"
  }
}

set corner [need FLAT_CORNER]
if {$corner ni {slow fast}} {
  fail "FLAT_CORNER is $corner, not slow or fast"
}
set corner_label [dict get {slow SS fast FF} $corner]
set timing_mode [need SIGNOFF_MODE]
set platform [need FLOW_HOME]/platforms/asap7

# libraries of the one corner
# The kit puts timing groups on some output pins, which is harmless.
suppress_msg 1212
set cell_libs [need FLAT_LIBS]
foreach lib $cell_libs {
  if {![file readable $lib]} {
    fail "cannot read $lib"
  }
  attempt "cannot read $lib" read_liberty $lib
}

# The register files have a typical view only, which serves every corner.
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  set lib $platform/lib/NLDM/$macro.lib
  if {![file readable $lib]} {
    fail "cannot read $lib"
  }
  attempt "cannot read $lib" read_liberty $lib
}

# netlists
# The partition's netlist defines module ifu_predictor, so u_predictor links
# to its cells and not to the abstract.
attempt "cannot read the top netlist" read_verilog [need_file FLAT_TOP_NETLIST]
attempt "cannot read the partition netlist" read_verilog [need_file FLAT_PARTITION_NETLIST]
attempt "cannot link ifu" link_design -no_black_boxes ifu
if {![sta::network_is_linked]} {
  fail "ifu did not link, see the missing modules above"
}
set partition [get_cells -quiet u_predictor]
if {$partition eq "" || [get_property $partition ref_name] ne "ifu_predictor"} {
  fail "no u_predictor instance of ifu_predictor in the top netlist"
}
if {[llength [get_cells -quiet u_predictor/*]] == 0} {
  fail "u_predictor is empty, so the partition netlist did not link"
}

# parasitics
attempt "cannot read the top SPEF" read_spef [need_file FLAT_TOP_SPEF]
attempt "cannot read the partition SPEF" read_spef -path u_predictor [need_file FLAT_PARTITION_SPEF]

# Every driver with a load must be annotated. Floating outputs (clock-tree
# load cells, unread input ports) have no net and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no parasitic annotation summary"
}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "unannotated driver $name is not in the design"
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  if {$net ne "NULL" && [llength [sta::net_load_pins $net]] > 0} {
    lappend missing $name
  }
}

if {$partial > 0 || [llength $missing] > 0} {
  fail "$partial partly and [llength $missing] wholly unannotated drivers, first [lrange $missing 0 4]"
}

# Load-only sessions (clock measurement) stop here, before the constraints.
if {[info exists ::flat_load_only]} {
  return
}

# constraints
# The top's SDC derates only the loop-buffer macros. The predictor's register
# files get the same 10% here, as the partition's own SDC gives them.
set predictor_macros [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $predictor_macros
set_timing_derate -late 1.10 -cell_delay $predictor_macros
set_timing_derate -early 1.10 -cell_check $predictor_macros
set_timing_derate -late 1.10 -cell_check $predictor_macros

set ::clock_tree_built 1
attempt "cannot read the constraints" read_sdc [need_file FLAT_SDC]
set_propagated_clock [all_clocks]

# Loads of a net beyond its buffers and inverters, with the value that each
# sees when the driver holds value
proc tree_loads {driver value} {
  set loads {}
  set net [$driver net]
  if {$net eq "NULL" && [$driver term] ne "NULL"} {
    set net [[$driver term] net]
  }
  if {$net eq "NULL"} {
    return $loads
  }
  foreach load [sta::net_load_pins $net] {
    set cell [get_property [get_cells -of_objects $load] ref_name]
    if {[regexp {^(BUF|HB|INV)} $cell]} {
      set next [expr {[string match INV* $cell] ? !$value : $value}]
      foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        lappend loads {*}[tree_loads $output $next]
      }
    } else {
      lappend loads $load $value
    }
  }
  return $loads
}

# In shift the SDC holds scan_en at 1, and OpenSTA then passes no clock edge
# through an ICG whose SE is constant, which would leave every gated register
# untimed. The case is moved from the port to the leaves of the scan_en tree,
# and the clock gates' SE pins are left free, which is the gate's own
# behaviour in shift (always open). The port stays still through shift, so
# its paths remain untimed as under the case.
set freed_gates 0
set held_leaves 0
if {[llength [get_ports -quiet scan_en]] > 0
    && [sta::pin_sim_logic_value [sta::find_pin scan_en]] eq "1"} {
  set leaves [tree_loads [sta::find_pin scan_en] 1]
  if {[llength $leaves] == 0} {
    fail "$timing_mode $corner_label: scan_en reaches no cell"
  }
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  foreach {pin value} $leaves {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr freed_gates
    } else {
      set_case_analysis $value $pin
      incr held_leaves
    }
  }
}

# Every register must see its clock.
sta::worst_slack_cmd max
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] eq "NULL"} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] > 0} {
  fail "$timing_mode $corner_label: [llength $unclocked] register clock pins see no clock, first [lrange $unclocked 0 2]"
}

# worst setup and hold
proc ns {value} {
  return [format "%.3f" [expr {$value / 1000.0}]]
}

# A path end lives only until the next search, so it is described at once.
proc worst_path {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side {*}$args] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return [list - - -]
  }
  return [list [ns [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

lassign [worst_path max] setup_slack setup_from setup_to
lassign [worst_path min] hold_slack hold_from hold_to
if {$setup_slack eq "-" || $hold_slack eq "-"} {
  fail "$timing_mode $corner_label: no constrained paths"
}

# across the partition boundary
set boundary [get_pins u_predictor/*]
lassign [worst_path max -through $boundary] boundary_setup
lassign [worst_path min -through $boundary] boundary_hold

# result line and reports
set out [need FLAT_OUT]
file mkdir $out
set stem $out/${timing_mode}_$corner_label

set stream [open $stem.result w]
puts $stream [join [list $timing_mode $corner_label $setup_slack $setup_from $setup_to \
  $hold_slack $hold_from $hold_to $boundary_setup $boundary_hold] "\t"]
close $stream

# The port budgets count from the register nearest the mean clock arrival.
# Flat, that mean also takes in the partition's flops and the register files,
# which the top's own sign-off leaves out, so both figures are reported.
sta::redirect_file_begin $stem.rpt
puts "flat timing of ifu with ifu_predictor, mode $timing_mode, corner $corner_label"
if {$freed_gates > 0} {
  puts "scan_en case moved to $held_leaves leaf pins, SE of $freed_gates clock gates left free"
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set top_arrivals {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match u_predictor/* [get_full_name $pin]]
        || [string match fakeregfile* [get_property $cell ref_name]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late ne "NULL" && $early ne "NULL"} {
      lappend top_arrivals [expr {([$late arrival] + [$early arrival]) * 0.5e12}]
    }
  }
  set top_mean "-"
  if {[llength $top_arrivals] > 0} {
    set top_mean [format "%.1f" [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]]
  }
  puts [format "mean clock arrival of %s: %.1f ps flat, %s ps over the top's own flops" \
    $name [mean_clock_arrival $name] $top_mean]
}
puts "\n== worst setup"
report_checks -path_delay max -format full_clock_expanded -digits 1
puts "\n== worst hold"
report_checks -path_delay min -format full_clock_expanded -digits 1
puts "\n== across the partition boundary"
report_checks -path_delay max -through $boundary -format full_clock_expanded -digits 1
report_checks -path_delay min -through $boundary -format full_clock_expanded -digits 1
puts "\n== endpoints by group"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
puts "\n== constraint checks"
check_setup -verbose
sta::redirect_file_end

# Hold slack through each hold-repair cell (hold*), for the hold breakdown
# (scripts/breakdown.py)
set stream [open $stem.hold_cells.tsv w]
foreach cell [get_cells -hierarchical -quiet *] {
  if {[get_property $cell is_hierarchical] || ![regexp {^hold\d+$} [get_name $cell]]} {
    continue
  }
  set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  set slack [get_property $output slack_min]
  if {$slack eq "" || abs($slack) > 1e6} {
    set slack -
  } else {
    set slack [format "%.2f" $slack]
  }
  puts $stream "[get_full_name $cell]\t$slack"
}
close $stream

puts "flat_timing $timing_mode $corner_label: setup $setup_slack ns ($setup_from -> $setup_to),\
 hold $hold_slack ns ($hold_from -> $hold_to), boundary setup $boundary_setup hold $boundary_hold"
