# Scan flop swap, DFFHQN to SDFH

# ASAP7 has no scan_replace, and swapMaster refuses masters with other pins,
# so each flop is rebuilt under its own name with the same nets. SE joins
# scan_en here and SI is left for the chain stitching after placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The first stage of every synchronizer stays off the chains. So do the
# clamp enables (CTRL bits PRED_ISO and PRED_STATUS_ISO and the synchronizer
# stages behind them), because shifting must never change the isolation.
# The database keeps the netlist's escapes, so a bracket may follow a
# backslash.
set unscanned {
  {(^|\.)first_stage\M}
  {^u_ring\.ctrl_q\\?\[[01]\\?\]}
  {^u_ring\.u_control_sync\.q\\?\[[01]\\?\]}
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }

  set name [$inst getName]
  set plain 0
  foreach pattern $unscanned {
    if {[regexp $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops now SDFH, $kept synchronizer first stages and clamp enables kept"
