# VDD and VSS grid to M9, with VDD_PRED on M9 over the partition

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PRED -inst_pattern {^u_predictor$} -pin_pattern {^VDD_PRED$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PRED

# standard cells
# Every strap names its nets, or VDD_PRED would take every third one. The M9
# straps line up with the partition's, so that its VSS straps can be joined
# to them.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ifu_predictor"} {
    set partition_left [ord::dbu_to_microns [[$inst getBBox] xMin]]
  }
}
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set top_offset [expr {$partition_left - $core_left + 2.0}]

# The M8 VSS straps line up with the partition's M8 VSS pins, so that
# pdn_joins.tcl can join each pin eastwards to a top strap. The partition's
# return current then reaches the VSS bumps beside it on M8 as well as down
# its M9 straps.
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set vss_center ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ifu_predictor"} {
    continue
  }
  set origin_y [ord::dbu_to_microns [lindex [$inst getOrigin] 1]]
  foreach mpin [[[$inst getMaster] findMTerm VSS] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M8"} {
        set vss_center [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2000.0}]
        break
      }
    }
    if {$vss_center ne ""} {
      break
    }
  }
}
if {$vss_center eq ""} {
  error "pdn.tcl: no M8 VSS pin on the partition"
}
set m8_offset [expr {fmod($vss_center - $core_bottom, 5.4)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 \
  -nets {VDD VSS}

# Channels between the loop-buffer macros hold their clock and hold buffers,
# on rails 5 um long that reach the grid through one M5 pair. Run 17 dropped
# 13.4 mV on VDD and 22 mV on VSS at a clock buffer 3.7 um from that pair,
# almost all of it along the M1 and M2 rails. Each side of a channel that is
# more than 1.5 um from a core M5 pair gets a pair of its own.
set core_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set rows_halo $::env(MACRO_ROWS_HALO_X)
set register_files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend register_files [list [ord::dbu_to_microns [[$inst getBBox] xMin]] \
      [ord::dbu_to_microns [[$inst getBBox] xMax]]]
  }
}
set register_files [lsort -real -index 0 $register_files]
set channel_pairs {}
foreach west [lrange $register_files 0 end-1] east [lrange $register_files 1 end] {
  set rows_left [expr {[lindex $west 1] + $rows_halo}]
  set rows_right [expr {[lindex $east 0] - $rows_halo}]
  if {$rows_right - $rows_left < 1.0} {
    continue
  }
  set core_pairs {}
  for {set x [expr {$core_left + 0.3}]} {$x < $core_right} {set x [expr {$x + 5.4}]} {
    if {$x + 0.312 > $rows_left && $x < $rows_right} {
      lappend core_pairs $x
    }
  }
  foreach side [list [expr {$rows_left + 0.2}] [expr {$rows_right - 0.512}]] {
    set covered 0
    foreach x $core_pairs {
      if {abs($x - $side) < 1.5} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend channel_pairs $side
      add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
        -offset [expr {$side - $core_left}] -number_of_straps 1
    }
  }
}
puts "Loop-buffer channels: M5 pairs added at $channel_pairs"

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 \
  -nets {VDD VSS}

# The core pitch leaves the top two rows 1.3 to 3.6 um of M5 from the last
# M6 pair, and the channels' clock buffers sit there. So one more pair runs
# just under the core's top edge.
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset [expr {$core_top - $core_bottom - 1.2}] -number_of_straps 1 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0 \
  -nets {VDD VSS}
# M8 and M9 carry no signals, so their straps take the layers' 2 um maximum
# width at half the M7 pitch. At 1.6 um every 10.8 um, the loop buffer's
# corner dropped 8.5% with the bump sites as sources.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.7 -pitch 5.4 -offset $m8_offset \
  -nets {VSS VDD}
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.7 -pitch 5.4 -offset $top_offset \
  -nets {VDD VSS}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partition, whose VDD_PRED and VSS pins are its M8 straps
# pdngen keeps the core grid off the partition, so its VSS straps are joined
# to the top's after pdngen, and its VDD_PRED straps become the top's pins.
define_pdn_grid -name partition -macro -cells ifu_predictor -voltage_domains CORE
add_pdn_stripe -grid partition -layer M9 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 2.0 \
  -nets {VDD_PRED VSS}
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch 0.114

# loop-buffer macros, pins on M4 under the M5 straps
define_pdn_grid -name register_files -macro -cells fakeregfile_64x64 \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
# Each macro draws 2 mW through its M4 pins, so it gets its own M5 to M7
# straps at a finer pitch than the core's.
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_files -layers {M7 M8}
