# Worst paths by clock and by loop, clock latencies, Vt share and cell counts

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

set tree_built [expr {[string index $stage 0] >= 4}]
if {$tree_built} {
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
}
source $::env(IFU_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_tree.tcl]
set level $::env(DESIGN_NAME)
set block [ord::get_db_block]

proc ps {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

# Worst late arrival of a clock pin at the slow corner
proc latency {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return "-"
  }
  return [ps [$path arrival]]
}

# Best early arrival, at the fast corner
proc early {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  if {$path eq "NULL"} {
    return "-"
  }
  return [ps [$path arrival]]
}

proc worst {title args} {
  puts "\n== $title"
  if {[catch {report_checks -path_delay max -format full_clock_expanded \
                -fields {slew cap fanout} -digits 1 {*}$args} message]} {
    puts "no path: $message"
  }
}

# by clock
puts "\n== summary"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach clock [all_clocks] {
  set name [get_name $clock]
  worst "clock $name, worst" -to [get_clocks $name] -group_path_count 1
}

# by loop
if {$level eq "ifu"} {
  worst "redirect loop, partition output to lookup pins" \
    -from [get_pins u_predictor/pred_*] -to [get_pins u_predictor/lookup_*]
  worst "ic_req_ready to the lookup pins" \
    -from [get_ports ic_req_ready] -to [get_pins u_predictor/lookup_*]
  worst "ic_req_ready, any endpoint" -from [get_ports ic_req_ready]
  worst "bundle-end loop in u_boundary" \
    -from [get_cells u_boundary.*] -to [get_cells u_boundary.*]
  worst "issue outputs" -to [get_ports iss_*]
} else {
  worst "lookup inputs to the register files" -from [get_ports lookup_*]
  worst "register files to the prediction outputs" -to [get_ports pred_*]
  worst "inside the partition" -from [all_registers] -to [all_registers]
}

# stall to clock-gate enables
# Each gate enable is printed with the gate's clock latency and the range of
# latencies of the registers behind it.
puts "\n== clock gates"
puts [format "%-40s %8s %8s %8s %8s %8s" gate slack stall gate_clk reg_min reg_max]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set enable [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == ENA"]
  set slack [get_property $enable slack_max]
  set stall "-"
  if {[llength [get_ports -quiet iss_stall]] > 0} {
    set paths [find_timing_paths -from [get_ports iss_stall] -through $enable -path_delay max]
    if {[llength $paths] > 0} {
      set stall [format "%.1f" [get_property [lindex $paths 0] slack]]
    }
  }
  set gate_clock [latency [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"]]
  set registers {}
  set output [$inst findITerm GCLK]
  foreach leaf [clock_leaves [$output getNet]] {
    foreach iterm [[lindex $leaf 0] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [$master getName]]} {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
          lappend registers [latency $pin]
        }
      }
    }
  }
  set registers [lsearch -all -inline -not $registers "-"]
  set low "-"
  set high "-"
  if {[llength $registers] > 0} {
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
  }
  puts [format "%-40s %8.1f %8s %8s %8s %8s" $name $slack $stall $gate_clock $low $high]
}
if {$level eq "ifu"} {
  worst "iss_stall to every gate enable" -from [get_ports iss_stall] \
    -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"] \
    -group_path_count 20 -endpoint_path_count 1 -format end
}

# clock tree
# Insertion delay over each clock's register clock pins, clock gates aside,
# on rising edges
foreach clock [all_clocks] {
  foreach {corner query} {SS latency FF early} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set value [$query $pin]
        if {$value ne "-"} {
          lappend arrivals $value
        }
      }
    }
    if {[llength $arrivals] > 0} {
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
      puts [format "\n== insertion delay of %s at %s: %d register clock pins, min %.1f, mean %.1f, max %.1f, spread %.1f ps" \
        [get_name $clock] $corner [llength $arrivals] $low $mean $high [expr {$high - $low}]]
    }
  }
}
puts "\n== clock skew"
report_clock_skew
report_clock_skew -hold

# cells by Vt
# Taps, fill and decap are left out, and so are macros and the partition.
set counts {LVT 0 RVT 0 SLVT 0 other 0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr counts [dict get {L LVT R RVT SL SLVT} $flavor]
  } else {
    dict incr counts other
  }
}
puts "\n== cells"
puts "standard cells $cells"
dict for {flavor count} $counts {
  puts [format "%-6s %6d %5.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
report_design_area
