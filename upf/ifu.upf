# ifu power intent: VDD always on, VDD_PRED switched off-chip for ifu_predictor

upf_version 2.1

# domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_PRED -elements {u_predictor}

# supplies
create_supply_port VDD
create_supply_port VSS
create_supply_port VDD_PRED
create_supply_net VDD
create_supply_net VSS
create_supply_net VDD_PRED
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS
connect_supply_net VDD_PRED -ports VDD_PRED

create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_PRED -function {power VDD_PRED} -function {ground VSS}
associate_supply_set SS_TOP -handle PD_TOP.primary
associate_supply_set SS_PRED -handle PD_PRED.primary

# power states
add_port_state VDD -state {ON 0.7}
add_port_state VDD_PRED -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst ifu_pst -supplies {VDD VDD_PRED VSS}
add_pst_state PRED_ON -pst ifu_pst -state {ON ON GND}
add_pst_state PRED_OFF -pst ifu_pst -state {ON OFF GND}

# isolation
# The clamps are AND gates in the RTL (u_pred_clamp, on VDD), so no cell is
# inserted for these strategies. PRED_ISO covers the prediction and scan
# outputs, PRED_STATUS_ISO the BIST status. Both enables are registers on VDD
# and on no scan chain.
set_isolation iso_prediction -domain PD_PRED \
  -isolation_supply_set SS_TOP \
  -clamp_value 0 \
  -elements {u_predictor/pred_hit u_predictor/pred_taken u_predictor/pred_way \
             u_predictor/pred_kind u_predictor/pred_end u_predictor/pred_target \
             u_predictor/pred_index u_predictor/pred_counter u_predictor/pred_history \
             u_predictor/pred_ras_ptr u_predictor/scan_out} \
  -isolation_signal pred_iso -isolation_sense high \
  -location parent

set_isolation iso_status -domain PD_PRED \
  -isolation_supply_set SS_TOP \
  -clamp_value 0 \
  -elements {u_predictor/bist_busy u_predictor/bist_done u_predictor/bist_fail \
             u_predictor/bist_fail_map} \
  -isolation_signal pred_status_iso -isolation_sense high \
  -location parent
