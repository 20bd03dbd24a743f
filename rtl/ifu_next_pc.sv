// Late end of the next-PC mux, kept as a module of its own in synthesis
module ifu_next_pc (
  // late inputs
  input  logic        ic_req_ready,
  input  logic        pred_hit,
  input  logic        pred_taken,
  input  logic [30:0] pred_target,

  // from registered state
  input  logic        req_valid,
  input  logic        advance_early,
  input  logic        buffer_go,
  input  logic        predict,
  input  logic [26:0] early_block,
  input  logic [3:0]  early_start,
  input  logic [26:0] pc_block,
  input  logic [3:0]  pc_start,

  // selects and state terms
  output logic        advance,
  output logic        go,
  output logic        sel_target,
  output logic        fetch_used,

  // next fetch
  output logic [26:0] lookup_block,
  output logic [3:0]  lookup_start
);

  // accept and advance
  logic accepted;

  assign accepted = req_valid & ic_req_ready;
  assign advance = advance_early | accepted;
  assign go = buffer_go | accepted;

  // prediction use
  // predict is low when a redirect or a loop-back takes priority.
  assign sel_target = predict & pred_taken;
  assign fetch_used = predict & pred_hit;

  // one-hot selects
  logic select_target;
  logic select_early;
  logic select_hold;

  assign select_target = advance & sel_target;
  assign select_early = advance & ~sel_target;
  assign select_hold = ~advance;

  // next block and start parcel
  // One AND-OR level over the hold, the early choice and the predicted
  // target. The target's fields reach only data pins and the late bits only
  // selects, and the module boundary stops synthesis from merging them into
  // the early logic.
  assign lookup_block = ({27{select_target}} & pred_target[30:4])
                      | ({27{select_early}} & early_block)
                      | ({27{select_hold}} & pc_block);
  assign lookup_start = ({4{select_target}} & pred_target[3:0])
                      | ({4{select_early}} & early_start)
                      | ({4{select_hold}} & pc_start);

endmodule
