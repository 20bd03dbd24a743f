# Partition views for the top: abstract LEF and one Liberty view a corner

# Only one corner is loaded in a session. With several, write_timing_model
# gives every view the slow corner's clock-to-output.
set corner $::env(CORNERS)
set views $::env(WORK_HOME)/views
set stage $::env(VIEW_STAGE)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# The SDC leaves out the input drivers for the views. After the tree its
# port budgets count from the built tree, and clock wires are on M5 as in the
# tree step.
set ::env(IFU_VIEWS) 1
set tree_built [expr {[string index $stage 0] >= 4}]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree_built} {
  set ::clock_tree_built 1
  set_wire_rc -clock -layer M5
}
read_sdc $::env(IFU_SDC)

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

set lib_file $views/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  -cell_name $::env(DESIGN_NAME) $lib_file

# Liberty groups, braces matched, that start with header and hold text
proc drop_groups {library header text} {
  set kept ""
  set from 0
  while {[regexp -indices -start $from $header $library found]} {
    set open [string first "\{" $library [lindex $found 0]]
    set depth 0
    for {set i $open} {$i < [string length $library]} {incr i} {
      switch -- [string index $library $i] {
        "\{" { incr depth }
        "\}" { if {[incr depth -1] == 0} { break } }
      }
    }
    set group [string range $library [lindex $found 0] $i]
    append kept [string range $library $from [expr {[lindex $found 0] - 1}]]
    if {[string first $text $group] < 0} {
      append kept $group
    }
    set from [expr {$i + 1}]
  }
  return "$kept[string range $library $from end]"
}

set stream [open $lib_file]
set library [read $stream]
close $stream

# write_timing_model lists the supply ports as signal inputs. They are taken
# out, since the LEF and the top's grid carry them.
foreach rail {VDD VDD_PRED VSS} {
  set library [drop_groups $library "pin\\(\"$rail\"\\)" direction]
}

# Before the tree is built, the clock-tree arcs would carry the delay of an
# unbuffered gated clock net into the top, so the block's clock stays ideal.
if {!$tree_built} {
  set library [drop_groups $library {timing\(\)} _clock_tree_path]
}

set stream [open $lib_file w]
puts -nonewline $stream $library
close $stream

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
