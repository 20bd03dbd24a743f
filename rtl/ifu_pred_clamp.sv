// Isolation clamps on the predictor outputs, always-on side
module ifu_pred_clamp (
  input  logic        pred_iso,
  input  logic        status_iso,

  // from the predictor
  input  logic        raw_pred_hit,
  input  logic        raw_pred_taken,
  input  logic        raw_pred_way,
  input  logic [1:0]  raw_pred_kind,
  input  logic [3:0]  raw_pred_end,
  input  logic [30:0] raw_pred_target,
  input  logic [12:0] raw_pred_index,
  input  logic [1:0]  raw_pred_counter,
  input  logic [12:0] raw_pred_history,
  input  logic [3:0]  raw_pred_ras_ptr,
  input  logic [1:0]  raw_scan_out,
  input  logic        raw_bist_busy,
  input  logic        raw_bist_done,
  input  logic        raw_bist_fail,
  input  logic [3:0]  raw_bist_fail_map,

  // clamped
  output logic        pred_hit,
  output logic        pred_taken,
  output logic        pred_way,
  output logic [1:0]  pred_kind,
  output logic [3:0]  pred_end,
  output logic [30:0] pred_target,
  output logic [12:0] pred_index,
  output logic [1:0]  pred_counter,
  output logic [12:0] pred_history,
  output logic [3:0]  pred_ras_ptr,
  output logic [1:0]  scan_out,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [3:0]  bist_fail_map
);

  // Every clamped value is zero, so each clamp is an AND with the inverted enable.
  logic pred_pass;
  logic status_pass;

  assign pred_pass = ~pred_iso;
  assign status_pass = ~status_iso;

  // prediction and scan
  assign pred_hit = raw_pred_hit & pred_pass;
  assign pred_taken = raw_pred_taken & pred_pass;
  assign pred_way = raw_pred_way & pred_pass;
  assign pred_kind = raw_pred_kind & {2{pred_pass}};
  assign pred_end = raw_pred_end & {4{pred_pass}};
  assign pred_target = raw_pred_target & {31{pred_pass}};
  assign pred_index = raw_pred_index & {13{pred_pass}};
  assign pred_counter = raw_pred_counter & {2{pred_pass}};
  assign pred_history = raw_pred_history & {13{pred_pass}};
  assign pred_ras_ptr = raw_pred_ras_ptr & {4{pred_pass}};
  assign scan_out = raw_scan_out & {2{pred_pass}};

  // BIST status
  assign bist_busy = raw_bist_busy & status_pass;
  assign bist_done = raw_bist_done & status_pass;
  assign bist_fail = raw_bist_fail & status_pass;
  assign bist_fail_map = raw_bist_fail_map & {4{status_pass}};

endmodule
