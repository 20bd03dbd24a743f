# Partition pins on the east and south edges

# The east edge faces the next-PC logic at the top, the south edge the port
# registers of the execute interface and the clock.
set east {}
set south {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match lookup_* $name] || [string match fetch_* $name]
      || [string match pred_* $name] || [string match restore_* $name]} {
    lappend east $name
  } else {
    lappend south $name
  }
}

set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $south -region bottom:*
