# After the clock tree: register files on the tree, timing repair

set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_tree.tcl]

# register files
# Each register file gets a clock buffer of its own beside its clock pins, fed
# from two levels above the leaf buffer nearest to it. Its own wire up the
# macro's pin edge takes about one level's delay, so it is clocked with the
# registers around it. Hung straight on a leaf net, the macros were 55 ps
# late, and fed from one level above, still 44 ps late. Only true leaves
# count, whose loads are all sinks and include flops. At the top a net high
# in the register tree also clocks a few flops, and fed from above it the loop
# buffer was clocked 120 ps before the registers.
set pins_of {}
foreach entry $::register_file_clocks {
  lassign $entry iterm root_name
  dict lappend pins_of [[$iterm getInst] getName] $entry
}
set added 0
dict for {name entries} $pins_of {
  lassign [lindex $entries 0] first root_name
  set root [$block findNet $root_name]
  set box [$first getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set parent $root
  set master ""
  set best_distance ""
  foreach leaf [clock_leaves $root] {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || ![flop_leaf $net]} {
      continue
    }
    if {$best_distance eq "" || $distance < $best_distance} {
      set parent [clock_parent [$input getNet]]
      set master [$driver getMaster]
      set best_distance $distance
    }
  }

  # A clock without a tree keeps its pins on its own net.
  if {$master eq ""} {
    foreach entry $entries {
      [lindex $entry 0] connect $root
    }
    continue
  }

  set buffer [odb::dbInst_create $block $master clkbuf_regfile_$added]
  set net [odb::dbNet_create $block clknet_regfile_$added]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect
puts "Register files: [llength $::register_file_clocks] clock pins on $added buffers of the register tree"

# constraints again
# The port budgets count from the registers' mean clock arrival, which only
# now has a tree under it. SDC_FILE is unset at this stage.
set ::clock_tree_built 1
source $::env(IFU_SDC)
estimate_parasitics -placement

# timing repair
repair_timing_helper -setup
repair_timing_helper -hold

# The hold buffers on the input ports cost setup at SS (a BUFx2 on 31 loads
# in the first top run), so setup is repaired once more.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
