# QT_QPA_PLATFORM=offscreen openroad -threads 1 -gui -no_splash -exit flow/scripts/image_floorplan.tcl

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

read_db [setting IMAGE_ODB build/ifu/results/asap7/ifu/base/6_final.odb]
set block [ord::get_db_block]

# Seed units from instance names
set units {u_fetch u_pred_clamp u_queue u_boundary u_aligner u_slot_router u_loop_buffer u_ring}
array set unit_of {}
array set loads {}
array set neighbours {}
foreach inst [$block getInsts] {
  set id [$inst getId]
  set prefix [lindex [split [$inst getName] "./"] 0]
  if {[lsearch -exact $units $prefix] >= 0} {
    set unit_of($id) $prefix
    continue
  }
  if {[[$inst getMaster] getType] ne "CORE"} continue

  set loads($id) {}
  set neighbours($id) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set terms [$net getITerms]
    if {[llength $terms] > 24} continue
    foreach other $terms {
      set other_id [[$other getInst] getId]
      lappend neighbours($id) $other_id
      if {[$iterm isOutputSignal] && [$other isInputSignal]} {
        lappend loads($id) $other_id
      }
    }
  }
}

# Synthesis flattened the units, so most gates and every repair and hold
# buffer have generated names. Each takes the unit that most of its loads
# belong to, in waves back from the named registers. Cells that are still
# left then count the cells that drive them too.
set voters loads
while {1} {
  set found {}
  foreach id [array names neighbours] {
    array unset votes
    foreach other [set ${voters}($id)] {
      if {[info exists unit_of($other)]} {
        incr votes($unit_of($other))
      }
    }
    set best ""
    set most 0
    foreach {unit count} [array get votes] {
      if {$count > $most} {
        set best $unit
        set most $count
      }
    }
    if {$best ne ""} {
      lappend found $id $best
    }
  }
  if {[llength $found] == 0} {
    if {$voters eq "neighbours"} break
    set voters neighbours
    continue
  }
  foreach {id unit} $found {
    set unit_of($id) $unit
    unset neighbours($id)
  }
}

# Colour by unit
set group 0
foreach unit $units {
  set group_of($unit) $group
  incr group
}
array set size {}
foreach {id unit} [array get unit_of] {
  set inst [odb::dbInst_getInst $block $id]
  if {[[$inst getMaster] isBlock]} continue
  incr size($unit)
  gui::highlight_inst [$inst getName] $group_of($unit)
}
foreach unit $units {
  puts "unit $unit: $size($unit) cells"
}
puts "unit none: [array size neighbours] cells, drawn grey"

# Partition macros
# The top sees the partition as one abstract, so its four register files are
# placed again here from the partition's own database. Nothing is written.
read_lef [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lef/fakeregfile_128x64.lef
set partition [$block findInst u_predictor]
lassign [$partition getLocation] partition_x partition_y
set inner [odb::dbDatabase_create]
odb::read_db $inner [setting IMAGE_PARTITION_ODB build/ifu_predictor/results/asap7/ifu_predictor/base/6_final.odb]
foreach inst [[[$inner getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster [$master getName]] "u_predictor/[$inst getName]"]
  $copy setOrient [$inst getOrient]
  lassign [$inst getLocation] x y
  $copy setLocation [expr {$x + $partition_x}] [expr {$y + $partition_y}]
  $copy setPlacementStatus FIRM
}

# Labels
set label_size 9
set box [$partition getBBox]
set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set y [ord::dbu_to_microns [expr {[$box yMin] + [$box getDY] / 4}]]
add_label -position [list $x [expr {$y + 2}]] -anchor center -color white -size $label_size "u_predictor"
add_label -position [list $x [expr {$y - 2}]] -anchor center -color white -size $label_size "VDD_PRED"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getName] eq "u_predictor"} continue
  regexp {g_([a-z]+)\\?\[([0-9])} [$inst getName] -> role index
  switch $role {
    btb { set role BTB }
    macro { set role [expr {$index == 4 ? "tags" : "data"}] }
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  add_label -position [list $x [expr {$y + 2}]] -anchor center -color white -size $label_size $role
  if {$role ne "tags"} {
    add_label -position [list $x [expr {$y - 2}]] -anchor center -color white -size $label_size $index
  }
}

# Legend
# These are the fixed colours of the eight highlight groups, and a name
# takes about 1.45 um a character at this size and scale.
set colors {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
set x 1
foreach unit $units color $colors {
  add_label -position [list $x -5] -anchor "left center" -color $color -size $label_size "\u25a0"
  add_label -position [list [expr {$x + 2.5}] -5] -anchor "left center" -color white -size $label_size $unit
  set x [expr {$x + 5 + 1.45 * [string length $unit]}]
}

# Picture
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true

set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set area [list 0 -9 $width [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution [expr {$width / 900.0}] [setting IMAGE_PNG doc/images/ifu_floorplan.png]
