# Slew ECO, first half: the nets whose routed wires take a pin near its slew limit

# flow/scripts/eco_slew.tcl runs this script in an OpenROAD process of its
# own on a copy of the routed database, so that extraction never touches the
# routed session's wires. It extracts the routed wires, reads them at the
# slow and the fast corner, and lists every net with a pin over
# (100 - IFU_ECO_SLEW_MARGIN)% of the slew limit IFU_ECO_SLEW_LIMIT (ps), one
# line a net: its name, its driving pin, its worst slew in ps and the pin
# that has it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IFU_ECO_SLEW_ODB) 5_1_grt.sdc

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) eco_slew.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
file delete $spef

set limit [expr {(100.0 - $::env(IFU_ECO_SLEW_MARGIN)) / 100.0 * $::env(IFU_ECO_SLEW_LIMIT)}]
set_max_transition $limit [current_design]
set report [file join $::env(RESULTS_DIR) eco_slew_violators.txt]
report_check_types -max_slew -violators > $report
set stream [open $report]
set lines [split [read $stream] \n]
close $stream
file delete $report

set nets {}
set unparsed 0
foreach line $lines {
  if {![string match "*VIOLATED*" $line]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name lim slew slack]} {
    incr unparsed
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      incr unparsed
      continue
    }
    set net_name [get_full_name $net]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver [expr {[llength $drivers] == 1 ? [get_full_name [lindex $drivers 0]] : "none"}]
  } elseif {[get_ports -quiet $name] ne ""} {
    # A port's net need not bear its name (scan stitching puts a chain's
    # port on a net of its own behind a buffer), so it is taken from the
    # database, with its driver.
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      incr unparsed
      continue
    }
    set db_net [$bterm getNet]
    set net_name [$db_net getName]
    set drivers [lmap iterm [$db_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    set driver [expr {[llength $drivers] == 1 ? [lindex $drivers 0] : "none"}]
  } else {
    incr unparsed
    continue
  }
  if {![dict exists $nets $net_name] || $slew > [lindex [dict get $nets $net_name] 0]} {
    dict set nets $net_name [list $slew $name $driver]
  }
}
if {$unparsed > 0} {
  error "eco_slew_find.tcl: $unparsed lines of the slew report not understood"
}

set stream [open $::env(IFU_ECO_SLEW_NETS) w]
dict for {net_name worst} $nets {
  lassign $worst slew pin driver
  puts $stream [format "%s %s %.1f %s" $net_name $driver $slew $pin]
}
close $stream
puts [format "ECO slew: %d nets with a pin over %.0f ps" [dict size $nets] $limit]
