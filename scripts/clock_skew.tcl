# Clock insertion delay and skew of one view at one corner
#   openroad -exit -no_splash scripts/clock_skew.tcl   views ifu and ifu_predictor
#   sta -exit scripts/clock_skew.tcl                   view flat

set ::check clock_skew

proc fail {message} {
  puts "FAIL clock_skew: $message"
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

set view [need SKEW_VIEW]
set corner [need SKEW_CORNER]
if {$corner ni {slow fast}} {
  fail "SKEW_CORNER is $corner, not slow or fast"
}
set corner_label [dict get {slow SS fast FF} $corner]
set platform [need FLOW_HOME]/platforms/asap7

# Clocks are measured in the main mode.
set ::env(SIGNOFF_MODE) func_pred_on

# load the view
if {$view eq "flat"} {
  set ::env(FLAT_CORNER) $corner
  set ::env(FLAT_LIBS) [need SKEW_LIBS]
  set ::flat_load_only 1
  source [file join [file dirname [info script]] flat_timing.tcl]
  set sdc [need_file FLAT_SDC]
} elseif {$view in {ifu ifu_predictor}} {
  set libs [need SKEW_LIBS]
  suppress_msg 1212
  if {$view eq "ifu"} {
    lappend libs $platform/lib/NLDM/fakeregfile_64x64.lib [need SKEW_PARTITION_LIB]
  } else {
    lappend libs $platform/lib/NLDM/fakeregfile_128x64.lib
  }
  foreach lib $libs {
    if {![file readable $lib]} {
      fail "cannot read $lib"
    }
    read_liberty $lib
  }
  read_db [need_file SKEW_ODB]
  set top [[ord::get_db_block] getName]
  if {$top ne $view} {
    fail "$::env(SKEW_ODB) holds $top, not $view"
  }
  read_spef [need_file SKEW_SPEF]

  # Every driver with a load must be annotated, as in flat timing.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "$view: no parasitic annotation summary"
  }
  set missing 0
  foreach line [split $annotation "\n"] {
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set net [$pin net]
    if {$net eq "NULL" && [$pin term] ne "NULL"} {
      set net [[$pin term] net]
    }
    if {$net ne "NULL" && [llength [sta::net_load_pins $net]] > 0} {
      incr missing
    }
  }
  if {$partial > 0 || $missing > 0} {
    fail "$view: $partial partly and $missing wholly unannotated drivers, so the SPEF does not fit the database"
  }
  set sdc [need_file SKEW_SDC]
} else {
  fail "SKEW_VIEW is $view, not ifu, ifu_predictor or flat"
}

set ::clock_tree_built 1
read_sdc $sdc
if {[llength [all_clocks]] == 0} {
  fail "$view: $sdc defines no clock"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Arrival of the rising edge at a clock pin, midway between early and late,
# and the early and late arrivals themselves (ps)
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return {}
  }
  set late [expr {[$late arrival] * 1e12}]
  set early [expr {[$early arrival] * 1e12}]
  return [list [expr {($late + $early) / 2}] $early $late]
}

# sinks by kind
# Clock gates are no sinks. At the top alone the partition is its Liberty
# view, whose clock pin is listed on its own.
set rows {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sinks [dict create registers {} register_files {} partition_pin {}]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(ICG|fakeregfile|ifu_predictor)} $cell]} {
      continue
    }
    dict lappend sinks registers $pin
  }

  # The register files' write clock has checks only, so it is not listed
  # among the register clock pins, and both clocks are taken by name.
  foreach cell [all_registers -clock $clock_name -cells] {
    set ref [get_property $cell ref_name]
    if {[string match fakeregfile* $ref]} {
      dict lappend sinks register_files {*}[get_pins -of_objects $cell -filter "lib_pin_name =~ *clk"]
    }
  }
  if {$view eq "ifu" && $clock_name eq "clk"} {
    set partition_clock [get_pins -quiet u_predictor/clk]
    if {$partition_clock eq ""} {
      fail "ifu: no u_predictor/clk"
    }
    dict lappend sinks partition_pin $partition_clock
  }

  # Flat, the partition's own sinks are listed again on their own.
  if {$view eq "flat"} {
    foreach group {registers register_files} {
      set inside [lsearch -all -inline -glob [lmap pin [dict get $sinks $group] {get_full_name $pin}] u_predictor/*]
      if {[llength $inside] > 0} {
        dict set sinks partition_$group [get_pins $inside]
      }
    }
  }

  set groups [dict create]
  set unclocked [dict create]
  dict for {group pins} $sinks {
    dict set groups $group {}
    dict set unclocked $group 0
    foreach pin $pins {
      set times [arrival $pin]
      if {$times eq ""} {
        dict incr unclocked $group
      } else {
        dict lappend groups $group $times
      }
    }
  }
  if {[llength [dict get $groups registers]] == 0} {
    fail "$view $corner_label: no register reached by $clock_name"
  }

  dict for {group entries} $groups {
    set missing [dict get $unclocked $group]
    if {[llength $entries] == 0} {
      if {$missing > 0} {
        lappend rows [format "%-14s %-6s %-9s %-24s %6d %5d %9s %9s %9s %8s %8s" \
          $view $corner_label $clock_name $group 0 $missing - - - - -]
      }
      continue
    }
    set middles [lmap entry $entries {lindex $entry 0}]
    set earliest [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
    set latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
    set low [tcl::mathfunc::min {*}$middles]
    set high [tcl::mathfunc::max {*}$middles]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    lappend rows [format "%-14s %-6s %-9s %-24s %6d %5d %9.1f %9.1f %9.1f %8.1f %8.1f" \
      $view $corner_label $clock_name $group [llength $entries] $missing \
      $low $mean $high [expr {$high - $low}] [expr {$latest - $earliest}]]
  }
}

# table
set out [need SKEW_OUT]
file mkdir $out
set stream [open $out/${view}_$corner_label.txt w]
foreach row $rows {
  puts $stream $row
  puts $row
}
close $stream
