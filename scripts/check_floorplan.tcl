# Floorplan and scan checks on a placed level: make check LEVEL=ifu|ifu_predictor

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Cell and macro area, fill and decap aside
proc used_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# The top runs this script again on the partition's database for its area.
if {[info exists ::env(CHECK_AREA_OF)]} {
  read_db $::env(CHECK_AREA_OF)
  puts "AREA [used_area [ord::get_db_block]]"
  exit
}

set level $::env(DESIGN_NAME)
set odb_file $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
read_db $odb_file
set block [ord::get_db_block]

set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set macros {}
set partition ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ifu_predictor"} {
    set partition $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
  }
}

# utilization
# At the top the partition counts with its own cells and macros, so the
# figure is the flat one.
set used [used_area $block]
if {$partition ne ""} {
  set partition_odb $::env(PROJECT_DIR)/build/ifu_predictor/results/asap7/ifu_predictor/base/3_place.odb
  set inner [exec env CHECK_AREA_OF=$partition_odb openroad -exit -no_splash [info script]]
  regexp {AREA ([0-9.]+)} $inner -> inner_area
  set footprint [expr {[um [[$partition getMaster] getWidth]] * [um [[$partition getMaster] getHeight]]}]
  set used [expr {$used - $footprint + $inner_area}]
}
set utilization [expr {100.0 * $used / $core_area}]
check utilization [expr {abs($utilization - 47.0) <= 3.0}] \
  [format "%.1f%% of %.0f um2 (47 +- 3)" $utilization $core_area]

# outline
set width [um [$die dx]]
set height [um [$die dy]]
if {$level eq "ifu"} {
  set ratio [expr {$width / $height}]
  check aspect [expr {abs($ratio - 1.3) <= 0.01}] \
    [format "%.2f x %.2f um, %.3f:1 with the long edges north and south" $width $height $ratio]
}

# keep-outs
# No standard cell may lie within the halo of a macro or of the partition.
set halo_x [expr {int($::env(MACRO_ROWS_HALO_X) * 1000)}]
set halo_y [expr {int($::env(MACRO_ROWS_HALO_Y) * 1000)}]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro [concat $macros $partition] {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
        && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      lappend intruders [$inst getName]
    }
  }
}
check keep_outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um of a macro [lrange $intruders 0 4]"

# pin sides
proc pin_edge {bterm die} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

if {$level eq "ifu"} {
  set sides {ic_* north iss_* south clk south rst_n south ex_* west ring_* east scan_* east test_mode east}
} else {
  set sides {lookup_* east fetch_* east pred_* east restore_* east * south}
}
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set edge [pin_edge $bterm $die]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$edge ne $expected} {
    lappend misplaced "$name ($edge)"
  } elseif {$level eq "ifu" && $name in {clk rst_n iss_stall}
            && abs([um [expr {[$box xMin] + [$box xMax]}]] / 2 - $width / 2) > 10} {
    lappend misplaced "$name (off the middle)"
  } elseif {$level eq "ifu" && $edge eq "west" && [$box yMax] > [[$partition getBBox] yMin]} {
    lappend misplaced "$name (beside the partition)"
  }
  incr pin_count
}
check pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] of $pin_count pins off their edge [lrange $misplaced 0 4]"

# macros
# Each macro stands upright (R0 or MY), and the edge that holds its pins faces
# a channel of at least 5 um inside the core that no other macro covers.
set channel 5000
set bad_macros {}
foreach macro $macros {
  set box [$macro getBBox]
  set orient [$macro getOrient]
  set west 0
  set east 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] <= [$box xMin]} {
      incr west
    } elseif {[$pin xMax] >= [$box xMax]} {
      incr east
    } else {
      lappend bad_macros "[$macro getName] (pin [[$iterm getMTerm] getName] off the side edges)"
    }
  }
  if {$orient ni {R0 MY} || ($west > 0 && $east > 0)} {
    lappend bad_macros "[$macro getName] ($orient, pins west $west east $east)"
    continue
  }
  if {$west > 0} {
    set lane [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set lane [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  }
  lassign $lane x0 y0 x1 y1
  set clear [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax]}]
  foreach other [concat $macros $partition] {
    set obox [$other getBBox]
    if {$other ne $macro && [$obox xMax] > $x0 && [$obox xMin] < $x1
        && [$obox yMax] > $y0 && [$obox yMin] < $y1} {
      set clear 0
    }
  }
  if {!$clear} {
    lappend bad_macros "[$macro getName] (pin edge blocked)"
  }
}
if {$partition ne ""} {
  set pbox [$partition getBBox]
  if {[$partition getOrient] ne "R0" || [$pbox xMin] - [$core xMin] > 100 || [$core yMax] - [$pbox yMax] > 100} {
    lappend bad_macros "[$partition getName] (not R0 in the north-west corner)"
  }
}
check macros [expr {[llength $bad_macros] == 0}] \
  "[llength $macros] macros, [llength $bad_macros] misplaced [lrange $bad_macros 0 3]"

