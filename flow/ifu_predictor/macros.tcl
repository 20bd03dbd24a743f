# Register files along the north edge, in two mirrored pairs

# The macros' pins all lie on their west edge, so each pair is placed back to
# front (MY, then R0) with its pin edges facing a shared channel. The gshare
# pair sits to the west and the BTB pair, which feeds most outputs, to the
# east, nearer the partition's east pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height 0.27
set channel 7.02
set gap [expr {2 * $::env(MACRO_ROWS_HALO_X)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros [list [$inst getName] $inst]
  }
}
if {[llength $macros] != 4} {
  error "macros.tcl: expected four fakeregfile_128x64, found [llength $macros]"
}

# g_btb[0], g_btb[1], g_gshare[0], g_gshare[1] by name
set ordered {}
foreach entry [lsort -index 0 $macros] {
  lappend ordered [lindex $entry 1]
}
set ordered [concat [lrange $ordered 2 3] [lrange $ordered 0 1]]

# Flush with the core's north edge, bottom on a row boundary
set master [[lindex $ordered 0] getMaster]
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set rows [expr {int(($core_top - $height - $core_bottom) / $row_height)}]
set y [expr {$core_bottom + $rows * $row_height}]

set x $core_left
foreach {west east} $ordered {
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  set channel_left [expr {$x + $width}]
  set x [expr {$channel_left + $channel}]
  place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0

  # The global placer keeps out of the channel, which leaves it to the
  # buffers that repair puts on the macro pins.
  create_blockage -region [list $channel_left $y $x $core_top] -soft
  set x [expr {$x + $width + $gap}]
}
