// A stage. We rotate the two-entry window by the head pointer in two radix-4
// steps, so the bundle starts at parcel 0. Op k then starts between rotated
// parcels k and min(3k, 15), and each of its three parcels is an AND-OR over
// that range under one-hot selects. A select is raised only for a parcel within
// the op's length and at or before the bundle's last parcel, so a bad cut never
// lets the next stream into an op.
module ifu_aligner
  import ifu_pkg::*;
(
  input  logic              clk_stage,
  input  logic              reset,
  input  logic              flush,
  input  bundle_t           bundle_q,
  // parcel 31 is never in a bundle, which ends at parcel 30 at most
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0][15:0] window_q,
  /* verilator lint_on UNUSEDSIGNAL */
  output aligned_t          aligned_q
);

  // rotate by head
  logic [3:0]        coarse;
  logic [3:0]        fine;
  logic [18:0][15:0] rotate_4;
  logic [17:0][15:0] rotated;

  for (genvar h = 0; h < 4; h++) begin : g_decode
    assign coarse[h] = (bundle_q.head[3:2] == 2'(h));
    assign fine[h] = (bundle_q.head[1:0] == 2'(h));
  end

  for (genvar i = 0; i < 19; i++) begin : g_coarse
    assign rotate_4[i] = ({16{coarse[0]}} & window_q[i])
                       | ({16{coarse[1]}} & window_q[i + 4])
                       | ({16{coarse[2]}} & window_q[i + 8])
                       | ({16{coarse[3]}} & window_q[i + 12]);
  end

  for (genvar i = 0; i < 16; i++) begin : g_fine
    assign rotated[i] = ({16{fine[0]}} & rotate_4[i])
                      | ({16{fine[1]}} & rotate_4[i + 1])
                      | ({16{fine[2]}} & rotate_4[i + 2])
                      | ({16{fine[3]}} & rotate_4[i + 3]);
  end

  // an op may run two parcels past the 16th, which read as zero
  assign rotated[17:16] = '0;

  // parcels in the bundle, up to its end or cut
  logic [4:0] bundle_length;

  assign bundle_length = 5'(4'(bundle_q.last - 5'(bundle_q.head))) + 5'd1;

  // op extraction
  aligned_t               aligned_next;
  logic [SLOTS-1:0]       op_valid;
  logic [SLOTS-1:0][47:0] op;

  for (genvar k = 0; k < SLOTS; k++) begin : g_op
    localparam int FIRST = k;
    localparam int COUNT = ((3 * k < 15) ? 3 * k : 15) - k + 1;

    logic [1:0] length;
    logic [3:0] start;
    logic [2:0] wanted;

    assign op_valid[k] = bundle_q.valid && (bundle_q.op_count > 4'(k));
    assign length = bundle_q.op_length[k];
    assign start = 4'(bundle_q.op_start[k] - 5'(bundle_q.head));

    // length code 3 is an illegal op, which issues as one parcel
    assign wanted[0] = op_valid[k];
    assign wanted[1] = op_valid[k] && (length == 2'd1 || length == 2'd2);
    assign wanted[2] = op_valid[k] && (length == 2'd2);

    for (genvar j = 0; j < 3; j++) begin : g_parcel
      logic [COUNT-1:0]      pick;
      logic [16*COUNT-1:0]   term;
      logic [15:0]           parcel;

      for (genvar p = 0; p < COUNT; p++) begin : g_start
        assign pick[p] = wanted[j] && (start == 4'(FIRST + p)) && (5'(FIRST + p + j) < bundle_length);
        assign term[16 * p +: 16] = {16{pick[p]}} & rotated[FIRST + p + j];
      end

      always_comb begin
        parcel = '0;
        for (int p = 0; p < COUNT; p++) begin
          parcel = parcel | term[16 * p +: 16];
        end
      end

      assign op[k][16 * j +: 16] = parcel;
    end
  end

  // bundle fields
  assign aligned_next.valid = bundle_q.valid;
  assign aligned_next.op_valid = op_valid;
  assign aligned_next.op = op;
  assign aligned_next.fault = bundle_q.valid ? bundle_q.fault : '0;
  assign aligned_next.pc = bundle_q.pc;
  assign aligned_next.next_pc = bundle_q.next_pc;
  assign aligned_next.pred = bundle_q.pred;
  assign aligned_next.loop_count = bundle_q.loop_count;

  // A register
  always_ff @(posedge clk_stage) begin
    aligned_q <= aligned_next;
    if (reset || flush) begin
      aligned_q.valid <= 1'b0;
      aligned_q.op_valid <= '0;
      aligned_q.fault <= '0;
    end
  end

endmodule
