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

# OpenSTA keeps the reduced port nets of the first load it timed, so this is
# done again whenever the output load changes.
proc load_parasitics {} {
  set spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef
  if {[file exists $spef]} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}
load_parasitics
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Boundary arcs measured here replace write_timing_model's, for two reasons.
# write_timing_model leaves out set_timing_derate, and the top derates only
# the view's delay arcs, never its checks, so the partition's OCV and the
# register files' 10% went missing on every path into the partition. Its
# checks are also single numbers at an ideal edge, whereas the top drives the
# pins with 20 to 100 ps. Both are measured again over the transitions at the
# data pin and at clk, with the SDC's derates in place.
set clock_ports {}
set clock_pin {}
foreach clock [all_clocks] {
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  dict set clock_pin [get_name $clock] $source
  lappend clock_ports [get_ports $source]
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni [concat [dict values $clock_pin] {VDD VDD_PRED VSS}]} {
    lappend data_inputs $port
  }
}
set outputs [all_outputs]
set clock_slews {5 20 40 80}
set data_slews {5 20 40 80 160 320}
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

# A check arc is data path minus capture clock plus the register's own check,
# taken over every endpoint that the pin reaches, for each capturing clock.
proc worst_check {port edge side} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -${edge}_from $port \
                 -group_path_count 20 -endpoint_path_count 1] {
    set capture [get_property $end endpoint_clock]
    if {(![$end is_check] && ![$end is_path_delay]) || $capture eq "NULL"} {
      continue
    }
    set start [get_property [lindex [get_property $end points] 0] arrival]
    set data [expr {[$end data_arrival_time] * 1e12 - $start}]
    set clock [expr {[$end target_clk_delay] * 1e12}]
    set check [expr {[$end margin] * 1e12}]
    if {$side eq "max"} {
      set value [expr {$data - $clock + $check}]
    } else {
      set value [expr {$clock + $check - $data}]
    }
    set related [dict get $::clock_pin [get_name $capture]]
    if {![dict exists $worst $related] || $value > [dict get $worst $related]} {
      dict set worst $related $value
    }
  }
  return $worst
}

# The clock transition only moves the capture clock, so its effect adds to
# the data transition's. Each check is measured along one row and one column
# of its table and the rest is filled in from them, which on the partition
# is within 0.3 ps of measuring every point and three times faster.
set middle_clock 20
set middle_data 40
set points {}
foreach data_slew $data_slews {
  lappend points [list $middle_clock $data_slew]
}
foreach clock_slew $clock_slews {
  if {$clock_slew != $middle_clock} {
    lappend points [list $clock_slew $middle_data]
  }
}

set checks {}
foreach point $points {
  lassign $point clock_slew data_slew
  set_input_transition $clock_slew $clock_ports
  set_input_transition $data_slew $data_inputs
  foreach port $data_inputs {
    foreach edge {rise fall} {
      foreach side {max min} type {setup_rising hold_rising} {
        dict for {related value} [worst_check $port $edge $side] {
          dict lappend checks "[get_name $port] $type $related" $edge $data_slew $clock_slew $value
        }
      }
    }
  }
}

