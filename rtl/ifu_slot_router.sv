// S stage. Every valid op claims the slot named by its slot field, and the
// earliest claim on a slot wins. A later claim is dropped and flags
// SLOT_CONFLICT. Each slot is an AND-OR of the eight ops under one-hot
// selects, which gives zero when no op is routed to it.
module ifu_slot_router
  import ifu_pkg::*;
(
  input  logic           clk_stage,
  input  logic           reset,
  input  logic           flush,
  input  aligned_t       aligned_q,
  output logic [7:0]     iss_valid,
  output logic [383:0]   iss_op,
  output logic [30:0]    iss_pc,
  output logic [30:0]    iss_next_pc,
  output logic [64:0]    iss_pred,
  output logic [15:0]    iss_loop_count,
  output logic [4:0]     iss_fault
);

  // claims by slot field
  logic [SLOTS-1:0]            op_live;
  logic [SLOTS-1:0][SLOTS-1:0] claim;
  logic [SLOTS-1:0][SLOTS-1:0] take;
  logic [SLOTS-1:0]            slot_valid;
  logic                        conflict;

  assign op_live = aligned_q.valid ? aligned_q.op_valid : '0;

  for (genvar s = 0; s < SLOTS; s++) begin : g_claim
    for (genvar k = 0; k < SLOTS; k++) begin : g_op
      assign claim[s][k] = op_live[k] && (aligned_q.op[k][5:3] == 3'(s));
    end

    // earliest claim wins, which is the lowest set bit
    assign take[s] = claim[s] & (~claim[s] + 8'd1);
    assign slot_valid[s] = |claim[s];
  end

  assign conflict = |(claim & ~take);

  // slot crossbar
  logic [SLOTS-1:0][47:0] slot_op;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_op[s] = ({48{take[s][0]}} & aligned_q.op[0])
                      | ({48{take[s][1]}} & aligned_q.op[1])
                      | ({48{take[s][2]}} & aligned_q.op[2])
                      | ({48{take[s][3]}} & aligned_q.op[3])
                      | ({48{take[s][4]}} & aligned_q.op[4])
                      | ({48{take[s][5]}} & aligned_q.op[5])
                      | ({48{take[s][6]}} & aligned_q.op[6])
                      | ({48{take[s][7]}} & aligned_q.op[7]);
  end

  // bundle faults
  logic [4:0] fault;

  assign fault = aligned_q.fault | (5'(conflict) << FAULT_SLOT_CONFLICT);

  // S register
  // Bundle fields load zero when there is no bundle. This keeps unknowns off
  // the outputs between reset and the first bundle, because the A register
  // has no reset on its data fields.
  always_ff @(posedge clk_stage) begin
    iss_valid <= slot_valid;
    iss_op <= slot_op;
    iss_pc <= aligned_q.valid ? aligned_q.pc : '0;
    iss_next_pc <= aligned_q.valid ? aligned_q.next_pc : '0;
    iss_pred <= aligned_q.valid ? aligned_q.pred : '0;
    iss_loop_count <= aligned_q.valid ? aligned_q.loop_count : '0;
    iss_fault <= aligned_q.valid ? fault : '0;
    if (reset || flush) begin
      iss_valid <= '0;
      iss_fault <= '0;
    end
  end

endmodule
