# VSS share of M9 over the loop buffer

# The loop buffer sits under VDD site C3, while its nearest VSS sites (B3 and
# C2) are 50 um away. With M9 shared evenly, run 17's VSS dropped 15 to 17 mV
# across the macros and VDD 4 to 8 mV. So over the loop buffer, each VDD M9
# strap east of a VDD bump's pad becomes VSS and takes V8 arrays at its
# crossings with VSS M8 straps. VDD reaches the cells there on M8 from the pad.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set pad 16.0

proc layer_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# west edge of the loop buffer
set zone_left ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set left [[$inst getBBox] xMin]
    if {$zone_left eq "" || $left < $zone_left} {
      set zone_left $left
    }
  }
}
if {$zone_left eq ""} {
  error "pdn_loop_buffer.tcl: no loop-buffer macro"
}

# VDD pads
set vdd_pads {}
set stream [open $::env(BUMPS_CSV)]
gets $stream
while {[gets $stream line] > 0} {
  lassign [split $line ,] site x y rail
  if {$rail eq "VDD"} {
    lappend vdd_pads [list [ord::microns_to_dbu [expr {$x - $pad / 2}]] \
      [ord::microns_to_dbu [expr {$x + $pad / 2}]] \
      [ord::microns_to_dbu [expr {$y - $pad / 2}]] \
      [ord::microns_to_dbu [expr {$y + $pad / 2}]]]
  }
}
close $stream

# V8 array of a VSS crossing, for the new ones
set v8 ""
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M8"
        && [$box xMax] - [$box xMin] == [ord::microns_to_dbu 2.0]
        && [$box yMax] - [$box yMin] == [ord::microns_to_dbu 2.0]} {
      set v8 [$box getBlockVia]
      break
    }
  }
  if {$v8 ne ""} {
    break
  }
}
if {$v8 eq ""} {
  error "pdn_loop_buffer.tcl: no V8 array on VSS"
}

set straps [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [layer_boxes $vdd $m9]]
set vss_m8 [layer_boxes $vss $m8]
set vss_wire [lindex [$vss getSWires] 0]
set count 0
set moved 0
set moved_straps {}
foreach strap $straps {
  if {[$strap xMin] < $zone_left} {
    continue
  }
  incr count
  set under_pad 0
  foreach pad_box $vdd_pads {
    lassign $pad_box px0 px1 py0 py1
    if {[$strap xMax] > $px0 && [$strap xMin] < $px1 && [$strap yMax] > $py0 && [$strap yMin] < $py1} {
      set under_pad 1
    }
  }
  set east_of_pad 1
  foreach pad_box $vdd_pads {
    lassign $pad_box px0 px1 py0 py1
    if {[$strap xMin] < $px1 && [$strap yMax] > $py0} {
      set east_of_pad 0
    }
  }
  if {$under_pad || !$east_of_pad} {
    continue
  }
  set x0 [$strap xMin]
  set x1 [$strap xMax]
  set y0 [$strap yMin]
  set y1 [$strap yMax]
  set crossings {}
  foreach m8_strap $vss_m8 {
    if {[$m8_strap xMin] <= $x0 && [$m8_strap xMax] >= $x1 && [$m8_strap yMin] >= $y0 && [$m8_strap yMax] <= $y1} {
      lappend crossings [expr {([$m8_strap yMin] + [$m8_strap yMax]) / 2}]
    }
  }
  if {$crossings eq {}} {
    puts "Loop buffer: M9 strap at x [ord::dbu_to_microns $x0] crosses no VSS M8 strap and stays VDD"
    continue
  }

  # its V8 arrays down to VDD M8
  foreach swire [$vdd getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box xMin] >= $x0 && [$box xMax] <= $x1
          && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getTopLayer] getName] eq "M9"} {
        odb::dbSBox_destroy $box
      }
    }
  }
  odb::dbSBox_destroy $strap
  odb::dbSBox_create $vss_wire $m9 $x0 $y0 $x1 $y1 STRIPE

  set centre [expr {($x0 + $x1) / 2}]
  foreach y $crossings {
    odb::dbSBox_create $vss_wire $v8 $centre $y STRIPE
  }
  lappend moved_straps [list $x0 $y0 $x1 $y1]
  incr moved
}

# The M9 straps are also the block's supply pins, so the moved ones change
# terminal too.
set pins {}
foreach name {VDD VSS} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set rail $name
      if {[lsearch -exact $moved_straps $shape] >= 0} {
        set rail VSS
      }
      dict lappend pins $rail [concat [list [$box getTechLayer]] $shape]
    }
    odb::dbBPin_destroy $bpin
  }
}
foreach name {VDD VSS} {
  set bpin [odb::dbBPin_create [$block findBTerm $name]]
  foreach pin [dict get $pins $name] {
    odb::dbBox_create $bpin {*}$pin
  }
  $bpin setPlacementStatus FIRM
}
puts "Loop buffer: $moved of $count VDD M9 straps east of x [ord::dbu_to_microns $zone_left] moved to VSS"
