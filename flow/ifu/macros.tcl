# Partition in the north-west, loop-buffer macros in a row to its east

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set row_height 0.27
set halo $::env(MACRO_ROWS_HALO_X)

# ifu_predictor, flush with the north-west corner so that both VDD_PRED bumps
# land inside it
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ifu_predictor"} {
    set partition $inst
  }
}
set partition_height [expr {[[$partition getMaster] getHeight] / 1000.0}]
place_macro -macro_name [$partition getName] \
  -location [list $core_left [expr {$core_top - $partition_height}]] -orientation R0

# Loop buffer, flush with the north and east edges. Pins are on the west edge
# of R0. In name order the four data macros come first and the tag macro
# last. The tag macro goes west with its pins facing the fetch logic beside
# the partition, and the data macros follow in two pairs (MY, R0) whose pin
# edges face a shared channel.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend macros [list [$inst getName] $inst]
  }
}
if {[llength $macros] != 5} {
  error "macros.tcl: expected five fakeregfile_64x64, found [llength $macros]"
}
set ordered {}
foreach entry [lsort -dictionary -index 0 $macros] {
  lappend ordered [lindex $entry 1]
}

set master [[lindex $ordered 0] getMaster]
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
set channel 7.02
set gap [expr {2 * $halo}]

# Bottom on a row boundary, so that place_macro's snap to the pin tracks stays
# inside the core
set rows [expr {int(($core_top - $height - $core_bottom) / $row_height)}]
set y [expr {$core_bottom + $rows * $row_height}]

set x [expr {$core_right - 5 * $width - 2 * $channel - 2 * $gap}]
place_macro -macro_name [[lindex $ordered 4] getName] -location [list $x $y] -orientation R0
set x [expr {$x + $width + $gap}]
foreach {west east} [lrange $ordered 0 3] {
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  set channel_left [expr {$x + $width}]
  set x [expr {$channel_left + $channel}]
  place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0

  # The global placer keeps out of the channel, which leaves it to the
  # buffers that repair puts on the macro pins.
  create_blockage -region [list $channel_left $y $x $core_top] -soft
  set x [expr {$x + $width + $gap}]
}
