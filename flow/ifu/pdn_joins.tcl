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

# VSS on M8: each of the partition's M8 VSS pins is joined at its east end
# to the top's M8 VSS strap on the same centre line, which pdn.tcl lines up,
# so that the partition's return current reaches the VSS bumps east of it.
set m8 [$tech findLayer M8]
set m8_straps {}
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
      lappend m8_straps $box
    }
  }
}
set partition_inst ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ifu_predictor"} {
    set partition_inst $inst
  }
}
if {[$partition_inst getOrient] ne "R0"} {
  error "pdn_joins.tcl: the partition is placed [$partition_inst getOrient], not R0"
}
lassign [$partition_inst getOrigin] origin_x origin_y
set m8_joins 0
set m8_pins 0

# The partition's pins come in pieces along each strap, and only the east
# end of each is joined.
set pin_east 0
foreach mpin [[[$partition_inst getMaster] findMTerm VSS] getMPins] {
  foreach geometry [$mpin getGeometry] {
    if {[[$geometry getTechLayer] getName] eq "M8"} {
      set pin_east [expr {max($pin_east, [$geometry xMax])}]
    }
  }
}
foreach mpin [[[$partition_inst getMaster] findMTerm VSS] getMPins] {
  foreach geometry [$mpin getGeometry] {
    if {[[$geometry getTechLayer] getName] ne "M8" || [$geometry xMax] != $pin_east} {
      continue
    }
    incr m8_pins
    set pin_x1 [expr {$origin_x + [$geometry xMax]}]
    set pin_y0 [expr {$origin_y + [$geometry yMin]}]
    set pin_y1 [expr {$origin_y + [$geometry yMax]}]
    set center [expr {($pin_y0 + $pin_y1) / 2}]
    set nearest ""
    foreach strap $m8_straps {
      if {abs(([$strap yMin] + [$strap yMax]) / 2 - $center) > 5 || [$strap xMin] < $pin_x1} {
        continue
      }
      if {$nearest eq "" || [$strap xMin] < [$nearest xMin]} {
        set nearest $strap
      }
    }
    if {$nearest ne ""} {
      odb::dbSBox_create $vss_wire $m8 $pin_x1 $pin_y0 [$nearest xMin] $pin_y1 STRIPE
      incr m8_joins
    }
  }
}
if {$m8_joins != $m8_pins} {
  error "pdn_joins.tcl: $m8_joins of $m8_pins M8 VSS pins of the partition joined"
}
puts "Partition supply: $m8_joins M8 VSS joins"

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

source $::env(PROJECT_DIR)/flow/ifu/pdn_loop_buffer.tcl
