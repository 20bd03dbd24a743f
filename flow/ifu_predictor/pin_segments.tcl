# Supply pins cut at the M7 straps

# Each M8 supply pin is written as one rectangle per M7 strap of its rail,
# split halfway between neighbouring straps. The metal stays one strap. The
# top's static IR analysis joins the block's current to each pin rectangle at
# one point, so a pin drawn as one long rectangle put all of it on the
# block's centre line, 40 um from the VSS bumps. With a rectangle at every
# M7 join, the current enters the top's grid where that grid is strongest.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]

foreach name {VSS VDD_PRED} {
  set net [$block findNet $name]

  # the rail's M7 straps
  set m7_straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend m7_straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  if {[llength $m7_straps] < 2} {
    error "pin_segments.tcl: $name has [llength $m7_straps] M7 straps"
  }

  set bterm [$block findBTerm $name]
  set boxes {}
  set status FIRM
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
  }

  set bpin [odb::dbBPin_create $bterm]
  set pieces 0
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {$layer ne $m8} {
      odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
      continue
    }
    # cut halfway between the M7 straps that reach this pin
    set centres {}
    foreach strap $m7_straps {
      lassign $strap centre bottom top
      if {$bottom <= $y0 && $top >= $y1} {
        lappend centres $centre
      }
    }
    set centres [lsort -integer -unique $centres]
    set cuts {}
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
      lappend cuts [expr {($left + $right) / 2}]
    }
    set left $x0
    foreach cut [concat $cuts [list $x1]] {
      if {$cut <= $left || $cut > $x1} {
        continue
      }
      odb::dbBox_create $bpin $m8 $left $y0 $cut $y1
      set left $cut
      incr pieces
    }
  }
  $bpin setPlacementStatus $status
  puts "Pin segments: $name in $pieces pieces"
}
