# Slew ECO on the routed database: long data nets split or repeated by buffers

# POST_DETAIL_ROUTE_TCL of a level that sets IFU_ECO_SLEW_MARGIN (%). The
# flow's repair aims SLEW_MARGIN under the slew limit with the global
# router's parasitics, but a high-fanout net that the detailed router builds
# from M2 and M3 can come out over it: run 23 left one BUFx10 driving 125
# loads over 20 um, on 94 um of M2 to M4, 10 ps over the 320 ps limit at FF
# in sign-off.
#
# flow/scripts/eco_slew_find.tcl extracts a copy of the routed database in a
# process of its own and lists each net with a pin over
# (100 - IFU_ECO_SLEW_MARGIN)% of the limit, ports and the partition's input
# pins included. Each such data net is mended at its cause:
#
# * with more than IFU_ECO_SLEW_FANOUT loads and no port, the loads are
#   sorted along the longer side of their bounding box and cut into groups of
#   at most that many; each group gets a buffer at its centre, driven by the
#   net's own driver;
# * with fewer loads, or reaching a port, the wire is long for its driver
#   (run 25: an INVx1 driving 80 um to a partition pin, and a chain's BUFx2
#   driving 150 um to its scan port), so a repeater halfway between the
#   driver and the loads' centre takes the loads and the port, unless they
#   lie within IFU_ECO_SLEW_REACH um of the driver.
#
# The new buffers are legalised with every other cell locked, the touched
# nets lose their wires and are routed again by incremental global routing
# and the detailed router, and the copy is checked once more. Clock nets and
# nets without one driving cell are never touched: each one over the
# threshold is named in the log and left to sign-off's electrical check, as
# is any net still over the threshold at the end.

proc ::eco_slew_find {label} {
  set odb eco_slew_in.odb
  set ::env(IFU_ECO_SLEW_ODB) $odb
  set ::env(IFU_ECO_SLEW_NETS) [file join $::env(RESULTS_DIR) eco_slew_nets.txt]
  file delete $::env(IFU_ECO_SLEW_NETS)
  write_db [file join $::env(RESULTS_DIR) $odb]
  exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
    $::env(PROJECT_DIR)/flow/scripts/eco_slew_find.tcl >@ stdout 2>@ stderr
  file delete [file join $::env(RESULTS_DIR) $odb]
  set stream [open $::env(IFU_ECO_SLEW_NETS)]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set nets {}
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    # fields split at blanks, since names keep their escaped brackets
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 4} {
      error "eco_slew.tcl: line not understood in the slew list: $line"
    }
    lappend nets $fields
    puts "ECO slew $label: [lindex $fields 0] driven by [lindex $fields 1], [lindex $fields 2] ps at [lindex $fields 3]"
  }
  return $nets
}

set ::eco_slew_block [ord::get_db_block]
set ::eco_slew_fanout $::env(IFU_ECO_SLEW_FANOUT)
set ::eco_slew_reach $::env(IFU_ECO_SLEW_REACH)
set ::eco_slew_buffer $::env(IFU_ECO_SLEW_BUFFER)
set ::eco_slew_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set found [::eco_slew_find before]
if {[llength $found] == 0} {
  puts "ECO slew: no net over the threshold, nothing changed"
  return
}

