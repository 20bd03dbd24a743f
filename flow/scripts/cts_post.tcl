# After the clock tree: register files on the tree, timing repair

set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_tree.tcl]

# ungated register tree
# The tree builder puts a chain of delay buffers (delaybuf_*) ahead of the
# ungated register tree to meet the hardened block's insertion delay. In
# run 13 that tree was clocked 34 ps after the mean of the gated branches at
# this stage and 48 ps after them once routed, since it spans the die and
# routing adds more to it, and its registers launched the worst setup path of
# the top. Buffers are taken out of the chain until it lands within half a
# buffer of the gated branches' mean, with the 12 ps that routing added
# counted in.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set tree_pins {}
set tree_arrivals {}
set gated_arrivals {}
foreach pin [all_registers -clock_pins] {
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set arrival [late_arrival $pin]
  if {$net eq "" || $arrival eq ""} {
    continue
  }
  set net_name [get_name $net]
  if {[string match *_clk_regs $net_name]} {
    lappend tree_pins $pin
    lappend tree_arrivals $arrival
  } elseif {[regexp {_clk_\w+$|\.\w+_clk$} $net_name]} {
    lappend gated_arrivals $arrival
  }
}

# the chain, from the register tree's root buffer up to the port
set chain {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_regs_0_} [$inst getName]]} {
    set driver $inst
    break
  }
}
set delaybuf_ps 26.0
if {[llength $tree_arrivals] > 0 && [llength $gated_arrivals] > 0 && [info exists driver]} {
  set net [[$driver findITerm A] getNet]
  while {$net ne "NULL"} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "" || ![string match delaybuf_* [$source getName]]} {
      break
    }
    lappend chain $source
    set net [[$source findITerm A] getNet]
  }
  set late [expr {[mean $tree_arrivals] - [mean $gated_arrivals]}]
  if {[llength $chain] > 1} {
    set first [late_arrival [get_pins [[lindex $chain end] getName]/A]]
    set last [late_arrival [get_pins [[lindex $chain 0] getName]/Y]]
    set delaybuf_ps [expr {($last - $first) / [llength $chain]}]
  }
  set remove [expr {int(floor(($late + 12.0) / $delaybuf_ps + 0.5))}]
  set remove [expr {max(0, min($remove, [llength $chain]))}]
  puts [format "Register tree: %.1f ps after the gated branches' mean, %d delay buffers of %.1f ps, %d taken out" \
    $late [llength $chain] $delaybuf_ps $remove]
  foreach buffer [lrange $chain 0 [expr {$remove - 1}]] {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
  }
  if {$remove > 0} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set tree_arrivals [lmap pin $tree_pins {late_arrival $pin}]
    puts [format "Register tree: now %.1f ps against the gated branches' %.1f ps" \
      [mean $tree_arrivals] [mean $gated_arrivals]]
  }
} else {
  puts "Register tree: no ungated register tree with delay buffers"
}

# chain order by leaf clock net
# With IFU_SCAN_BY_GATE set, each chain is put in order again once the tree
# is built, so that registers on one leaf net of the tree follow each other.
# Leaves come in the order in which the chain first meets them, and the last
# register, which has a reset, stays last. A shift path between two leaves
# carries their skew, and the order from placement alone left 1,284 SI pins
# behind hold buffers in the tree stage of run 15.
proc scan_successors {net} {
  set nets [list $net]
  set flops {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $flops
}

if {[info exists ::env(IFU_SCAN_BY_GATE)] && $::env(IFU_SCAN_BY_GATE)} {
  set links_before 0
  set links_after 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set chain_flops {}
    set next [scan_successors [$bterm getNet]]
    while {[llength $next] == 1 && [llength $chain_flops] < 100000} {
      lappend chain_flops [lindex $next 0]
      set next [scan_successors [[[lindex $next 0] findITerm QN] getNet]]
    }
    if {[llength $next] > 1} {
      error "cts_post.tcl: scan chain $chain branches after [llength $chain_flops] registers"
    }
    if {[llength $chain_flops] < 2} {
      continue
    }
    set head_net [[[lindex $chain_flops 0] findITerm SI] getNet]

    set leaves {}
    foreach flop [lrange $chain_flops 0 end-1] {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set ordered [concat {*}[dict values $leaves] [list [lindex $chain_flops end]]]

    set previous_leaf ""
    foreach flop $chain_flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$leaf ne $previous_leaf} {
        incr links_before
      }
      set previous_leaf $leaf
    }
    set previous_leaf ""
    foreach flop $ordered {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$leaf ne $previous_leaf} {
        incr links_after
      }
      set previous_leaf $leaf
    }

    set source $head_net
    foreach flop $ordered {
      set scan_in [$flop findITerm SI]
      $scan_in disconnect
      $scan_in connect $source
      set source [[$flop findITerm QN] getNet]
    }
  }

  # buffers left with no load
  set removed 1
  set unloaded 0
  while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        incr unloaded
      }
    }
  }
  puts "Scan chains: $links_before leaf changes along the chains before, $links_after after, $unloaded unloaded buffers removed"
}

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

  # With small leaf buffers the leaf's cell is too weak for the wire up the
  # macro's pin edge (58 ps of slew at TT on rclk against the 60 ps limit,
  # BUFx6f leaves), so a level may name the cell (IFU_REGFILE_CLOCK_BUFFER).
  if {[info exists ::env(IFU_REGFILE_CLOCK_BUFFER)]} {
    set master [[ord::get_db] findMaster $::env(IFU_REGFILE_CLOCK_BUFFER)]
    if {$master eq "NULL"} {
      error "cts_post.tcl: no cell $::env(IFU_REGFILE_CLOCK_BUFFER)"
    }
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
# Hold is repaired with the kit's delay cells allowed (IFU_HOLD_CELLS), which
# the platform's dont-use pattern *xp* removes with the small cells. Most hold
# misses at this stage are the register files' 50 ps hold on every input, and
# a chain of BUFx2 spends area and switching power on each picosecond. The
# delay cells go back on the dont-use list once hold is repaired, so that
# setup repair never picks them.
repair_timing_helper -setup
set hold_cells {}
if {[info exists ::env(IFU_HOLD_CELLS)]} {
  foreach pattern $::env(IFU_HOLD_CELLS) {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] == 0} {
      error "cts_post.tcl: no library cell matches $pattern"
    }
    lappend hold_cells {*}$cells
  }
}
if {[llength $hold_cells] > 0} {
  unset_dont_use $hold_cells
  puts "Hold repair: [llength $hold_cells] delay cells allowed"
}
repair_timing_helper -hold
if {[llength $hold_cells] > 0} {
  set_dont_use $hold_cells
}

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
