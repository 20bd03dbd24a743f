# SLVT share: openroad -exit -no_splash -db LEVEL.odb scripts/slvt_share.tcl

set limit 32.0

proc fail {message} {
  puts "FAIL slvt_share: $message"
  exit 1
}

# Standard cells by threshold voltage; taps, fill, decap and blocks aside
proc count_cells {block} {
  set all 0
  set slvt 0
  set excluded 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || ![string match CORE* [$master getType]]
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      incr excluded
      continue
    }
    incr all
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  return [list $all $slvt $excluded]
}

if {[catch {ord::get_db_block} block] || $block eq "NULL" || $block eq ""} {
  fail "no database loaded (give it with -db)"
}
lassign [count_cells $block] all slvt excluded
set levels "[$block getName] $slvt of $all"

# The top adds the partition's own cells for the flat figure.
if {[info exists ::env(PARTITION_ODB)]} {
  set partition_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $partition_db $::env(PARTITION_ODB)} message]} {
    fail "cannot read $::env(PARTITION_ODB): $message"
  }
  lassign [count_cells [[$partition_db getChip] getBlock]] inner_all inner_slvt inner_excluded
  append levels ", ifu_predictor $inner_slvt of $inner_all"
  incr all $inner_all
  incr slvt $inner_slvt
  incr excluded $inner_excluded
}

if {$all == 0} {
  fail "no standard cells in the database"
}
set share [expr {100.0 * $slvt / $all}]
set figure [format "%.1f%% (%s; %d taps, fill, decap and blocks left out; limit %.0f%%)" \
  $share $levels $excluded $limit]
if {$share > $limit} {
  fail $figure
}
puts "PASS slvt_share: $figure"
