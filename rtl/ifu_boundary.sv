// B stage. We find the bundle that starts at the head pointer in the 32-parcel
// window of the two head queue entries and register it, with the window, for
// the aligner. Jump tables give, for each of the 16 possible starts, the parcel
// after its bundle from queue state alone, so the head pointer only selects a
// ready result; the op starts and faults come from a walk of the chosen start
// that stays off the pointer loop. A bundle cut by the 16-parcel limit takes a
// second cycle, because that limit depends on the start.
module ifu_boundary
  import ifu_pkg::*;
(
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               clk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               clk_stage,
  input  logic               reset,
  input  logic               flush,
  input  logic               stall,

  // queue head side
  input  logic               head_valid,
  input  logic [255:0]       head_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  entry_meta_t        head_meta,
  input  logic [15:0][3:1]   head_go,
  input  logic [15:0][3:1]   head_done,
  input  logic [15:0]        head_at_cut,
  input  logic               next_valid,
  input  logic [255:0]       next_data,
  input  entry_meta_t        next_meta,
  input  logic [15:0][3:1]   next_go,
  input  logic [15:0][3:1]   next_done,
  input  logic [15:0]        next_at_cut,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               head_pop,
  output logic               next_pop,

  output bundle_t            bundle_q,
  output logic [31:0][15:0]  window_q
);

  // Jump tables over one, two and four ops, as one-hot offsets from the
  // parcel: go[o] means the walk goes on with an op at parcel+o, done[o] that
  // the bundle ended and parcel+o is the parcel after it, cut that it ended at
  // the cut. Parcels past the window end every walk at once.
  logic [3:1]  go_1 [35];
  logic [3:1]  done_1 [35];
  logic [34:0] cut_1;
  logic [3:1]  span [32];

  for (genvar q = 0; q < 35; q++) begin : g_one
    if (q < 16) begin : g_head
      assign go_1[q] = head_go[q];
      assign done_1[q] = head_done[q];
      assign cut_1[q] = head_at_cut[q];
    end else if (q < 32) begin : g_next
      assign go_1[q] = next_go[q - 16];
      assign done_1[q] = next_done[q - 16];
      assign cut_1[q] = next_at_cut[q - 16];
    end else begin : g_past
      assign go_1[q] = 3'b000;
      assign done_1[q] = 3'b001;
      assign cut_1[q] = 1'b0;
    end
    if (q < 32) begin : g_span
      assign span[q] = go_1[q] | done_1[q];
    end
  end

  logic [6:1]  go_2 [34];
  logic [6:1]  done_2 [34];
  logic [33:0] cut_2;

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      go_2[q] = '0;
      done_2[q] = {3'b000, done_1[q]};
      cut_2[q] = cut_1[q];
      for (int j = 1; j <= 3; j++) begin
        for (int m = 1; m <= 3; m++) begin
          go_2[q][j + m] = go_2[q][j + m] | (go_1[q][j] & go_1[q + j][m]);
          done_2[q][j + m] = done_2[q][j + m] | (go_1[q][j] & done_1[q + j][m]);
        end
        cut_2[q] = cut_2[q] | (go_1[q][j] & cut_1[q + j]);
      end
    end
    for (int q = 32; q < 34; q++) begin
      go_2[q] = '0;
      done_2[q] = 6'd1;
      cut_2[q] = 1'b0;
    end
  end

  logic [12:1] go_4 [28];
  logic [12:1] done_4 [28];
  logic [27:0] cut_4;

  always_comb begin
    for (int q = 0; q < 28; q++) begin
      go_4[q] = '0;
      done_4[q] = {6'd0, done_2[q]};
      cut_4[q] = cut_2[q];
      for (int j = 2; j <= 6; j++) begin
        for (int m = 1; m <= 6; m++) begin
          go_4[q][j + m] = go_4[q][j + m] | (go_2[q][j] & go_2[q + j][m]);
          done_4[q][j + m] = done_4[q][j + m] | (go_2[q][j] & done_2[q + j][m]);
        end
        cut_4[q] = cut_4[q] | (go_2[q][j] & cut_2[q + j]);
      end
    end
  end

  // four-op walk ends at an offset of t or more, t = 0 to 17
  logic [17:0] beyond_4 [28];

  always_comb begin
    for (int p = 0; p < 28; p++) begin
      beyond_4[p] = '0;
      for (int t = 12; t >= 1; t--) begin
        beyond_4[p][t] = beyond_4[p][t + 1] | go_4[p][t] | done_4[p][t];
      end
      beyond_4[p][0] = beyond_4[p][1];
    end
  end

  // Parcel after the bundle from every start. After eight ops the walk ends
  // wherever it stands. Offsets past 16 break the 16-parcel limit and only
  // set too_long.
  logic [16:1] after [16];
  logic [15:0] too_long;
  logic [15:0] start_leaves;
  logic [15:0] start_reaches;
  logic [15:0] start_at_cut;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      after[s] = {4'd0, done_4[s]};
      start_at_cut[s] = cut_4[s];
      too_long[s] = 1'b0;
      start_leaves[s] = 1'b0;
      start_reaches[s] = 1'b0;
      for (int o = 1; o <= 12; o++) begin
        if (s + o >= 16) start_leaves[s] = start_leaves[s] | done_4[s][o];
        if (s + o >= 17) start_reaches[s] = start_reaches[s] | done_4[s][o];
      end
      for (int j = 4; j <= 12; j++) begin
        start_at_cut[s] = start_at_cut[s] | (go_4[s][j] & cut_4[s + j]);
        for (int m = 1; m <= 12; m++) begin
          if (j + m <= 16) begin
            after[s][j + m] = after[s][j + m] | (go_4[s][j] & (go_4[s + j][m] | done_4[s + j][m]));
          end
        end
        too_long[s] = too_long[s] | (go_4[s][j] & beyond_4[s + j][17 - j]);
        start_leaves[s] = start_leaves[s] | (go_4[s][j] & beyond_4[s + j][(16 - s - j < 0) ? 0 : 16 - s - j]);
        start_reaches[s] = start_reaches[s] | (go_4[s][j] & beyond_4[s + j][(17 - s - j < 0) ? 0 : 17 - s - j]);
      end
    end
  end

  // pointer update and pops for every start
  logic [15:0] start_pointer [16];
  logic [15:0] start_restart;
  logic [15:0] start_fire;
  logic [15:0] start_pop_head;
  logic [15:0] start_pop_next;
  logic [15:0] start_oversize;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      for (int i = 0; i < 16; i++) begin
        start_pointer[s][i] = after[s][((i - s + 15) % 16) + 1];
      end
      start_restart[s] = head_meta.error || (start_reaches[s] && next_meta.error) || start_at_cut[s];
      start_fire[s] = head_valid && (head_meta.error || (!too_long[s] && !(start_reaches[s] && !next_valid)));
      start_pop_head[s] = start_fire[s] && (head_meta.error || start_leaves[s] || start_at_cut[s]);
      start_pop_next[s] = start_fire[s] && !head_meta.error && start_reaches[s]
                       && (next_meta.error || start_at_cut[s]);
      start_oversize[s] = head_valid && !head_meta.error && too_long[s];
    end
  end

  // The pointer is kept in pieces (the last bundle's end, whether it fired,
  // whether the next bundle restarts at an entry's first parcel, the old
  // pointer) and put together at the start of the cycle. That keeps the hold
  // and the restart off the end of the loop.
  logic [15:0] end_q;
  logic        fired_q;
  logic        restart_q;
  logic [15:0] held_q;
  logic [15:0] pointer;

  assign pointer = fired_q ? (restart_q ? 16'd1 : end_q) : held_q;

  // start: the pointer, or the entry's first valid parcel if later
  logic [15:0] pointer_below;
  logic [15:0] start_select;
  logic [3:0]  start;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pointer_below[i] = 1'b0;
      for (int j = 0; j < 16; j++) begin
        if (j < i) pointer_below[i] = pointer_below[i] | pointer[j];
      end
    end
    for (int i = 0; i < 16; i++) begin
      start_select[i] = (pointer[i] && head_meta.start <= 4'(i))
                     || (head_meta.start == 4'(i) && pointer_below[i]);
    end
    start = '0;
    for (int i = 0; i < 16; i++) begin
      start = start | ({4{start_select[i]}} & 4'(i));
    end
  end

  // Walk of the chosen start, for the op starts and faults. The jump tables
  // know nothing of the 16-parcel limit, so an op that ends past start+15 is
  // left out afterwards, with all after it.
  logic [34:0] within_limit;
  logic [31:0] over_limit;

  always_comb begin
    for (int n = 0; n < 35; n++) begin
      within_limit[n] = 1'b0;
      for (int s = 0; s < 16; s++) begin
        if (n <= s + 16) within_limit[n] = within_limit[n] | start_select[s];
      end
    end
    for (int q = 0; q < 32; q++) begin
      over_limit[q] = 1'b0;
      for (int l = 1; l <= 3; l++) begin
        over_limit[q] = over_limit[q] | (span[q][l] & !within_limit[q + l]);
      end
    end
  end

  // illegal ops, and ops at the cut that do not end there with an end bit
  logic [31:0] illegal;
  logic [31:0] bad_cut;

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      logic [1:0] length;
      logic       eob;
      length = (q < 16) ? head_data[16 * q +: 2] : next_data[16 * (q - 16) +: 2];
      eob = (q < 16) ? head_data[16 * q + 2] : next_data[16 * (q - 16) + 2];
      illegal[q] = length == 2'd3 && (q < 16 || (next_valid && !next_meta.error));
      bad_cut[q] = cut_1[q] && !(eob && ((length == 2'd0 && span[q][1]) || (length == 2'd1 && span[q][2])
                                        || (length == 2'd2 && span[q][3])));
    end
  end

  // op positions, 1, 2 and 4 from the start, then short steps
  logic [31:0] op_at [9];

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      op_at[k] = '0;
    end
    op_at[0][15:0] = start_select;
    for (int n = 1; n < 32; n++) begin
      for (int q = 0; q < 16; q++) begin
        if (n - q >= 1 && n - q <= 3) op_at[1][n] = op_at[1][n] | (op_at[0][q] & go_1[q][(n - q) % 4]);
        if (n - q >= 2 && n - q <= 6) op_at[2][n] = op_at[2][n] | (op_at[0][q] & go_2[q][(n - q) % 8]);
        if (n - q >= 4 && n - q <= 12) op_at[4][n] = op_at[4][n] | (op_at[0][q] & go_4[q][(n - q) % 16]);
      end
    end
    for (int n = 1; n < 32; n++) begin
      for (int l = 1; l <= 3; l++) begin
        if (n - l >= 0) begin
          op_at[3][n] = op_at[3][n] | (op_at[2][n - l] & go_1[n - l][l]);
          op_at[5][n] = op_at[5][n] | (op_at[4][n - l] & go_1[n - l][l]);
        end
      end
      for (int o = 2; o <= 6; o++) begin
        if (n - o >= 0) begin
          op_at[6][n] = op_at[6][n] | (op_at[4][n - o] & go_2[n - o][o]);
        end
      end
    end
    for (int n = 1; n < 32; n++) begin
      for (int l = 1; l <= 3; l++) begin
        if (n - l >= 0) begin
          op_at[7][n] = op_at[7][n] | (op_at[6][n - l] & go_1[n - l][l]);
        end
      end
      for (int o = 2; o <= 6; o++) begin
        if (n - o >= 0) begin
          op_at[8][n] = op_at[8][n] | (op_at[6][n - o] & go_2[n - o][o]);
        end
      end
    end
  end

  // Ops within the limit, and the parcel after the bundle. Only the first op
  // left out can start at or before start+16, because it ends past start+15.
  logic [31:0] op_in [8];
  logic [31:0] walk_after;
  logic [7:0]  op_taken;
  logic        walk_illegal;
  logic        walk_bad_cut;
  logic        walk_oversize;

  always_comb begin
    walk_after = '0;
    walk_illegal = 1'b0;
    walk_bad_cut = 1'b0;
    walk_oversize = 1'b0;
    for (int k = 0; k < 8; k++) begin
      logic [31:0] left_out;
      op_in[k] = op_at[k] & ~over_limit;
      left_out = op_at[k] & over_limit & within_limit[31:0];
      op_taken[k] = |op_in[k];
      walk_illegal = walk_illegal | (|(op_in[k] & illegal));
      walk_bad_cut = walk_bad_cut | (|(op_in[k] & bad_cut));
      walk_oversize = walk_oversize | (|left_out);
      walk_after = walk_after | left_out;
      for (int n = 1; n < 32; n++) begin
        for (int l = 1; l <= 3; l++) begin
          if (n - l >= 0) begin
            walk_after[n] = walk_after[n] | (op_in[k][n - l] & done_1[n - l][l]);
          end
        end
      end
    end
    walk_oversize = walk_oversize | (|(op_at[8] & within_limit[31:0]));
    walk_after = walk_after | (op_at[8] & within_limit[31:0]);
  end

  // op fields
  logic [39:0] op_start;
  logic [15:0] op_length;
  logic [3:0]  op_count;

  always_comb begin
    op_start = '0;
    op_length = '0;
    op_count = '0;
    for (int k = 0; k < 8; k++) begin
      for (int q = 0; q < 32; q++) begin
        op_start[5 * k +: 5] = op_start[5 * k +: 5] | ({5{op_at[k][q]}} & 5'(q));
        op_length[2 * k] = op_length[2 * k] | (op_at[k][q] & span[q][2]);
        op_length[2 * k + 1] = op_length[2 * k + 1] | (op_at[k][q] & span[q][3]);
      end
      op_count = op_count + 4'(op_taken[k]);
    end
  end

  // end under the 16-parcel limit, kept for the second cycle
  logic        walk_leaves;
  logic        walk_reaches;
  logic [15:0] short_end_q;
  logic        short_leaves_q;
  logic        short_reaches_q;
  logic        oversize_q;

  assign walk_leaves = |walk_after[31:16];
  assign walk_reaches = |walk_after[31:17];

  // Select by the start. The second cycle of a bundle cut by the 16-parcel
  // limit takes the walk's end, registered, in place of the tables.
  logic [16:0] choice;
  logic        short_fire;
  logic [15:0] end_next;
  logic        restart_next;
  logic        oversize_next;
  logic        fire;
  logic        pop_head;
  logic        pop_next;

  assign choice = oversize_q ? 17'h10000 : {1'b0, start_select};
  assign short_fire = !(short_reaches_q && !next_valid);

  always_comb begin
    end_next = {16{choice[16]}} & short_end_q;
    restart_next = choice[16] && short_reaches_q && next_meta.error;
    oversize_next = choice[16] && !short_fire;
    fire = choice[16] && short_fire;
    pop_head = choice[16] && short_fire && short_leaves_q;
    pop_next = choice[16] && short_fire && short_reaches_q && next_meta.error;
    for (int s = 0; s < 16; s++) begin
      end_next = end_next | ({16{choice[s]}} & start_pointer[s]);
      restart_next = restart_next | (choice[s] && start_restart[s]);
      oversize_next = oversize_next | (choice[s] && start_oversize[s]);
      fire = fire | (choice[s] && start_fire[s]);
      pop_head = pop_head | (choice[s] && start_pop_head[s]);
      pop_next = pop_next | (choice[s] && start_pop_next[s]);
    end
  end

  // Nothing leaves the queue while the B stage holds.
  assign head_pop = pop_head && !stall;
  assign next_pop = pop_next && !stall;

  // Bundle end for the bundle fields, from a select of its own so that the
  // loop signals above drive only the pointer and the pops.
  logic [15:0] end_pointer;
  logic        end_leaves;
  logic        end_reaches;
  logic        end_at_cut;

  always_comb begin
    end_pointer = {16{oversize_q}} & short_end_q;
    end_leaves = oversize_q && short_leaves_q;
    end_reaches = oversize_q && short_reaches_q;
    end_at_cut = 1'b0;
    for (int s = 0; s < 16; s++) begin
      end_pointer = end_pointer | ({16{choice[s]}} & start_pointer[s]);
      end_leaves = end_leaves | (choice[s] && start_leaves[s]);
      end_reaches = end_reaches | (choice[s] && start_reaches[s]);
      end_at_cut = end_at_cut | (choice[s] && start_at_cut[s]);
    end
  end

  // entry that holds the last parcel, or the failed entry
  logic        fetch_error;
  /* verilator lint_off UNUSEDSIGNAL */
  entry_meta_t last_meta;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        last_cut;
  logic [3:0]  end_parcel;
  logic [3:0]  last_parcel;
  logic [26:0] head_block_after;
  logic [26:0] next_block_after;
  logic [26:0] sequential_block;

  assign fetch_error = head_meta.error || (end_reaches && next_meta.error);
  assign last_meta = (!head_meta.error && end_reaches) ? next_meta : head_meta;
  assign last_cut = fetch_error ? last_meta.cut : end_at_cut;

  always_comb begin
    end_parcel = '0;
    last_parcel = '0;
    for (int i = 0; i < 16; i++) begin
      end_parcel = end_parcel | ({4{end_pointer[i]}} & 4'(i));
      last_parcel = last_parcel | ({4{end_pointer[i]}} & 4'(i + 15));
    end
  end

  // block after the bundle, incremented ahead of the late selects
  assign head_block_after = head_meta.block + 27'd1;
  assign next_block_after = next_meta.block + 27'd1;

  always_comb begin
    if (fetch_error) begin
      sequential_block = head_meta.error ? head_block_after : next_block_after;
    end else begin
      sequential_block = end_leaves ? head_block_after : head_meta.block;
    end
  end

  // bundle
  bundle_t bundle;

  always_comb begin
    bundle.valid = fire;
    bundle.head = start;
    bundle.op_count = (fire && !fetch_error) ? op_count : 4'd0;
    bundle.op_start = op_start;
    bundle.op_length = op_length;
    bundle.last = {end_reaches, last_parcel};

    bundle.fault = '0;
    if (fire) begin
      bundle.fault[FAULT_FETCH_ERROR] = fetch_error;
      bundle.fault[FAULT_ILLEGAL_LENGTH] = !fetch_error && walk_illegal;
      bundle.fault[FAULT_OVERSIZE] = !fetch_error && walk_oversize;
      bundle.fault[FAULT_BAD_CUT] = !fetch_error && walk_bad_cut;
    end

    bundle.pc = {head_meta.block, start};
    if (last_cut) begin
      bundle.next_pc = last_meta.cut_target;
    end else begin
      bundle.next_pc = {sequential_block, fetch_error ? 4'd0 : end_parcel};
    end

    bundle.pred = last_meta.pred;
    bundle.pred.taken = last_cut && last_meta.pred.taken;
    bundle.pred.loop_back = last_cut && last_meta.pred.loop_back;
    bundle.pred.cut_block = last_cut ? last_meta.block : '0;
    bundle.loop_count = last_meta.loop_count;
  end

  // B registers
  always_ff @(posedge clk_stage) begin
    bundle_q <= bundle;
    window_q <= {next_data, head_data};
    short_end_q <= walk_after[15:0] | walk_after[31:16];
    short_leaves_q <= walk_leaves;
    short_reaches_q <= walk_reaches;
    end_q <= end_next;
    restart_q <= restart_next;
    held_q <= pointer;
    if (reset || flush) begin
      fired_q <= 1'b0;
      held_q <= 16'd1;
      oversize_q <= 1'b0;
      bundle_q.valid <= 1'b0;
      bundle_q.op_count <= '0;
      bundle_q.fault <= '0;
    end else begin
      fired_q <= fire;
      oversize_q <= oversize_next;
    end
  end

endmodule
