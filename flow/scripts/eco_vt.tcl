# Setup ECO, leakage recovery and hold steps on the routed, filled database:
# threshold-voltage swaps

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

# A level without IFU_ECO_SETUP_MARGIN runs only the leakage recovery below.
set ::eco_vt_setup [info exists ::env(IFU_ECO_SETUP_MARGIN)]
if {$::eco_vt_setup} {
  set ::eco_vt_setup_margin $::env(IFU_ECO_SETUP_MARGIN)
  set ::eco_vt_boundary_margin $::env(IFU_ECO_BOUNDARY_MARGIN)
  set ::eco_vt_hold_margin $::env(IFU_ECO_HOLD_MARGIN)
  set ::eco_vt_rounds [expr {[info exists ::env(IFU_ECO_ROUNDS)] ? $::env(IFU_ECO_ROUNDS) : 6}]
} else {
  set ::eco_vt_rounds 0
}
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
  if {$::eco_vt_partition eq ""} {
    return 0
  }
  return [string match "$::eco_vt_partition/*" [get_full_name [get_property $path endpoint]]]
}

# the worst slack of the paths into the partition, in ps
proc ::eco_vt_boundary_worst {} {
  if {[get_cells -quiet $::eco_vt_partition] eq ""} {
    return "none"
  }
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

set limit [expr {0.95 * 320}]
set_max_transition $limit [current_design]
set report [file join $::env(RESULTS_DIR) eco_vt_slew.txt]

if {$::eco_vt_setup} {
  # slew: the driver of each pin over 95% of its limit takes its SLVT twin
  # Run 23 left 28 loads of one BUFx10 13 ps over the 320 ps limit at FF in
  # sign-off, after the flow's repair had aimed 10% under it.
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
}

puts "ECO: [llength $::eco_vt_swapped] cells swapped to SLVT, $::eco_vt_undone undone for hold,\
  $::eco_vt_skipped left for hold"

# leakage recovery
# With IFU_VT_RECOVERY_MARGIN (ps) set, every SLVT cell outside the clock tree
# whose setup slack at the slow corner is above that margin takes its RVT
# twin, all at once. Then, in rounds, each swapped cell whose own slack or
# the slack of a cell driving it is under the margin steps back, RVT to LVT
# and LVT to SLVT, until none is under it. A cell that the setup ECO or the
# slew swaps above have just taken to SLVT stays. A higher threshold only
# slows a cell, so hold can only gain. The slew check is repeated at the
# end, and the driver of a pin then over 95% of the limit goes back to SLVT.
proc ::eco_vt_setup_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the setup slack through a cell and through the drivers of its inputs, which
# see its input capacitance
proc ::eco_vt_local_slack {inst} {
  set worst [::eco_vt_setup_slack $inst]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set slack [get_property $driver slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

if {[info exists ::env(IFU_VT_RECOVERY_MARGIN)]} {
  set margin $::env(IFU_VT_RECOVERY_MARGIN)
  set keep {}
  foreach entry $::eco_vt_swapped {
    dict set keep [lindex $entry 0] 1
  }
  set slvt_cells 0
  set recovered {}
  foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {![regexp {^(.+_ASAP7_75t_)SL$} $master -> base]} {
      continue
    }
    if {[get_pins -quiet -of_objects $inst -filter "direction == output"] eq ""} {
      continue
    }
    incr slvt_cells
    set name [get_full_name $inst]
    if {[::eco_vt_clock_cell $name $master] || [dict exists $keep [[sta::sta_to_db_inst $inst] getName]]} {
      continue
    }
    if {[[ord::get_db] findMaster ${base}R] eq "NULL" || [[ord::get_db] findMaster ${base}L] eq "NULL"} {
      continue
    }
    # A port drives a net without a driver pin to time, so cells on input
    # ports stay.
    set on_port 0
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]] ne ""} {
        set on_port 1
      }
    }
    if {!$on_port && [::eco_vt_setup_slack $inst] > $margin} {
      dict set recovered $name [list $inst $master R $base]
    }
  }
  set candidates [dict size $recovered]
  set worst_before [::eco_vt_worst max]
  dict for {name entry} $recovered {
    lassign $entry inst master vt base
    replace_cell $inst ${base}R
  }

  # step back where the margin is not kept
  for {set round 1} {$round <= 4} {incr round} {
    set back {}
    dict for {name entry} $recovered {
      if {[::eco_vt_local_slack [lindex $entry 0]] < $margin} {
        lappend back $name
      }
    }
    puts "VT recovery round $round: [dict size $recovered] cells above SLVT, [llength $back] under $margin ps"
    if {[llength $back] == 0} {
      break
    }
    foreach name $back {
      lassign [dict get $recovered $name] inst master vt base
      if {$vt eq "R"} {
        replace_cell $inst ${base}L
        dict set recovered $name [list $inst $master L $base]
      } else {
        replace_cell $inst $master
        dict unset recovered $name
      }
    }
  }

  # Where the worst path still lost slack, the swapped cells in its
  # endpoint's fan-in step back to SLVT. A slower side input of a gate on the
  # path slows the path's transition without being on it (run 26's partition
  # lost 0.2 ps on the clock gate's enable so).
  set guarded 0
  for {set round 1} {$round <= 10} {incr round} {
    set worst [::eco_vt_worst max]
    if {$worst >= min($worst_before, $margin) - 0.05} {
      break
    }
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack \
      -endpoint_path_count 1] 0]
    set neighbours {}
    foreach cell [get_fanin -to [get_property $path endpoint] -only_cells -flat] {
      dict set neighbours [get_full_name $cell] 1
    }
    set reverted 0
    foreach name [dict keys $neighbours] {
      if {[dict exists $recovered $name]} {
        lassign [dict get $recovered $name] inst master
        replace_cell $inst $master
        dict unset recovered $name
        incr reverted
        incr guarded
      }
    }
    puts [format "VT recovery guard %d: worst %.1f ps against %.1f before, %d cells back to SLVT" \
      $round $worst $worst_before $reverted]
    if {$reverted == 0} {
      report_checks -path_delay max -fields {slew cap input_pins} -digits 1
      break
    }
  }

  # slew once more
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set lines [split [read $stream] \n]
  close $stream
  file delete $report
  set slew_undone 0
  foreach line $lines {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set driver_name [get_full_name [$driver instance]]
      if {[dict exists $recovered $driver_name]} {
        lassign [dict get $recovered $driver_name] inst master
        replace_cell $inst $master
        dict unset recovered $driver_name
        incr slew_undone
      }
    }
  }
  set to_rvt 0
  dict for {name entry} $recovered {
    lassign $entry inst master vt base
    lappend ::eco_vt_swapped [list [[sta::sta_to_db_inst $inst] getName] $master ${base}$vt]
    if {$vt eq "R"} {
      incr to_rvt
    }
  }
  puts "VT recovery: $slvt_cells SLVT cells, $candidates with more than $margin ps of setup slack,\
    [dict size $recovered] taken back ($to_rvt to RVT), $guarded kept for the worst path,\
    $slew_undone undone for slew"
  ::eco_vt_report "after the leakage recovery"
}

