# Setup ECO on the routed, filled database: threshold-voltage swaps

# The final stage (final_report.tcl) runs this script in an OpenROAD process
# of its own, when the level sets IFU_ECO_SETUP_MARGIN (ps), and applies the
# swaps that it writes to the database ahead of the final database, netlist
# and GDS. Extraction orders the routed wires again, which moves a few stubs
# of a few nanometres into a form that the GDS merge drops, so the final
# stage's own database is never extracted before it is written.
#
# Cells on the worst path to each endpoint under the margin at the slow
# corner take their SLVT twin. A path into the partition takes the wider
# IFU_ECO_BOUNDARY_MARGIN, since flat timing of both levels reads such paths
# worse than the partition's timing view does. In the kit's LEFs a twin
# differs from its RVT or LVT cell only in the threshold-voltage layer, so no
# cell moves, no pin changes and no wire is touched: the GDS merge picks up
# the new cells. A swap is undone when the cell then drives a fast-corner
# hold path under IFU_ECO_HOLD_MARGIN (ps), and a cell already under that
# margin plus ten picoseconds is left alone. Clock-tree cells and macros are
# never swapped.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set ::eco_vt_setup_margin $::env(IFU_ECO_SETUP_MARGIN)
set ::eco_vt_boundary_margin $::env(IFU_ECO_BOUNDARY_MARGIN)
set ::eco_vt_hold_margin $::env(IFU_ECO_HOLD_MARGIN)
set ::eco_vt_rounds [expr {[info exists ::env(IFU_ECO_ROUNDS)] ? $::env(IFU_ECO_ROUNDS) : 6}]
set ::eco_vt_partition u_predictor

# timing on the routed wires
# One extraction is read for each corner, as sign-off reads its own.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::eco_vt_spef [file join $::env(RESULTS_DIR) eco_vt.spef]
write_spef $::eco_vt_spef
foreach corner {slow fast} {
  read_spef -corner $corner $::eco_vt_spef
}
file delete $::eco_vt_spef

proc ::eco_vt_twin {master} {
  if {[regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> base]} {
    set twin ${base}SL
    if {[[ord::get_db] findMaster $twin] ne "NULL"} {
      return $twin
    }
  }
  return ""
}

# the worst min slack over a cell's output pins, in ps
proc ::eco_vt_hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the tree's buffers and gates, which a data path's points do not reach but
# which are kept out by name and cell as well
proc ::eco_vt_clock_cell {name master} {
  return [expr {[regexp {^(clkbuf|delaybuf|clkload|clk_)} $name]
                || [string match ICG* $master]}]
}

# worst slack of a kind, in ps
proc ::eco_vt_worst {kind} {
  set path [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack \
    -endpoint_path_count 1] 0]
  return [get_property $path slack]
}

# a path that ends at a pin of the partition
proc ::eco_vt_boundary {path} {
  return [string match "$::eco_vt_partition/*" [get_full_name [get_property $path endpoint]]]
}

# the worst slack of the paths into the partition, in ps
proc ::eco_vt_boundary_worst {} {
  set pins [get_pins $::eco_vt_partition/* -filter "direction == input"]
  set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1 \
    -sort_by_slack -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format %.1f [get_property $path slack]]
}

proc ::eco_vt_report {label} {
  set setup [::eco_vt_worst max]
  set hold [::eco_vt_worst min]
  set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  puts [format "ECO %s: setup %.1f ps, hold %.1f ps, %d setup endpoints under 0, into the partition %s ps" \
    $label $setup $hold $failing [::eco_vt_boundary_worst]]
}

::eco_vt_report "before"
set ::eco_vt_swapped {}
set ::eco_vt_undone 0
set ::eco_vt_skipped 0
for {set round 1} {$round <= $::eco_vt_rounds} {incr round} {
  set widest [expr {max($::eco_vt_setup_margin, $::eco_vt_boundary_margin)}]
  set paths {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $widest] {
    if {[get_property $path slack] < $::eco_vt_setup_margin
        || ([::eco_vt_boundary $path]
            && [get_property $path slack] < $::eco_vt_boundary_margin)} {
      lappend paths $path
    }
  }
  # candidates on every path, each once
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set name [get_full_name $inst]
      if {[dict exists $candidates $name]} {
        continue
      }
      set master [get_property $inst ref_name]
      set twin [::eco_vt_twin $master]
      if {$twin eq "" || [::eco_vt_clock_cell $name $master]} {
        continue
      }
      dict set candidates $name [list $inst $master $twin]
    }
  }
  set changed {}
  dict for {name cells} $candidates {
    lassign $cells inst master twin
    if {[::eco_vt_hold_slack $inst] < $::eco_vt_hold_margin + 10} {
      incr ::eco_vt_skipped
      continue
    }
    replace_cell $inst $twin
    lappend changed [list $name $inst $master]
  }
  # undo the swaps that leave hold under the margin
  set kept 0
  foreach entry $changed {
    lassign $entry name inst master
    if {[::eco_vt_hold_slack $inst] < $::eco_vt_hold_margin} {
      replace_cell $inst $master
      incr ::eco_vt_undone
    } else {
      lappend ::eco_vt_swapped [list [[sta::sta_to_db_inst $inst] getName] $master \
        [get_property $inst ref_name]]
      incr kept
    }
  }
  puts "ECO round $round: [llength $paths] endpoints under their margins,\
    [dict size $candidates] candidate cells, $kept swapped"
  ::eco_vt_report "after round $round"
  if {$kept == 0} {
    break
  }
}

# slew: the driver of each pin over 95% of its limit takes its SLVT twin
# Run 23 left 28 loads of one BUFx10 13 ps over the 320 ps limit at FF in
# sign-off, after the flow's repair had aimed 10% under it.
set limit [expr {0.95 * 320}]
set_max_transition $limit [current_design]
set report [file join $::env(RESULTS_DIR) eco_vt_slew.txt]
report_check_types -max_slew -violators > $report
set stream [open $report]
set lines [split [read $stream] \n]
close $stream
file delete $report
set drivers {}
foreach line $lines {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [$driver instance]
    dict set drivers [get_full_name $inst] $inst
  }
}
set slew_swaps 0
dict for {name inst} $drivers {
  set master [get_property $inst ref_name]
  set twin [::eco_vt_twin $master]
  if {$twin eq "" || [::eco_vt_clock_cell $name $master]} {
    continue
  }
  replace_cell $inst $twin
  if {[::eco_vt_hold_slack $inst] < $::eco_vt_hold_margin} {
    replace_cell $inst $master
    incr ::eco_vt_undone
    continue
  }
  lappend ::eco_vt_swapped [list [[sta::sta_to_db_inst $inst] getName] $master $twin]
  incr slew_swaps
}
puts "ECO slew: [dict size $drivers] drivers of pins over [format %.0f $limit] ps, $slew_swaps swapped"
::eco_vt_report "after the slew swaps"

puts "ECO: [llength $::eco_vt_swapped] cells swapped to SLVT, $::eco_vt_undone undone for hold,\
  $::eco_vt_skipped left for hold"
# one line a swap: instance, old cell, new cell
set stream [open $::env(IFU_ECO_SWAPS) w]
foreach entry $::eco_vt_swapped {
  puts $stream [join $entry " "]
}
close $stream
