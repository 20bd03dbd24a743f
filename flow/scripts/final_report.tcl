# M8 and M9 resistance for the final report

# The platform gives the two top layers no resistance, which stops the drop
# analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# sliver vias on the upper grid
# Where a core M7 strap stops at a macro's halo under an M8 strap, pdngen
# leaves a V7 array a few nanometres tall that only partly overlaps the two
# straps, which breaks V7.AUX.1 in the GDS (run 16). A via on V7 or V8 that
# overlaps wires of its own net on both of its layers but lies inside
# neither is taken out. Its neighbours carry the current.
set block [ord::get_db_block]
set slivers 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set wires {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend vias $box
      } else {
        dict lappend wires [[$box getTechLayer] getName] $box
      }
    }
  }
  foreach via $vias {
    set block_via [$via getBlockVia]
    if {$block_via eq "NULL" || ![regexp {^via([78])_([89])_} [$block_via getName] -> lower upper]} {
      continue
    }
    set broken 0
    foreach layer [list M$lower M$upper] {
      set overlaps 0
      set inside 0
      foreach wire [expr {[dict exists $wires $layer] ? [dict get $wires $layer] : {}}] {
        if {[$wire xMin] < [$via xMax] && [$wire xMax] > [$via xMin]
            && [$wire yMin] < [$via yMax] && [$wire yMax] > [$via yMin]} {
          set overlaps 1
          if {[$wire xMin] <= [$via xMin] && [$wire xMax] >= [$via xMax]
              && [$wire yMin] <= [$via yMin] && [$wire yMax] >= [$via yMax]} {
            set inside 1
          }
        }
      }
      if {!$overlaps} {
        set broken -1
        break
      }
      if {!$inside} {
        set broken 1
      }
    }
    if {$broken == 1} {
      odb::dbSBox_destroy $via
      incr slivers
    }
  }
}
puts "Upper grid: $slivers sliver vias taken out"

# setup ECO, leakage recovery and hold steps by threshold-voltage swaps,
# where the level asks for them (IFU_ECO_SETUP_MARGIN, IFU_VT_RECOVERY_MARGIN,
# IFU_VT_HOLD_MARGIN with the first)
# flow/scripts/eco_vt.tcl times the filled database in a process of its own
# and lists its swaps in order. They are applied here, where nothing has been
# extracted, so the routed wires are written as the router left them.
if {[info exists ::env(IFU_ECO_SETUP_MARGIN)] || [info exists ::env(IFU_VT_RECOVERY_MARGIN)]} {
  set ::env(IFU_ECO_SWAPS) [file join $::env(REPORTS_DIR) eco_vt_swaps.txt]
  file delete $::env(IFU_ECO_SWAPS)
  exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
    $::env(PROJECT_DIR)/flow/scripts/eco_vt.tcl >@ stdout 2>@ stderr
  set stream [open $::env(IFU_ECO_SWAPS)]
  set swaps [split [string trim [read $stream]] "\n"]
  close $stream
  set db [ord::get_db]
  set applied 0
  foreach line $swaps {
    if {$line eq ""} {
      continue
    }
    lassign [split $line " "] name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      error "final_report.tcl: ECO swap of $name from $old does not match the database"
    }
    set master [$db findMaster $new]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
      error "final_report.tcl: ECO swap of $name to $new failed"
    }
    incr applied
  }
  puts "ECO: $applied threshold-voltage swaps applied"
}
