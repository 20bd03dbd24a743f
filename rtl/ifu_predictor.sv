// Branch predictor partition (VDD_PRED)
//
// The BTB (two ways of 128 sets) and the gshare table (8,192 two-bit counters)
// sit in four 128x64 macros. They are read at the edge where the next-PC mux
// offers lookup_block, and the prediction for that block comes out in the next
// cycle from the macro outputs through the tag compare and one-hot selects. An
// entry takes part only when its end parcel lies at or after lookup_start.
// The global history and the return stack advance when the top accepts the
// request, updates from execute write the tables through the bit masks, and a
// March C- engine owns the macro ports while it runs.
module ifu_predictor (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  // lookup
  input  logic        lookup_en,
  input  logic [26:0] lookup_block,
  input  logic [3:0]  lookup_start,
  input  logic        fetch_accept,
  input  logic        fetch_used,

  // prediction for the block looked up at the last edge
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

  // redirect
  input  logic        restore_valid,
  input  logic [12:0] restore_history,
  input  logic [3:0]  restore_ras_ptr,

  // update
  input  logic        update_valid,
  input  logic        update_counter_en,
  input  logic [12:0] update_index,
  input  logic [1:0]  update_counter,
  input  logic        update_taken,
  input  logic        update_btb_en,
  input  logic        update_btb_way,
  input  logic        update_btb_valid,
  input  logic [26:0] update_block,
  input  logic [30:0] update_target,
  input  logic [3:0]  update_end,
  input  logic [1:0]  update_kind,

  // BIST
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [3:0]  bist_fail_map
);

  localparam logic [1:0] KIND_CONDITIONAL = 2'd0;
  localparam logic [1:0] KIND_CALL = 2'd2;
  localparam logic [1:0] KIND_RETURN = 2'd3;

  // chains are stitched by the flow
  assign scan_out = 2'b00;

  // clock gate
  // fetch_accept is late but only has to beat the gate's latch, and it keeps
  // the history and stack advancing at an edge where fetch stops looking up.
  logic pred_clk;
  logic clock_enable;

  assign clock_enable = lookup_en | fetch_accept | restore_valid | update_valid | reset | bist_start | bist_busy;

  ifu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (pred_clk)
  );

  // BIST engine
  logic             bist_read_en;
  logic [6:0]       bist_read_addr;
  logic             bist_write_en;
  logic [6:0]       bist_write_addr;
  logic [63:0]      bist_write_data;
  logic [1:0][63:0] gshare_data;
  logic [1:0][63:0] btb_data;

  ifu_mbist #(
    .MACROS    (4),
    .ADDR_BITS (7)
  ) u_mbist (
    .clk            (pred_clk),
    .reset          (reset),
    .start          (bist_start),
    .busy           (bist_busy),
    .done           (bist_done),
    .fail           (bist_fail),
    .fail_map       (bist_fail_map),
    .mem_read_en    (bist_read_en),
    .mem_read_addr  (bist_read_addr),
    .mem_write_en   (bist_write_en),
    .mem_write_addr (bist_write_addr),
    .mem_write_data (bist_write_data),
    .mem_read_data  ({btb_data[1], btb_data[0], gshare_data[1], gshare_data[0]})
  );

  // read ports
  // lookup_block arrives late, so only the index XOR and the BIST select lie
  // between it and the address pins. Everything else that the lookup needs is
  // registered at the same edge.
  logic [12:0] history;
  logic        read_en;
  logic [6:0]  gshare_read_row;
  logic [6:0]  btb_read_set;

  assign read_en = bist_busy ? bist_read_en : lookup_en;
  assign gshare_read_row = bist_busy ? bist_read_addr : lookup_block[12:6] ^ history[12:6];
  assign btb_read_set = bist_busy ? bist_read_addr : lookup_block[6:0];

  // gshare write port
  logic [1:0]  counter_next;
  logic [6:0]  gshare_write_row;
  logic [63:0] gshare_write_data;
  logic [63:0] gshare_write_mask;
  logic [1:0]  gshare_write_en;

  always_comb begin
    if (update_taken) begin
      counter_next = (update_counter == 2'd3) ? 2'd3 : update_counter + 2'd1;
    end else begin
      counter_next = (update_counter == 2'd0) ? 2'd0 : update_counter - 2'd1;
    end
  end

  assign gshare_write_row = bist_busy ? bist_write_addr : update_index[12:6];
  assign gshare_write_data = bist_busy ? bist_write_data : {32{counter_next}};
  assign gshare_write_mask = bist_busy ? '1 : 64'd3 << {update_index[4:0], 1'b0};

  assign gshare_write_en[0] = bist_busy ? bist_write_en : update_valid && update_counter_en && !update_index[5];
  assign gshare_write_en[1] = bist_busy ? bist_write_en : update_valid && update_counter_en && update_index[5];

  // BTB write port
  logic [6:0]  btb_write_set;
  logic [63:0] btb_write_data;
  logic [1:0]  btb_write_en;

  assign btb_write_set = bist_busy ? bist_write_addr : update_block[6:0];
  assign btb_write_data = bist_busy ? bist_write_data : {update_btb_valid, update_block[26:7], update_target, update_end, update_kind, 6'd0};

  assign btb_write_en[0] = bist_busy ? bist_write_en : update_valid && update_btb_en && !update_btb_way;
  assign btb_write_en[1] = bist_busy ? bist_write_en : update_valid && update_btb_en && update_btb_way;

  // macros
  for (genvar m = 0; m < 2; m++) begin : g_gshare
    ifu_sram_128x64 u_sram (
      .clk        (pred_clk),
      .read_en    (read_en),
      .read_addr  (gshare_read_row),
      .read_data  (gshare_data[m]),
      .write_en   (gshare_write_en[m]),
      .write_addr (gshare_write_row),
      .write_data (gshare_write_data),
      .write_mask (gshare_write_mask)
    );
  end

  for (genvar w = 0; w < 2; w++) begin : g_btb
    ifu_sram_128x64 u_sram (
      .clk        (pred_clk),
      .read_en    (read_en),
      .read_addr  (btb_read_set),
      .read_data  (btb_data[w]),
      .write_en   (btb_write_en[w]),
      .write_addr (btb_write_set),
      .write_data (btb_write_data),
      .write_mask ('1)
    );
  end

  // lookup registers
  // The counter select is kept one-hot so that the counter comes out of a
  // flat AND-OR over the two gshare words instead of a six-level mux.
  logic        lookup_valid;
  logic [26:0] lookup_block_q;
  logic [3:0]  lookup_start_q;
  logic [12:0] lookup_index;
  logic [12:0] lookup_history;
  logic [63:0] counter_select;
  logic [12:0] index_next;

  assign index_next = lookup_block[12:0] ^ history;

  always_ff @(posedge pred_clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      lookup_block_q <= '0;
      lookup_start_q <= '0;
      lookup_index <= '0;
      lookup_history <= '0;
      counter_select <= '0;
    end else if (bist_start || bist_busy) begin
      lookup_valid <= 1'b0;
    end else if (lookup_en) begin
      lookup_valid <= 1'b1;
      lookup_block_q <= lookup_block;
      lookup_start_q <= lookup_start;
      lookup_index <= index_next;
      lookup_history <= history;
      counter_select <= 64'd1 << index_next[5:0];
    end
  end

  // return stack read
  logic [15:0][30:0] stack;
  logic [3:0]        ras_ptr;
  logic [30:0]       stack_top;

  assign stack_top = stack[ras_ptr - 4'd1];

  // counter select
  logic [1:0][63:0] counter_bits;
  logic [1:0]       counter;

  for (genvar k = 0; k < 64; k++) begin : g_counter
    assign counter_bits[0][k] = gshare_data[k / 32][2 * (k % 32)];
    assign counter_bits[1][k] = gshare_data[k / 32][2 * (k % 32) + 1];
  end

  assign counter[0] = |(counter_select & counter_bits[0]);
  assign counter[1] = |(counter_select & counter_bits[1]);

  // end parcel mask
  // Bit e is set when an entry ending at parcel e applies to the lookup. It
  // settles from registers well before the macro data, so the end check is a
  // mux selected by the entry's end bits beside the tag compare.
  logic [15:0] end_mask;

  assign end_mask = 16'hffff << lookup_start_q;

  // per-way hit and entry fields
  logic [1:0]       way_hit;
  logic [1:0]       way_select;
  logic [1:0][1:0]  way_kind;
  logic [1:0][3:0]  way_end;
  logic [1:0][30:0] way_target;
  logic [1:0]       way_unconditional;
  logic [1:0]       way_call;
  logic [1:0]       way_return;

  for (genvar w = 0; w < 2; w++) begin : g_way
    assign way_end[w] = btb_data[w][11:8];
    assign way_kind[w] = btb_data[w][7:6];
    assign way_hit[w] = lookup_valid && btb_data[w][63] && (btb_data[w][62:43] == lookup_block_q[26:7]) && end_mask[way_end[w]];
    assign way_unconditional[w] = (way_kind[w] != KIND_CONDITIONAL);
    assign way_call[w] = (way_kind[w] == KIND_CALL);
    assign way_return[w] = (way_kind[w] == KIND_RETURN);
    assign way_target[w] = way_return[w] ? stack_top : btb_data[w][42:12];
  end

  // way 0 wins among the entries that apply
  assign way_select[0] = way_hit[0];
  assign way_select[1] = way_hit[1] && !way_hit[0];

  // outputs
  // The target is a plain select by the way 0 hit, so it shows way 1's entry
  // when neither way hits. It is only meaningful with pred_hit. The counter
  // comes last into pred_taken, beside the conditional hit.
  logic unconditional_hit;
  logic conditional_hit;

  assign unconditional_hit = |(way_select & way_unconditional);
  assign conditional_hit = |(way_select & ~way_unconditional);

  assign pred_hit = |way_hit;
  assign pred_taken = unconditional_hit | (conditional_hit & counter[1]);
  assign pred_way = way_select[1];
  assign pred_kind = ({2{way_select[0]}} & way_kind[0]) | ({2{way_select[1]}} & way_kind[1]);
  assign pred_end = ({4{way_select[0]}} & way_end[0]) | ({4{way_select[1]}} & way_end[1]);
  assign pred_target = way_hit[0] ? way_target[0] : way_target[1];
  assign pred_index = lookup_index;
  assign pred_counter = counter;
  assign pred_history = lookup_history;
  assign pred_ras_ptr = ras_ptr;

  // history and stack pointer
  logic advance;
  logic shift;
  logic push;
  logic pop;

  assign advance = fetch_accept && fetch_used;
  assign shift = advance && conditional_hit;
  assign push = advance && (|(way_select & way_call));
  assign pop = advance && (|(way_select & way_return));

  always_ff @(posedge pred_clk) begin
    if (reset) begin
      history <= '0;
      ras_ptr <= '0;
    end else if (restore_valid) begin
      history <= restore_history;
      ras_ptr <= restore_ras_ptr;
    end else begin
      if (shift) begin
        history <= {history[11:0], counter[1]};
      end
      if (push) begin
        ras_ptr <= ras_ptr + 4'd1;
      end else if (pop) begin
        ras_ptr <= ras_ptr - 4'd1;
      end
    end
  end

  // return stack write
  // Reset clears the entries too, so a return predicted on an empty stack
  // gives a known target. The push address takes its end parcel from its own
  // select, which keeps the stack logic off the pred_end pins.
  logic [3:0]  push_end;
  logic [30:0] push_address;
  logic [30:0] stack_data;
  logic [15:0] stack_write;

  assign push_end = way_select[1] ? way_end[1] : way_end[0];
  assign push_address = {lookup_block_q, push_end} + 31'd1;
  assign stack_data = reset ? '0 : push_address;

  for (genvar i = 0; i < 16; i++) begin : g_stack
    assign stack_write[i] = reset || (push && !restore_valid && (ras_ptr == i));

    always_ff @(posedge pred_clk) begin
      if (stack_write[i]) begin
        stack[i] <= stack_data;
      end
    end
  end

endmodule
