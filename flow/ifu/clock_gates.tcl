# Clock-gate bank beside the clk pin, fixed before global placement

# The gates are clocked a whole tree ahead of their registers, so iss_stall
# and clk must reach them within a few microns of the pins at the middle of
# the south edge. They are placed on the rows just above that edge and fixed,
# so that neither placer nor repair moves them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICGx2* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  error "clock_gates.tcl: no ICGx2 clock gates"
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

# Taps and other fixed cells on the bottom rows
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] < [$core yMin] + 3000} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc overlaps {taken x0 y0 x1 y1} {
  foreach box $taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Rows one to three, gates spaced by two sites, centred on the pins
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lrange [lsort -integer -index 0 $rows] 1 3]
set per_row [expr {int(ceil([llength $gates] / double([llength $rows])))}]
set site [[[lindex $rows 0 1] getSite] getWidth]
set width [[[lindex $gates 0] getMaster] getWidth]
set pitch [expr {$width + 2 * $site}]

set placed 0
foreach entry $rows {
  lassign $entry y row
  set x0 [lindex [$row getOrigin] 0]
  set height [[$row getSite] getHeight]
  set x [expr {$middle - $per_row * $pitch / 2}]
  set x [expr {$x0 + (($x - $x0) / $site) * $site}]
  foreach gate [lrange $gates $placed [expr {$placed + $per_row - 1}]] {
    while {[overlaps $taken $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
      incr x $site
    }
    $gate setOrient [$row getOrient]
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    incr x $pitch
    incr placed
  }
}
puts "Clock gates: $placed fixed beside the clk pin"
