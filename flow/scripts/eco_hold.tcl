# Hold ECO on the routed database, written as the eco variant's 5_route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set eco_dir [file join [file dirname $::env(RESULTS_DIR)] eco]
file mkdir $eco_dir
# Slacks are in the SDC's unit, ps.
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 4}]

# parasitics
# One extraction serves both corners, read for each, so that the fast
# corner's hold is timed on routed wires as sign-off times it.
set ::clock_tree_built 1
source $::env(IFU_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/eco_before.spef
}

proc hold_violators {margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    lappend pins [list [get_property $path endpoint] [get_property $path slack]]
  }
  return $pins
}

puts "Before the ECO:"
report_worst_slack -max
report_worst_slack -min
puts "Hold endpoints under $margin ps: [llength [hold_violators $margin]]"

# snapshot
# Every cell that exists now is locked, so that only the new delay cells
# are legalized, and the nets whose pins change are listed for rerouting.
set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [$inst getPlacementStatus]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set old_nets {}
foreach net [$block getNets] {
  dict set old_nets [$net getName] [net_pins $net]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# insert_buffer legalizes each new cell with the detailed placer, which
# crashes (pointOffMacro) until it has been run once in the session, so it
# runs here with every cell locked.
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}
detailed_placement

# delay cells
# repair_timing stalls on the scan paths from the gated branches into the
# register tree, so each endpoint under the margin gets a chain of delay
# cells sized from its slack, with its own names. HB cells are kept from
# the flow's repair by the platform's list, which does not bind here.
set delay_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set added 0
foreach round {1 2 3} {
  estimate_parasitics -global_routing
  set violators [hold_violators $margin]
  if {[llength $violators] == 0} {
    break
  }
  foreach entry $violators {
    lassign $entry pin slack
    set need [expr {$margin - $slack}]
    # a delay cell must leave the path's setup with room to spare
    set setup [get_property $pin slack_max]
    if {$setup < $need + 20} {
      puts "ECO: [get_full_name $pin] left, hold [format %.1f $slack] ps, setup [format %.1f $setup] ps"
      continue
    }
    # about 12, 18, 25 and 32 ps each at FF with a light load
    if {$need > 25} {
      set cell HB4xp67_ASAP7_75t_R
    } elseif {$need > 16} {
      set cell HB3xp67_ASAP7_75t_R
    } elseif {$need > 9} {
      set cell HB2xp67_ASAP7_75t_R
    } else {
      set cell HB1xp67_ASAP7_75t_R
    }
    insert_buffer -load_pins $pin -buffer_cell $cell \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    incr added
  }
  puts "ECO round $round: [llength $violators] endpoints, $added delay cells so far"
}

# legalize the new cells only
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_insts $name]} {
    $inst setPlacementStatus [dict get $old_insts $name]
  }
}
check_placement -verbose

# reroute the nets whose pins changed
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "ECO: $added delay cells, $touched nets to reroute"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# after
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/eco_after.spef
}
puts "After the ECO:"
report_worst_slack -max
report_worst_slack -min
puts "Hold endpoints under 0 ps: [llength [hold_violators 0]]"

write_db $eco_dir/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $eco_dir/5_route.sdc
