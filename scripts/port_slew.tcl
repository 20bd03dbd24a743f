# Slew at the top's output ports and the partition's input pins, at one
# corner, from the top's routed database and an extraction of it
#   openroad -exit scripts/port_slew.tcl, with PORT_SLEW_* set by port_slew.sh

proc fail {message} {
  puts "FAIL port_slew: $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

suppress_message STA 1212
foreach lib [need PORT_SLEW_LIBS] {
  if {[catch {read_liberty $lib} message]} {
    fail "cannot read $lib: $message"
  }
}
if {[catch {read_db [need PORT_SLEW_ODB]} message]} {
  fail "cannot read the database: $message"
}
if {[catch {read_spef [need PORT_SLEW_SPEF]} message]} {
  fail "cannot read the parasitics: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc [need PORT_SLEW_SDC]} message]} {
  fail "cannot read the constraints: $message"
}
set_propagated_clock [all_clocks]

# every pin over a floor far under the bar, from OpenSTA's own slew report
set floor 100.0
set_max_transition $floor [current_design]
set report [need PORT_SLEW_OUT].report
report_check_types -max_slew -violators > $report
set stream [open $report]
set lines [split [read $stream] \n]
close $stream

set slews {}
set unparsed 0
foreach line $lines {
  if {![string match "*VIOLATED*" $line]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
    incr unparsed
    continue
  }
  dict set slews $name $slew
}
if {$unparsed > 0} {
  fail "$unparsed lines of the slew report not understood"
}

set limit [need PORT_SLEW_LIMIT]
set share [need PORT_SLEW_SHARE]
set bar [expr {$limit * $share / 100.0}]
set pins {}
foreach port [all_outputs] {
  lappend pins [list port [get_name $port]]
}
foreach pin [get_pins u_predictor/*] {
  if {[get_property $pin direction] eq "input"} {
    lappend pins [list partition [get_full_name $pin]]
  }
}
if {[llength $pins] == 0} {
  fail "no output port and no partition pin found"
}

set stream [open [need PORT_SLEW_OUT] w]
set over 0
set worst {0 -}
foreach entry $pins {
  lassign $entry kind name
  # a pin under the floor is not in the report
  set slew [expr {[dict exists $slews $name] ? [dict get $slews $name] : 0.0}]
  if {[dict exists $slews $name]} {
    puts $stream [format "%s\t%s\t%.1f\t%.1f%%" $kind $name $slew [expr {100.0 * $slew / $limit}]]
  }
  if {$slew > [lindex $worst 0]} {
    set worst [list $slew $name]
  }
  if {$slew > $bar} {
    incr over
    puts "over $share% of the limit: $kind $name [format %.1f $slew] ps"
  }
}
close $stream
puts [format "port_slew %s: %d pins, worst %s %.1f ps (%.1f%% of %s ps), %d over %.1f ps" [need PORT_SLEW_CORNER] \
  [llength $pins] [lindex $worst 1] [lindex $worst 0] [expr {100.0 * [lindex $worst 0] / $limit}] $limit $over $bar]
if {$over > 0} {
  fail "$over pins over $share% of the slew limit at [need PORT_SLEW_CORNER]"
}
