# Boundary paths of a level timed through its Liberty view and flat, one session a role and corner
#   sta -exit scripts/boundary_compare.tcl, with BOUNDARY_* set by boundary_compare.sh

proc fail {message} {
  puts "FAIL boundary_compare: $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file readable $path]} {
    fail "$name: cannot read $path"
  }
  return $path
}

proc attempt {what args} {
  if {[catch {uplevel #0 $args} message]} {
    fail "$what: $message"
  }
}

set role [need BOUNDARY_ROLE]
set out [need BOUNDARY_OUT]

# statistics of the per-pin differences
if {$role eq "compare"} {
  proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} {
      return [lindex $sorted $middle]
    }
    return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
  }

  proc read_result {file} {
    if {![file readable $file]} {
      fail "no result $file"
    }
    set stream [open $file]
    set rows {}
    foreach line [split [read $stream] "\n"] {
      if {$line eq ""} {
        continue
      }
      set fields [split $line "\t"]
      if {[llength $fields] != 5} {
        fail "unparsed line in $file: $line"
      }
      lassign $fields pin direction side slack through
      if {$slack ne "-" && ![string is double -strict $slack]} {
        fail "unparsed slack in $file: $line"
      }
      dict set rows "$pin $side" [list $direction $slack $through]
    }
    close $stream
    if {[dict size $rows] == 0} {
      fail "$file is empty"
    }
    return $rows
  }

  set level [need BOUNDARY_LEVEL]
  set table [open $out/${level}_difference.txt w]
  set summary [open $out/${level}_summary.txt w]
  puts $summary [format "%-6s %-9s %-6s %5s %8s %8s %8s %8s %6s  %s" corner direction check pins min median p99 max ">5ps" "worst pin (view - flat, ps)"]
  set over {}
  foreach label {SS FF} {
    set view [read_result $out/${level}_view_$label.result]
    set flat [read_result $out/${level}_flat_$label.result]
    if {[lsort [dict keys $view]] ne [lsort [dict keys $flat]]} {
      fail "$label: the view and flat sessions list different pins"
    }
    set groups {}
    set one_sided {}
    dict for {key row} $view {
      lassign $row direction view_slack view_through
      lassign [dict get $flat $key] - flat_slack flat_through
      lassign $key pin side
      if {$view_slack eq "-" && $flat_slack eq "-"} {
        continue
      }
      if {$view_slack eq "-" || $flat_slack eq "-"} {
        lappend one_sided "$pin $side (view $view_slack, flat $flat_slack)"
        continue
      }
      set difference [expr {$view_slack - $flat_slack}]
      puts $table [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%s\t%s" $label $pin $direction $side \
        $view_slack $flat_slack $difference $view_through $flat_through]
      dict lappend groups "$direction $side" [list $difference $pin]
    }
    foreach group [lsort [dict keys $groups]] {
      lassign $group direction side
      set entries [dict get $groups $group]
      set values [lmap entry $entries {lindex $entry 0}]
      set sorted [lsort -real -decreasing -index 0 $entries]
      set worst [lindex $sorted 0]
      set ascending [lsort -real $values]
      set p99 [lindex $ascending [expr {int(ceil(0.99 * [llength $ascending])) - 1}]]
      set optimistic 0
      foreach entry $sorted {
        if {[lindex $entry 0] > 5.0} {
          incr optimistic
          lappend over [format "%s %s %s %s %+.1f" $label $direction $side [lindex $entry 1] [lindex $entry 0]]
        }
      }
      puts $summary [format "%-6s %-9s %-6s %5d %8.1f %8.1f %8.1f %8.1f %6d  %s" $label $direction $side [llength $values] \
        [tcl::mathfunc::min {*}$values] [median $values] $p99 [tcl::mathfunc::max {*}$values] $optimistic \
        "[lindex $worst 1] [format %+.1f [lindex $worst 0]]"]
    }
    foreach entry $one_sided {
      puts $summary "$label timed on one side only: $entry"
    }
  }
  foreach entry $over {
    puts $summary "more than 5 ps optimistic: $entry"
  }
  close $table
  close $summary
  set stream [open $out/${level}_summary.txt]
  puts -nonewline [read $stream]
  close $stream
  exit 0
}

set corner [need BOUNDARY_CORNER]
if {$corner ni {slow fast}} {
  fail "BOUNDARY_CORNER is $corner, not slow or fast"
}
set label [dict get {slow SS fast FF} $corner]
set timing_mode [need SIGNOFF_MODE]
set platform [need FLOW_HOME]/platforms/asap7
if {$role ni {view flat top_view top_flat}} {
  fail "BOUNDARY_ROLE is $role"
}
set flat [expr {$role in {flat top_flat}}]

# libraries of the one corner
suppress_msg 1212
foreach lib [need BOUNDARY_LIBS] {
  attempt "cannot read $lib" read_liberty $lib
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  attempt "cannot read the $macro view" read_liberty $platform/lib/NLDM/$macro.lib
}

# netlists
set top_netlist [need_file BOUNDARY_TOP_NETLIST]
if {$role eq "view"} {
  attempt "cannot read the partition view" read_liberty [need_file BOUNDARY_PARTITION_LIB]
  attempt "cannot read the top netlist" read_verilog $top_netlist
  attempt "cannot link ifu" link_design -no_black_boxes ifu
  if {[get_name [get_lib_cells -quiet -of_objects [get_cells -quiet u_predictor]]] ne "ifu_predictor"} {
    fail "u_predictor did not link to the partition view"
  }
} elseif {$flat} {
  attempt "cannot read the top netlist" read_verilog $top_netlist
  attempt "cannot read the partition netlist" read_verilog [need_file BOUNDARY_PARTITION_NETLIST]
  attempt "cannot link ifu" link_design -no_black_boxes ifu
  if {[llength [get_cells -quiet u_predictor/*]] == 0} {
    fail "u_predictor is empty, so the partition netlist did not link"
  }
} else {
  # The top's view sits in a shell with the same ports, so that its own SDC
  # applies unchanged.
  # The view of the slowest paths links the shell, and the one of the
  # fastest takes its place in hold analysis.
  attempt "cannot read the top view" read_liberty [need_file BOUNDARY_TOP_LIB]
  attempt "cannot read the top's view of the fastest paths" read_liberty -min [need_file BOUNDARY_TOP_MIN_LIB]
  set stream [open $top_netlist]
  set text [read $stream]
  close $stream
  set start [string first "module ifu (" $text]
  set module [string range $text $start [string first endmodule $text $start]]
  if {$start < 0 || ![regexp {^module ifu \(([^;]*)\);} $module -> names]} {
    fail "no module ifu header in $top_netlist"
  }
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $module]
  set ports [lmap name [split $names ","] {string trim $name}]
  if {[llength $declarations] != [llength $ports]} {
    fail "[llength $ports] ports but [llength $declarations] declarations in the header of ifu"
  }
  set shell $out/ifu_shell_$label.v
  set stream [open $shell w]
  puts $stream "module ifu_shell ([join $ports {, }]);"
  puts $stream [join [lmap line $declarations {string trim $line}] "\n"]
  puts $stream "ifu u_ifu ([join [lmap port $ports {format .%s(%s) $port $port}] {, }]);"
  puts $stream "endmodule"
  close $stream
  attempt "cannot read the shell" read_verilog $shell
  attempt "cannot link the shell" link_design -no_black_boxes ifu_shell
}

# parasitics
if {$role ne "top_view"} {
  attempt "cannot read the top SPEF" read_spef [need_file BOUNDARY_TOP_SPEF]
}
if {$flat} {
  attempt "cannot read the partition SPEF" read_spef -path u_predictor [need_file BOUNDARY_PARTITION_SPEF]
}

# constraints
# The predictor's register files get the partition's own 10%, as in flat timing.
if {$flat} {
  set predictor_macros [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -early 0.90 -cell_delay $predictor_macros
  set_timing_derate -late 1.10 -cell_delay $predictor_macros
  set_timing_derate -early 1.10 -cell_check $predictor_macros
  set_timing_derate -late 1.10 -cell_check $predictor_macros
}
set ::clock_tree_built 1
attempt "cannot read the constraints" read_sdc [need_file BOUNDARY_SDC]
set_propagated_clock [all_clocks]

# Port budgets count from the register nearest the mean clock arrival. Flat,
# the partition's flops move that register, so paths from the top's ports
# shift by the difference, which is printed with the result.
sta::worst_slack_cmd max
set references {}
foreach {key pin} [array get ::clock_arrival::chosen] {
  lassign [split $key ,] clock name
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$late eq "NULL"} {
    fail "no clock arrival at the reference $name"
  }
  lappend references [format "%s %s %.1f" $clock $name [expr {[$late arrival] * 1e12}]]
}

# worst slack through each pin of the partition, setup and hold, in ps
proc worst_through {pin side} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -through $pin -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return [list - -]
  }
  set far [expr {[get_property $pin direction] eq "input" ? "endpoint" : "startpoint"}]
  return [list [format %.2f [get_property $worst slack]] [get_full_name [get_property $worst $far]]]
}

# At the top's own ports the two sessions differ in their budgets' reference
# register, so each port's worst path is taken as if the port were at time 0:
# an input's required time less the path beyond the port, an output's
# arrival, each signed so that a larger value is the better one.
proc worst_at_port {port side} {
  set input [expr {[get_property $port direction] eq "input"}]
  set worst ""
  set far ""
  foreach edge {rise fall} {
    if {$input} {
      set ends [find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -path_delay $side -${edge}_to $port -group_path_count 1 -endpoint_path_count 1]
    }
    foreach end $ends {
      set arrival [expr {[$end data_arrival_time] * 1e12}]
      set required [expr {[$end data_required_time] * 1e12}]
      if {$input} {
        set beyond [expr {$arrival - [get_property [lindex [get_property $end points] 0] arrival]}]
        set value [expr {$side eq "max" ? $required - $beyond : $beyond - $required}]
        set name [get_full_name [get_property $end endpoint]]
      } else {
        set value [expr {$side eq "max" ? -$arrival : $arrival}]
        set name [get_full_name [get_property $end startpoint]]
      }
      if {$worst eq "" || $value < $worst} {
        set worst $value
        set far $name
      }
    }
  }
  if {$worst eq ""} {
    return [list - -]
  }
  return [list [format %.2f $worst] $far]
}

if {$role in {view flat}} {
  set level ifu_predictor
  set pins {}
  foreach pin [get_pins u_predictor/*] {
    set name [string range [get_full_name $pin] [string length u_predictor/] end]
    if {$name ni {clk VDD VDD_PRED VSS}} {
      lappend pins $pin
    }
  }
  set measure worst_through
  set kind [expr {$flat ? "flat" : "view"}]
} else {
  set level ifu
  set pins {}
  foreach port [get_ports *] {
    if {[get_name $port] ni {clk ring_clk}} {
      lappend pins $port
    }
  }
  set measure worst_at_port
  set kind [expr {$flat ? "flat" : "view"}]
}
if {[llength $pins] == 0} {
  fail "no boundary pins found"
}

set stream [open $out/${level}_${kind}_$label.result w]
foreach pin $pins {
  set direction [get_property $pin direction]
  foreach side {max min} check {setup hold} {
    lassign [$measure $pin $side] value through
    puts $stream [join [list [get_full_name $pin] $direction $check $value $through] "\t"]
  }
}
close $stream

set stream [open $out/${level}_${kind}_$label.reference w]
puts $stream [join $references "\n"]
close $stream
puts "boundary_compare $role $timing_mode $label: [llength $pins] pins, reference [join $references {; }]"
