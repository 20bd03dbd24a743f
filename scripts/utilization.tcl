# Flat utilization: PARTITION_ODB=... openroad -exit -no_splash -db TOP.odb scripts/utilization.tcl

set target 47.0
set margin 3.0

proc fail {message} {
  puts "FAIL utilization: $message"
  exit 1
}

proc um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Cell and macro area of a level, fill and decap aside and taps counted.
# A hardened block is returned by name, to be replaced by its own contents.
proc level_area {block} {
  set cells 0.0
  set macros 0.0
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[$master getName] eq "ifu_predictor"} {
      lappend blocks $inst
    } elseif {[$master isBlock]} {
      set macros [expr {$macros + [um2 $master]}]
    } else {
      set cells [expr {$cells + [um2 $master]}]
    }
  }
  return [list $cells $macros $blocks]
}

if {[catch {ord::get_db_block} block] || $block eq "NULL" || $block eq ""} {
  fail "no database loaded (give it with -db)"
}
lassign [level_area $block] cells macros blocks
if {[llength $blocks] != 1} {
  fail "[$block getName] holds [llength $blocks] ifu_predictor instances, the top holds one"
}
if {![info exists ::env(PARTITION_ODB)]} {
  fail "PARTITION_ODB is not set, so the partition's cells are unknown"
}

set partition_db [odb::dbDatabase_create]
if {[catch {odb::read_db $partition_db $::env(PARTITION_ODB)} message]} {
  fail "cannot read $::env(PARTITION_ODB): $message"
}
set partition_block [[$partition_db getChip] getBlock]
lassign [level_area $partition_block] inner_cells inner_macros inner_blocks

# The block's footprint must match the partition's die, or the databases are
# from different outlines.
set footprint [um2 [[lindex $blocks 0] getMaster]]
set partition_die [$partition_block getDieArea]
set partition_area [expr {[ord::dbu_to_microns [$partition_die dx]] * [ord::dbu_to_microns [$partition_die dy]]}]
if {abs($footprint - $partition_area) > 0.01} {
  fail [format "ifu_predictor footprint %.1f um2 differs from the partition's die %.1f um2" $footprint $partition_area]
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0} {
  fail "[$block getName] has no core area"
}
set used [expr {$cells + $macros + $inner_cells + $inner_macros}]
set utilization [expr {100.0 * $used / $core_area}]
set figure [format "%.1f%% of %.0f um2 core (cells %.0f + %.0f, macros %.0f + %.0f um2 at top + partition; target %.0f +- %.0f%%)" \
  $utilization $core_area $cells $inner_cells $macros $inner_macros $target $margin]
if {abs($utilization - $target) > $margin} {
  fail $figure
}
puts "PASS utilization: $figure"
