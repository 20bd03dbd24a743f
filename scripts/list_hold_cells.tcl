# Names of the hold-repair cells (hold*) in a database, one a line, for the
# hold breakdown (scripts/breakdown.py)
#   openroad -exit -db 4_cts.odb scripts/list_hold_cells.tcl, with HOLD_LIST set
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL list_hold_cells: no design loaded"
  exit 1
}
set stream [open $::env(HOLD_LIST) w]
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    puts $stream [$inst getName]
    incr count
  }
}
close $stream
puts "list_hold_cells: $count hold-repair cells in [$block getName]"