# hold by threshold voltage
# With IFU_VT_HOLD_MARGIN (ps) set, each endpoint whose hold slack at the
# fast corner is under that margin has the cells of its worst min path taken
# one threshold step slower, SLVT to LVT and LVT to RVT, in rounds, until it
# keeps the margin. A cell steps only where its setup slack at the slow
# corner, through it and through the drivers of its inputs, stays above
# IFU_VT_HOLD_SETUP_MARGIN (ps). Run 27's top left global route with 11 ps
# on a register-to-register-file write path and reached sign-off at +3.1 ps
# with the same wires and extraction that this script times (3.1 ps here as
# well), where only cells change and no wire is touched. Where the worst
# setup path then lost slack, the stepped cells in its endpoint's fan-in go
# back, and so does a stepped driver of a pin over 95% of the slew limit.
proc ::eco_vt_slower {master} {
  if {[regexp {^(.+_ASAP7_75t_)(SL|L)$} $master -> base vt]} {
    set slower [expr {$vt eq "SL" ? "L" : "R"}]
    if {[[ord::get_db] findMaster ${base}$slower] ne "NULL"} {
      return ${base}$slower
    }
  }
  return ""
}

if {[info exists ::env(IFU_VT_HOLD_MARGIN)]} {
  set hold_margin $::env(IFU_VT_HOLD_MARGIN)
  set setup_floor $::env(IFU_VT_HOLD_SETUP_MARGIN)
  set worst_before [::eco_vt_worst max]
  # each stepped cell: instance and its cell before this stage
  set stepped {}
  set rounds 0
  for {set round 1} {$round <= 8} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $hold_margin]
    set under {}
    foreach path $paths {
      if {[get_property $path slack] < $hold_margin} {
        lappend under $path
      }
    }
    if {[llength $under] == 0} {
      break
    }
    # the paths' cells first, each once, since a swap retimes and the
    # timer's paths are then gone
    set candidates {}
    foreach path $under {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [$pin instance]
        if {$inst eq "NULL" || [get_property $pin direction] ne "output"} {
          continue
        }
        set name [get_full_name $inst]
        if {![dict exists $candidates $name]} {
          dict set candidates $name $inst
        }
      }
    }
    set swaps 0
    set blocked 0
    dict for {name inst} $candidates {
      set master [get_property $inst ref_name]
      set slower [::eco_vt_slower $master]
      if {$slower eq "" || [::eco_vt_clock_cell $name $master]} {
        continue
      }
      if {[::eco_vt_local_slack $inst] < $setup_floor} {
        incr blocked
        continue
      }
      if {![dict exists $stepped $name]} {
        dict set stepped $name [list $inst $master]
      }
      replace_cell $inst $slower
      incr swaps
    }
    incr rounds
    puts [format "VT hold round %d: %d endpoints under %.1f ps, %d cells a step slower,\
      %d kept for setup, worst hold %.1f ps" $round [llength $under] $hold_margin $swaps \
      $blocked [::eco_vt_worst min]]
    if {$swaps == 0} {
      break
    }
  }

  # setup guard, as in the leakage recovery
  set guarded 0
  for {set round 1} {$round <= 10} {incr round} {
    set worst [::eco_vt_worst max]
    if {$worst >= min($worst_before, $setup_floor) - 0.05} {
      break
    }
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack \
      -endpoint_path_count 1] 0]
    set reverted 0
    foreach cell [get_fanin -to [get_property $path endpoint] -only_cells -flat] {
      set name [get_full_name $cell]
      if {[dict exists $stepped $name]} {
        lassign [dict get $stepped $name] inst master
        replace_cell $inst $master
        dict unset stepped $name
        incr reverted
        incr guarded
      }
    }
    puts [format "VT hold guard %d: worst setup %.1f ps against %.1f before, %d cells back" \
      $round $worst $worst_before $reverted]
    if {$reverted == 0} {
      break
    }
  }

  # slew
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set lines [split [read $stream] \n]
  close $stream
  file delete $report
  set slew_undone 0
  foreach line $lines {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set driver_name [get_full_name [$driver instance]]
      if {[dict exists $stepped $driver_name]} {
        lassign [dict get $stepped $driver_name] inst master
        replace_cell $inst $master
        dict unset stepped $driver_name
        incr slew_undone
      }
    }
  }
  dict for {name entry} $stepped {
    lassign $entry inst master
    lappend ::eco_vt_swapped [list [[sta::sta_to_db_inst $inst] getName] $master \
      [get_property $inst ref_name]]
  }
  puts "VT hold: [dict size $stepped] cells slower after $rounds rounds, $guarded back for setup,\
    $slew_undone back for slew"
  ::eco_vt_report "after the hold steps"
}

# one line a swap, in order: instance, old cell, new cell
set stream [open $::env(IFU_ECO_SWAPS) w]
foreach entry $::eco_vt_swapped {
  puts $stream [join $entry " "]
}
close $stream
