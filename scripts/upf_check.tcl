# The UPF's domains, isolation elements and enables against the linked top

# design
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(PARTITION_LEF)
foreach lib [glob $platform/lib/NLDM/*_TT_nldm*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(PARTITION_LIB)
read_verilog $::env(TOP_NETLIST)
link_design ifu

# OpenROAD's read_upf takes only part of UPF 2.1, so each command is read
# here by a stub that checks the names it gives.
set faults 0
proc fault {text} {
  global faults
  puts "FAIL upf: $text"
  incr faults
}

proc option {words name} {
  set index [lsearch -exact $words $name]
  if {$index < 0} {
    return ""
  }
  return [lindex $words [expr {$index + 1}]]
}

set domains {}
set supplies {}
set isolated {}

proc upf_version {args} {}
proc create_supply_port {name args} { lappend ::supplies $name }
proc create_supply_net {name args} {}
proc connect_supply_net {args} {}
proc create_supply_set {args} {}
proc associate_supply_set {args} {}
proc add_port_state {port args} {
  if {$port ni $::supplies} { fault "state on unknown supply $port" }
}
proc create_pst {args} {}
proc add_pst_state {args} {}

proc create_power_domain {name args} {
  lappend ::domains $name
  foreach element [option $args -elements] {
    if {[get_cells -quiet $element] eq ""} { fault "domain $name: no instance $element" }
  }
}

proc set_isolation {name args} {
  foreach element [option $args -elements] {
    set pins [get_pins -quiet $element]
    if {$pins eq ""} {
      set pins [get_pins -quiet $element\[*\]]
    }
    if {$pins eq ""} {
      fault "isolation $name: no pin $element"
      continue
    }
    foreach pin $pins {
      lappend ::isolated [get_full_name $pin]
    }
  }
  set enable [option $args -isolation_signal]
  if {[get_nets -quiet $enable] eq "" && [get_pins -quiet $enable] eq ""} {
    fault "isolation $name: no enable $enable"
  }
  if {[option $args -domain] ni $::domains} {
    fault "isolation $name: unknown domain"
  }
}

source $::env(UPF)

# every output of the partition is isolated
set outputs 0
foreach pin [get_pins -of_objects [get_cells u_predictor] -filter "direction == output"] {
  incr outputs
  if {[get_full_name $pin] ni $isolated} {
    fault "output [get_full_name $pin] has no isolation"
  }
}
if {$outputs == 0} {
  fault "u_predictor has no output pins"
}
foreach rail {VDD VSS VDD_PRED} {
  if {$rail ni $supplies} { fault "no supply port $rail" }
}
puts "upf: [llength $domains] domains, [llength $isolated] of $outputs partition outputs isolated"
if {$faults > 0} {
  exit 1
}
puts "PASS upf"