# The top derates the view's clock-to-output arcs by its own 5%, so they are
# written at the late arrival divided by that factor, and a register file's
# further 5% stays in them. In the partition's views they end, like
# write_timing_model's own arcs, at the pin's driver, since the top times the
# whole net from there. The top's own view (IFU_VIEW_ARCS_AT_PORTS) ends them
# at the port, since nothing beyond it times the block's wire to the pin.
#
# One library holds one arc a pin, and OpenSTA takes it for setup and hold
# alike, so an arc from the slowest path reads hold optimistic. With
# IFU_VIEW_MIN_LIBRARY set, the arcs are also measured on the fastest path,
# at the early arrival divided by the top's early derate, and written to a
# second library for read_liberty -min; the checks are the same in both.
set top_late_derate 1.05
set top_early_derate 0.95
set at_ports [expr {[info exists ::env(IFU_VIEW_ARCS_AT_PORTS)] && $::env(IFU_VIEW_ARCS_AT_PORTS)}]
set min_library [expr {[info exists ::env(IFU_VIEW_MIN_LIBRARY)] && $::env(IFU_VIEW_MIN_LIBRARY)}]
set sides [expr {$min_library ? {max min} : {max}}]
set_input_transition 0 $data_inputs
set outputs_measured {}
foreach load $loads {
  set_load $load $outputs
  load_parasitics
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach port $outputs {
      foreach edge {rise fall} {
        foreach side $sides {
          set end ""
          foreach path [find_timing_paths -path_delay $side -${edge}_to $port -endpoint_path_count 5] {
            if {[get_ports -quiet [get_full_name [get_property $path startpoint]]] eq ""} {
              set end $path
              break
            }
          }
          if {$end eq ""} {
            continue
          }
          set related [dict get $clock_pin [get_name [get_property $end startpoint_clock]]]
          set point [lindex [get_property $end points] [expr {$at_ports ? "end" : "end-1"}]]
          set derate [expr {$side eq "max" ? $top_late_derate : $top_early_derate}]
          set delay [expr {[get_property $point arrival] / $derate}]
          set slew [get_property [get_property $point pin] slew_${side}_$edge]
          dict lappend outputs_measured "$side [get_name $port] $related" $edge $clock_slew $load $delay $slew
        }
      }
    }
  }
}

# The view's structure, pin capacitances and clock-tree arcs come from
# write_timing_model, at the SDC's own load and an ideal edge everywhere.
set_input_transition 0 [all_inputs]
set_load 10 $outputs
load_parasitics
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

# measured tables, one row a first index
proc table {name template rows} {
  set lines {}
  foreach row $rows {
    lappend lines "\"[join [lmap value $row {format %.4f $value}] {, }]\""
  }
  return "        $name\($template\) \{\n          values([join $lines ", \\\n                 "]);\n        \}\n"
}

# rows of value, first index outer
proc grid {samples first second} {
  set rows {}
  foreach a $first {
    set row {}
    foreach b $second {
      lappend row [dict get $samples "$a $b"]
    }
    lappend rows $row
  }
  return $rows
}

proc check_group {related type edges samples data_slews clock_slews} {
  set text "      timing() \{\n        related_pin : \"$related\";\n        timing_type : $type;\n"
  foreach edge $edges {
    append text [table ${edge}_constraint boundary_check \
      [grid [dict get $samples $edge] $data_slews $clock_slews]]
  }
  return "$text      \}\n"
}

proc delay_group {related edges samples clock_slews loads} {
  set text "      timing() \{\n        related_pin : \"$related\";\n        timing_type : rising_edge;\n"
  foreach edge $edges {
    set delays {}
    set slews {}
    dict for {key pair} [dict get $samples $edge] {
      dict set delays $key [lindex $pair 0]
      dict set slews $key [lindex $pair 1]
    }
    append text [table cell_$edge boundary_delay [grid $delays $clock_slews $loads]]
    append text [table ${edge}_transition boundary_delay [grid $slews $clock_slews $loads]]
  }
  return "$text      \}\n"
}

# sample dictionaries: edge, then "first second" index, then value
set check_tables {}
dict for {key samples} $checks {
  foreach {edge data_slew clock_slew value} $samples {
    dict set check_tables $key $edge "$data_slew $clock_slew" $value
  }
  foreach edge [dict keys [dict get $check_tables $key]] {
    set measured [dict get $check_tables $key $edge]
    set center [dict get $measured "$middle_data $middle_clock"]
    foreach data_slew $data_slews {
      foreach clock_slew $clock_slews {
        if {![dict exists $measured "$data_slew $clock_slew"]} {
          dict set check_tables $key $edge "$data_slew $clock_slew" [expr {
            [dict get $measured "$data_slew $middle_clock"]
            + [dict get $measured "$middle_data $clock_slew"] - $center}]
        }
      }
    }
  }
}
set delay_tables {}
dict for {key samples} $outputs_measured {
  foreach {edge clock_slew load delay slew} $samples {
    dict set delay_tables $key $edge "$clock_slew $load" [list $delay $slew]
  }
}