set touched {}
global_route -start_incremental
set new_buffers {}
set count 0
foreach entry $found {
  lassign $entry net_name driver
  if {$driver eq "none"} {
    puts "ECO slew: net $net_name has no driving cell and is left alone"
    continue
  }
  # the net by its driver, since bus names are escaped in the database
  set inst [$::eco_slew_block findInst [join [lrange [split $driver /] 0 end-1] /]]
  # A flop named after a bit of a bus keeps escaped brackets in the database
  # (run 27 stopped here on a scan input), so the timer's pin gives it.
  if {$inst eq "NULL"} {
    set pin [sta::find_pin $driver]
    if {$pin ne "NULL" && $pin ne ""} {
      set inst [sta::sta_to_db_inst [$pin instance]]
    }
  }
  if {$inst eq "NULL"} {
    error "eco_slew.tcl: driver $driver of $net_name not in the database"
  }
  set net [[$inst findITerm [lindex [split $driver /] end]] getNet]
  if {[$net getSigType] eq "CLOCK"} {
    puts "ECO slew: clock net $net_name is over the threshold and left alone"
    continue
  }
  # load pins with their places, a port at its pin
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
  }
  set ports [lmap bterm [$net getBTerms] {
    set box [$bterm getBBox]
    list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  if {[llength $ports] > 0 || [llength $loads] <= $::eco_slew_fanout} {
    # A net with few loads, or one that reaches a port, is slow because its
    # wire is long for its driver: a repeater halfway between the driver and
    # the loads' centre drives the loads, and the driver keeps half the wire.
    set places [concat $loads $ports]
    lassign [[$inst findITerm [lindex [split $driver /] end]] getAvgXY] ok dx dy
    if {!$ok} {
      set box [$inst getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set lx 0.0
    set ly 0.0
    foreach place $places {
      set lx [expr {$lx + [lindex $place 1] / double([llength $places])}]
      set ly [expr {$ly + [lindex $place 2] / double([llength $places])}]
    }
    set reach [expr {(abs($lx - $dx) + abs($ly - $dy)) / $::eco_slew_dbu}]
    if {$reach < $::eco_slew_reach} {
      puts [format "ECO slew: net %s has %d loads and %d ports within %.1f um of its driver and is left alone" \
        $net_name [llength $loads] [llength $ports] $reach]
      continue
    }
    set cx [expr {($dx + $lx) / 2.0 / $::eco_slew_dbu}]
    set cy [expr {($dy + $ly) / 2.0 / $::eco_slew_dbu}]
    set sta_net [get_nets -of_objects [get_pins $driver]]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::eco_slew_buffer -net $sta_net \
      -location [list $cx $cy] -buffer_name eco_slew_rep_$count -net_name eco_slew_net_$count]]
    lappend new_buffers $buffer
    puts [format "ECO slew: %s repeats %s (%d loads, %d ports, %.1f um from its driver) at (%.2f, %.2f)" \
      [$buffer getName] $net_name [llength $loads] [llength $ports] $reach $cx $cy]
    incr count
    dict set touched [$net getName] $net
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {max(2, int(ceil([llength $loads] / double($::eco_slew_fanout))))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {[llength $members] == 0} {
      continue
    }
    set sx 0
    set sy 0
    foreach member $members {
      set sx [expr {$sx + [lindex $member 1]}]
      set sy [expr {$sy + [lindex $member 2]}]
    }
    set cx [expr {$sx / double([llength $members]) / $::eco_slew_dbu}]
    set cy [expr {$sy / double([llength $members]) / $::eco_slew_dbu}]
    # insert_buffer appends a number to the names that it is given
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::eco_slew_buffer \
      -load_pins [get_pins [lmap member $members {lindex $member 0}]] \
      -location [list $cx $cy] -buffer_name eco_slew_buf_$count -net_name eco_slew_net_$count]]
    lappend new_buffers $buffer
    puts [format "ECO slew: %s takes %d loads of %s at (%.2f, %.2f)" [$buffer getName] \
      [llength $members] $net_name $cx $cy]
    incr count
  }
  dict set touched [$net getName] $net
}

if {$count == 0} {
  global_route -end_incremental
  puts "ECO slew: no data net to split, nothing changed"
  return
}

# legalise the new buffers alone
set locked {}
foreach inst [$::eco_slew_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_buffers $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_buffers {
  set loc [$inst getLocation]
  puts [format "ECO slew: %s at (%.2f, %.2f) after legalisation" [$inst getName] \
    [expr {[lindex $loc 0] / double($::eco_slew_dbu)}] [expr {[lindex $loc 1] / double($::eco_slew_dbu)}]]
}
global_connect

# the split nets lose their wires; the new nets have none
dict for {net_name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route {*}$::all_args
if {[check_antennas]} {
  puts "ECO slew: antenna violations after the reroute"
}

set left [::eco_slew_find after]
puts "ECO slew: $count buffers on [dict size $touched] nets, [llength $left] nets over the threshold after it"
