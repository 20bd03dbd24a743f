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

# setup ECO by threshold-voltage swaps, where the level asks for it
if {[info exists ::env(IFU_ECO_SETUP_MARGIN)]} {
  source $::env(PROJECT_DIR)/flow/scripts/eco_vt.tcl
}
