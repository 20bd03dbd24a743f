# Clock-tree queries shared by the tree hook and the reports

# The leaf nets of the tree below a clock net, with the driver of each
proc clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks > 0 && $driver ne ""} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

# The net that feeds the tree buffer driving a clock net. The root net, which
# a clock gate or the clock port drives, is never returned, since a load added
# there slows the whole tree behind the gate.
proc clock_parent {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set input [[$iterm getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    foreach source [[$input getNet] getITerms] {
      if {[$source isOutputSignal] && [regexp {^BUF} [[[$source getInst] getMaster] getName]]} {
        return [$input getNet]
      }
    }
  }
  return $net
}

# Whether a clock net is a true leaf: it clocks flops and drives no tree
# buffer
proc flop_leaf {net} {
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      return 0
    }
    if {[regexp {^(DFF|SDF)} $master]} {
      set flops 1
    }
  }
  return $flops
}
