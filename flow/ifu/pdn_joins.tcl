# Partition supply joins at the top, after pdngen

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m9 [$tech findLayer M9]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ifu_predictor"} {
    set partition [$inst getBBox]
  }
}

proc m9_straps {net} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps $box
      }
    }
  }
  return $straps
}

# VSS: each partition strap is extended down to the top strap under it.
set vss [$block findNet VSS]
set vss_wire [lindex [$vss getSWires] 0]
set joins 0
foreach upper [m9_straps $vss] {
  if {[$upper yMin] < [$partition yMin] || [$upper xMax] > [$partition xMax]} {
    continue
  }
  foreach lower [m9_straps $vss] {
    if {[$lower xMin] == [$upper xMin] && [$lower yMax] < [$partition yMin]} {
      odb::dbSBox_create $vss_wire $m9 [$upper xMin] [$lower yMax] [$upper xMax] [$upper yMin] STRIPE
      incr joins
    }
  }
}

# VDD_PRED: its M9 straps are the block's pins for that rail.
set vdd_pred [$block findNet VDD_PRED]
$vdd_pred setSpecial
set bterm [$block findBTerm VDD_PRED]
if {$bterm eq "NULL"} {
  set bterm [odb::dbBTerm_create $vdd_pred VDD_PRED]
}
$bterm setSigType POWER
$bterm setIoType INOUT
set pins 0
foreach strap [m9_straps $vdd_pred] {
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m9 [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]
  $bpin setPlacementStatus FIRM
  incr pins
}

if {$joins == 0 || $pins == 0} {
  error "pdn_joins.tcl: $joins VSS joins and $pins VDD_PRED pins"
}
puts "Partition supply: $joins VSS joins, $pins VDD_PRED pins"
