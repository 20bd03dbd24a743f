# Standard-cell power at the workload by class, and each hold-repair cell's
# class, on the linked design that scripts/idle_power.tcl has loaded with the
# workload window's activity. Sourced by that script after the workload
# window; writes $::env(IDLE_OUT)/instances.tsv, which scripts/breakdown.py
# turns into tables.
#
# Classes:
#   clock_tree     tree buffers and inverters, load cells, clock gates
#   registers      flops and latches; their power with every pin but the
#                  clock held still is given apart as the clock-pin share
#   hold_repair    cells that hold repair inserted (hold*), with the path
#                  they serve as FROM>TO: from an input port, the partition
#                  (at the top) or a register, to a register-file pin, the
#                  partition, a scan input, another register or an output
#   combinational  every other standard cell, repair and port buffers
#                  included
# Leakage is given by threshold voltage from the cell name's suffix.

proc level_of {name} {
  return [expr {[string match u_predictor/* $name] ? "partition" : "top"}]
}

proc cell_kind {cell} {
  set master [get_property $cell ref_name]
  set name [get_name $cell]
  if {[string match fakeregfile* $master]} {
    return macro
  }
  if {[regexp {^(DFF|SDF|DLL|DHL|ASYNC)} $master]} {
    return registers
  }
  if {[regexp {^ICG} $master] || [regexp {^(clkbuf|clkload|delaybuf|clkinv|cts_)} $name]} {
    return clock_tree
  }
  if {[regexp {^hold\d+$} $name]} {
    return hold_repair
  }
  return combinational
}

# A buffer or delay cell passes a hold path on unchanged.
proc is_buffer {cell} {
  return [regexp {^(BUF|HB)} [get_property $cell ref_name]]
}

proc output_pin {cell} {
  return [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
}

proc pin_net {pin} {
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  return $net
}

proc is_port {pin} {
  return [expr {[$pin instance] eq [sta::top_instance]}]
}

# Loads at the end of a chain of buffers: leaf pins and output ports
proc chain_loads {pin} {
  set loads {}
  set net [pin_net $pin]
  if {$net eq "NULL"} {
    return $loads
  }
  foreach load [sta::net_load_pins $net] {
    if {[is_port $load]} {
      lappend loads $load
      continue
    }
    set cell [$load instance]
    if {[is_buffer $cell]} {
      lappend loads {*}[chain_loads [output_pin $cell]]
    } else {
      lappend loads $load
    }
  }
  return $loads
}

# The driver at the start of a chain of buffers: a leaf pin or an input port
proc chain_source {cell} {
  while 1 {
    set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    set net [pin_net $input]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [lindex [sta::net_driver_pins $net] 0]
    if {$driver eq ""} {
      return ""
    }
    if {[is_port $driver]} {
      return $driver
    }
    set source [$driver instance]
    if {![is_buffer $source]} {
      return $driver
    }
    set cell $source
  }
}

# The class of the path that a hold-repair cell serves, from the worst hold
# path through it, or where the mode times none (scan shift paths in
# function), from the chain of buffers around it. By priority: from a port
# of its level, across the partition's boundary, then by the endpoint.
proc path_ends {cell} {
  set output [output_pin $cell]
  set paths [find_timing_paths -path_delay min -through $output]
  if {[llength $paths] > 0} {
    set path [lindex $paths 0]
    return [list [get_property $path startpoint] [list [get_property $path endpoint]]]
  }
  return [list [chain_source $cell] [chain_loads $output]]
}

proc hold_class {cell} {
  set level [level_of [get_full_name $cell]]
  lassign [path_ends $cell] source loads
  if {$source eq ""} {
    return unknown
  }
  # where the path starts, seen from the cell's level
  set source_name [get_full_name $source]
  set inside [expr {[string match u_predictor/* $source_name] == ($level eq "partition")}]
  if {[is_port $source] || ($level eq "partition" && !$inside)} {
    set from input_port
  } elseif {!$inside} {
    set from partition
  } else {
    set from register
  }
  # the endpoint it serves
  set classes {}
  foreach load $loads {
    set name [get_full_name $load]
    if {[is_port $load] || ($level eq "partition" && ![string match u_predictor/* $name])} {
      lappend classes output_port
      continue
    }
    if {$level eq "top" && [string match u_predictor/* $name]} {
      lappend classes partition
      continue
    }
    set master [get_property [$load instance] ref_name]
    set pin [get_property $load lib_pin_name]
    if {[string match fakeregfile* $master]} {
      lappend classes register_file
    } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master] && $pin eq "SI"} {
      lappend classes scan_si
    } elseif {[regexp {^(SDF|DFF|DLL|DHL|ICG)} $master]} {
      lappend classes register
    } else {
      lappend classes other
    }
  }
  foreach class {register_file partition scan_si register output_port other} {
    if {$class in $classes} {
      return "$from>$class"
    }
  }
  return "$from>unknown"
}

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    return [dict get {SL SLVT L LVT R RVT} $vt]
  }
  return other
}

set scene [sta::cmd_scene]
set stream [open $::env(IDLE_OUT)/instances.tsv w]
puts $stream [join {instance level cell vt kind path_class area_um2 internal_w switching_w leakage_w total_w clock_pin_w} "\t"]
set areas [dict create]
proc cell_area {master} {
  global areas
  if {![dict exists $areas $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set areas $master [expr {$cell eq "" ? "-" : [get_property $cell area]}]
  }
  return [dict get $areas $master]
}
set registers {}
set rows {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set name [get_full_name $cell]
  set kind [cell_kind $cell]
  set path_class -
  if {$kind eq "hold_repair"} {
    set path_class [hold_class $cell]
  }
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  set master [get_property $cell ref_name]
  dict set rows $name [list $name [level_of $name] $master [vt_of $master] $kind $path_class \
    [cell_area $master] $internal $switching $leakage $total]
  if {$kind eq "registers"} {
    lappend registers $cell
  }
}

# The registers once more with every pin but the clock held still: what they
# draw then is the clock pins' share.
foreach cell $registers {
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_register_clock]} {
      sta::set_power_pin_activity $pin 0.0 0.0
    }
  }
}
set clock_pin {}
foreach cell $registers {
  dict set clock_pin [get_full_name $cell] [lindex [sta::instance_power $cell $scene] 3]
}
dict for {name row} $rows {
  set share -
  if {[dict exists $clock_pin $name]} {
    set share [dict get $clock_pin $name]
  }
  puts $stream [join [concat $row [list $share]] "\t"]
}
close $stream
puts "FIGURE instances_classified [dict size $rows]"