# templates beside write_timing_model's own
set templates "  lu_table_template(boundary_check) \{
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1(\"[join $data_slews {, }]\");
    index_2(\"[join $clock_slews {, }]\");
  \}
  lu_table_template(boundary_delay) \{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1(\"[join $clock_slews {, }]\");
    index_2(\"[join $loads {, }]\");
  \}
"
set first_template [string first "  lu_table_template(" $library]
set library [string range $library 0 [expr {$first_template - 1}]]$templates[string range $library $first_template end]

# Every timing group but the clock-tree arcs is written again. A pin whose
# group has no measurement stops the view, since the top would otherwise
# time it with write_timing_model's arc.
proc rewrite {library side} {
  global corner delay_tables check_tables data_slews clock_slews loads
  set rewritten ""
  set from 0
  set replaced 0
  set dropped 0
  while {[regexp -indices -start $from {timing\(\) \{} $library found]} {
    set open [lindex $found 1]
    set depth 0
    for {set i $open} {$i < [string length $library]} {incr i} {
      switch -- [string index $library $i] {
        "\{" { incr depth }
        "\}" { if {[incr depth -1] == 0} { break } }
      }
    }
    set start [lindex $found 0]
    set line_start [expr {[string last "\n" $library $start] + 1}]
    set group [string range $library $start $i]
    regexp {timing_type : (\w+);} $group -> type
    set related ""
    regexp {related_pin : "([^"]+)";} $group -> related
    set edges {}
    foreach edge {rise fall} {
      if {[regexp "${edge}_constraint\\(|cell_${edge}\\(" $group]} {
        lappend edges $edge
      }
    }
    set pin_at [string last {pin("} $library $start]
    regexp -start $pin_at {pin\("([^"]+)"\)} $library -> pin
    append rewritten [string range $library $from [expr {$line_start - 1}]]
    if {[string match *_clock_tree_path $type]} {
      append rewritten [string range $library $line_start $i]
    } elseif {$type eq "rising_edge"} {
      foreach edge $edges {
        if {![dict exists $delay_tables "$side $pin $related" $edge]} {
          error "write_views: no $side clock-to-output measured for $pin from $related, $edge"
        }
      }
      append rewritten [string trimright [delay_group $related $edges \
        [dict get $delay_tables "$side $pin $related"] $clock_slews $loads]]
      incr replaced
    } else {
      # A check with no timed path behind it (a false path in the SDC) is
      # left out, since write_timing_model's arc would time what the SDC does not.
      set measured 1
      foreach edge $edges {
        if {![dict exists $check_tables "$pin $type $related" $edge]} {
          set measured 0
        }
      }
      if {$measured} {
        append rewritten [string trimright [check_group $related $type $edges \
          [dict get $check_tables "$pin $type $related"] $data_slews $clock_slews]]
        incr replaced
      } else {
        puts "write_views: $corner, $type of $pin against $related has no timed path and is left out"
        incr dropped
      }
    }
    set from [expr {$i + 1}]
  }
  puts "write_views: $corner $side, $replaced boundary arcs measured with derates and transitions, $dropped left out"
  return "$rewritten[string range $library $from end]"
}

# write_timing_model gives an output pin the capacitance of the block's own
# net behind it, which the top adds to its load. Arcs that end at the port
# already carry that net, so their pins are written without it.
if {$at_ports} {
  set zeroed 0
  set from 0
  while {[regexp -indices -start $from {pin\("[^"]+"\) \{\s+direction : output;\s+capacitance : [-0-9.eE+]+;} \
            $library found]} {
    set group [string range $library {*}$found]
    regsub {capacitance : [-0-9.eE+]+;} $group {capacitance : 0.0000;} group
    set library [string replace $library {*}$found $group]
    set from [expr {[lindex $found 0] + [string length $group]}]
    incr zeroed
  }
  if {$zeroed < [llength $outputs]} {
    error "write_views: only $zeroed output pins written without capacitance, for [llength $outputs] outputs"
  }
}

# The library of the slowest paths keeps the file's name. The other is
# named for the fastest, library and file alike, so that both can be read.
set written [rewrite $library max]
set stream [open $lib_file w]
puts -nonewline $stream $written
close $stream
if {$min_library} {
  set written [rewrite $library min]
  set name $::env(DESIGN_NAME)_$corner
  if {![regsub "library *\\( *\"?${name}\"? *\\)" $written "library (${name}_min)" written]} {
    error "write_views: no library group named $name"
  }
  set stream [open [file rootname $lib_file]_min.lib w]
  puts -nonewline $stream $written
  close $stream
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
