# One mode of a level's SDC, evaluated on the final database and written as plain SDC

# corners
# Every corner is loaded, so that at_mean_arrival picks the register nearest
# the mean clock arrival at all of them and one file serves each corner.
set corners $::env(PLAIN_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(PLAIN_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(PLAIN_ODB)

# The parasitics go in before the SDC, because at_mean_arrival measures the
# tree while the SDC is read.
read_spef $::env(PLAIN_SPEF)
set ::clock_tree_built 1

# The mode comes from SIGNOFF_MODE, as in sign-off.
read_sdc $::env(PLAIN_SDC)

set written $::env(PLAIN_OUT).written
write_sdc -no_timestamp -digits 6 $written

# title and units
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set stream [open $written]
set body [read $stream]
close $stream
file delete $written

# The register files' Liberty is read once a corner, so write_sdc repeats
# their derates. Only the first copy of each is kept.
set lines {}
set seen {}
foreach line [split [string trimright $body \n] \n] {
  if {[string match set_timing_derate* $line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  lappend lines $line
}

set stream [open $::env(PLAIN_OUT) w]
puts $stream "# [file tail $::env(PLAIN_SDC)], mode $mode, evaluated on [file tail $::env(PLAIN_ODB)] by scripts/write_plain_sdc.tcl"
puts $stream "set_units -time ps -capacitance fF"
puts $stream [join $lines \n]
close $stream
