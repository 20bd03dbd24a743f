# Scan chain stitching by location, after global placement

# IFU_SCAN_CHAINS maps each clock port to its chains, for example
# "clk:0,1,2,3,4 ring_clk:5". The flops of a clock are cut into as many
# vertical bands as it has chains and stitched south to north in each band,
# from scan_in[n] to scan_out[n]. SDFH has only QN, so every stage inverts.
set block [ord::get_db_block]

# The clock port behind a register, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

# The first clock gate behind a register, through buffers, or none
proc clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|ICG)} [[$driver getMaster] getName]]} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# scan flops by clock, and the clock gate of each
set flops {}
set gate_of {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_root [$inst findITerm CLK]] $inst
    dict set gate_of $inst [clock_gate [$inst findITerm CLK]]
  }
}

# Instances sorted by one coordinate of their location
proc sort_by {axis insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] $axis] $inst]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# Registers with a synchronous reset, in the order given
proc reset_flops {insts} {
  set resets {}
  foreach inst $insts {
    if {[regexp {\$_SDFFE?_} [$inst getName]]} {
      lappend resets $inst
    }
  }
  return $resets
}

# The RTL ties the unstitched scan outputs low, possibly through a port
# buffer. The chain's last QN takes over that net's driver pin.
proc scan_out_pin {block chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      return [list bterm $net]
    }
    set input [$inst findITerm A]
    if {$input ne "NULL"} {
      foreach source [[$input getNet] getITerms] {
        if {[$source isOutputSignal] && [string match TIELO* [[[$source getInst] getMaster] getName]]} {
          return [list iterm $input]
        }
      }
    }
  }
  error "scan_stitch.tcl: scan_out\[$chain\] is not tied low"
}

set stitched 0
foreach entry $::env(IFU_SCAN_CHAINS) {
  lassign [split $entry :] clock chains
  set chains [split $chains ,]
  if {![dict exists $flops $clock]} {
    error "scan_stitch.tcl: no scan flops on $clock"
  }
  set members [sort_by 0 [dict get $flops $clock]]
  set per_chain [expr {int(ceil([llength $members] / double([llength $chains])))}]
  set bands {}
  foreach chain $chains {
    lappend bands [lrange $members 0 [expr {$per_chain - 1}]]
    set members [lrange $members $per_chain end]
  }

  # Each chain ends on a register with a synchronous reset (Yosys names it
  # for its $_SDFF_ or $_SDFFE_ cell), so that scan_out is known once reset
  # has been held for a cycle. A reset that waits for the enable ($_SDFFCE_)
  # does not count. A band without one swaps a register with the band that
  # holds the reset register nearest to it.
  for {set b 0} {$b < [llength $bands]} {incr b} {
    set band [lindex $bands $b]
    if {[llength [reset_flops $band]] > 0} {
      continue
    }
    set center [expr {([lindex [[lindex $band 0] getLocation] 0] + [lindex [[lindex $band end] getLocation] 0]) / 2}]
    set best ""
    for {set d 0} {$d < [llength $bands]} {incr d} {
      set donors [reset_flops [lindex $bands $d]]
      if {$d == $b || [llength $donors] < 2} {
        continue
      }
      foreach flop $donors {
        set distance [expr {abs([lindex [$flop getLocation] 0] - $center)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $d $flop]
        }
      }
    }
    if {$best eq ""} {
      error "scan_stitch.tcl: no register with a reset for chain [lindex $chains $b]"
    }
    lassign $best distance d flop
    set donor [lindex $bands $d]
    set given [lindex [sort_by 0 $band] [expr {$d < $b ? 0 : "end"}]]
    set donor [lreplace $donor [lsearch -exact $donor $flop] [lsearch -exact $donor $flop] $given]
    set band [lreplace $band [lsearch -exact $band $given] [lsearch -exact $band $given] $flop]
    lset bands $d $donor
    lset bands $b $band
  }

  # With IFU_SCAN_BY_GATE set, the registers behind one clock gate follow
  # each other within a band, south to north, and the gates' groups follow in
  # the order of their southernmost registers. The clock tree balances each
  # gate's branch against the others only to tens of picoseconds, and a shift
  # path between branches then needs hold buffers, so the chain crosses
  # between branches as few times as it can.
  set by_gate [expr {[info exists ::env(IFU_SCAN_BY_GATE)] && $::env(IFU_SCAN_BY_GATE)}]
  foreach chain $chains band $bands {
    set groups {}
    foreach flop [sort_by 1 $band] {
      dict lappend groups [expr {$by_gate ? [dict get $gate_of $flop] : ""}] $flop
    }
    set band [concat {*}[dict values $groups]]
    set resets [reset_flops $band]
    set last [lsearch -exact $band [lindex $resets end]]
    set band [concat [lreplace $band $last $last] [list [lindex $band $last]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $band {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # A port must not meet a flop directly, so a chain that ends at its own
    # port leaves through a buffer placed by its last flop.
    lassign [scan_out_pin $block $chain] kind object
    if {$kind eq "bterm"} {
      set port [$block findBTerm "scan_out\[$chain\]"]
      $port disconnect
      set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
      $port connect $port_net
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $port_net
      $buffer setLocation {*}[$flop getLocation]
      $buffer setPlacementStatus PLACED
    } else {
      $object connect $previous
    }
    puts "Scan chain $chain on $clock: [llength $band] flops"
    incr stitched [llength $band]
  }
}

# ties left without a load
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
  }
}

global_connect

set unstitched [expr {[llength [concat {*}[dict values $flops]]] - $stitched}]
if {$unstitched != 0} {
  error "scan_stitch.tcl: $unstitched scan flops on no chain, clocks [dict keys $flops]"
}
