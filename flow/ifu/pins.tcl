# Pins by edge, from the port prefixes

# North, east of the partition: instruction cache. South: issue slots, with
# clk, rst_n and iss_stall at the middle beside the stage clock gates. West,
# below the partition: execute. East: ring and test.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set middle [expr {$width / 2}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ifu_predictor"} {
    set partition [$inst getBBox]
  }
}
set partition_east [ord::dbu_to_microns [$partition xMax]]
set partition_south [ord::dbu_to_microns [$partition yMin]]

set north {}
set south {}
set south_middle {}
set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    ic_* { lappend north $name }
    clk - rst_n - iss_stall { lappend south_middle $name }
    iss_* { lappend south $name }
    ex_* { lappend west $name }
    default { lappend east $name }
  }
}

set_io_pin_constraint -pin_names $north -region top:[expr {$partition_east + 2}]-$width
set_io_pin_constraint -pin_names $south_middle -region bottom:[expr {$middle - 3}]-[expr {$middle + 3}]
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $west -region left:0-[expr {$partition_south - 2}]
set_io_pin_constraint -pin_names $east -region right:*