# routing layers
set layers_ok [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check signal_layers [expr {$layers_ok && [llength $high_pins] == 0}] \
  "routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), [llength $high_pins] pins above M7"

# supply
# Every rail reaches M8 (partition) or M9 (top), and VDD_PRED stays over the
# partition.
if {$level eq "ifu"} {
  set rails {VDD M9 VSS M9 VDD_PRED M9}
} else {
  set rails {VDD_PRED M8 VSS M8}
}
set supply_faults {}
foreach {rail layer} $rails {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    lappend supply_faults "$rail missing"
    continue
  }
  set found 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq $layer} {
        incr found
      }
      if {$rail eq "VDD_PRED" && $partition ne ""} {
        set pbox [$partition getBBox]
        if {[$box xMin] < [$pbox xMin] || [$box xMax] > [$pbox xMax]
            || [$box yMin] < [$pbox yMin] || [$box yMax] > [$pbox yMax]} {
          lappend supply_faults "VDD_PRED outside the partition on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if {$found == 0} {
    lappend supply_faults "$rail has no $layer straps"
  }
  if {[catch {check_power_grid -net $rail} message]} {
    lappend supply_faults "$rail not connected"
  }
}
check supply [expr {[llength $supply_faults] == 0}] "[lrange $supply_faults 0 3]"

# bumps
# Each 16 um pad lies on straps of its own rail, and the VDD_PRED pads lie
# inside the partition.
if {$level eq "ifu"} {
  set pad 8000
  set bump_faults {}
  set stream [open $::env(PROJECT_DIR)/flow/ifu/bumps.csv]
  gets $stream
  while {[gets $stream line] > 0} {
    lassign [split $line ,] site x y rail
    set x [expr {round($x * 1000)}]
    set y [expr {round($y * 1000)}]
    set landed 0
    foreach swire [[$block findNet $rail] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"
            && [$box xMax] > $x - $pad && [$box xMin] < $x + $pad
            && [$box yMax] > $y - $pad && [$box yMin] < $y + $pad} {
          set landed 1
        }
      }
    }
    if {!$landed} {
      lappend bump_faults "$site has no $rail strap"
    }
    set pbox [$partition getBBox]
    set inside [expr {$x - $pad >= [$pbox xMin] && $x + $pad <= [$pbox xMax]
                      && $y - $pad >= [$pbox yMin] && $y + $pad <= [$pbox yMax]}]
    if {($rail eq "VDD_PRED") != $inside} {
      lappend bump_faults "$site ($rail) [expr {$inside ? {inside} : {outside}}] the partition"
    }
  }
  close $stream
  check bumps [expr {[llength $bump_faults] == 0}] "[lrange $bump_faults 0 3]"
}

# scan flops
# Every flop but a synchronizer's first stage, the reset synchronizers and
# the clamp enables is an SDFH with SE on scan_en. The database keeps the
# netlist's escapes, so a bracket may follow a backslash.
set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
set scan_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_count
    set se [[$inst findITerm SE] getNet]
    if {$se eq "NULL"} {
      lappend plain "[$inst getName] (SE open)"
    }
  } elseif {[string match DFFHQN* $master]} {
    set name [$inst getName]
    if {![regexp {(^|\.)first_stage\M} $name]
        && ![regexp {^u_ring\.ctrl_q\\?\[[01]\\?\]} $name]
        && ![regexp {^u_ring\.u_control_sync\.q\\?\[[01]\\?\]} $name]} {
      lappend plain $name
    }
  }
}
check scan_flops [expr {[llength $plain] == 0 && $scan_count > 0}] \
  "$scan_count scan flops, [llength $plain] flops left plain [lrange $plain 0 3]"

# scan chains
# Each chain runs from scan_in[n] to scan_out[n] through scan flops of one
# clock, buffers aside, and every scan flop is on a chain.
proc next_stage {net out} {
  set nets [list $net]
  set flops {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    if {[lsearch -exact [$net getBTerms] $out] >= 0} {
      return out
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

set chain_faults {}
set chain_count 0
set on_chains 0
foreach entry $::env(IFU_SCAN_CHAINS) {
  lassign [split $entry :] clock chains
  foreach chain [split $chains ,] {
    incr chain_count
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out [$block findBTerm "scan_out\[$chain\]"]
    set length 0
    set stage [next_stage $net $out]
    while {[llength $stage] == 1 && $stage ne "out"} {
      incr length
      set stage [next_stage [[$stage findITerm QN] getNet] $out]
    }
    if {$stage ne "out"} {
      lappend chain_faults "chain $chain breaks after $length flops"
    }
    incr on_chains $length
  }
}
if {$on_chains != $scan_count} {
  lappend chain_faults "$on_chains of $scan_count scan flops on chains"
}
check scan_chains [expr {[llength $chain_faults] == 0}] \
  "$on_chains flops on $chain_count chains [lrange $chain_faults 0 3]"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
