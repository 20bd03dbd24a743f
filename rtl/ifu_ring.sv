// Ring node. Each access is decoded at the ring_clk edge that takes it and
// answered from a response register one cycle later. CTRL and BIST_CTRL cross
// into clk through two-flop synchronizers, where a rising start bit makes a
// one-cycle start pulse. The BIST status comes back as a whole word under a
// request and acknowledge handshake: the clk side copies the engines' status
// into a held register when a request arrives, and the ring side takes that
// register only once the acknowledge has crossed back, so every word read is
// one that the engines showed at one clk edge. While ring_rst_n holds the
// ring side, which then takes no word, the clk side sees the reset through a
// synchronizer and refreshes the held word at every edge.
module ifu_ring (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic [40:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        clk,
  input  logic        reset,

  // control, clk side
  output logic        pred_iso,
  output logic        pred_status_iso,
  output logic        pred_reset,
  output logic        lb_enable,
  output logic        top_bist_start,
  output logic        pred_bist_start,

  // BIST status, clk side
  input  logic        top_bist_busy,
  input  logic        top_bist_done,
  input  logic        top_bist_fail,
  input  logic [4:0]  top_bist_fail_map,
  input  logic        pred_bist_busy,
  input  logic        pred_bist_done,
  input  logic        pred_bist_fail,
  input  logic [3:0]  pred_bist_fail_map
);

  localparam logic [7:0]  ADDRESS_ID = 8'h00;
  localparam logic [7:0]  ADDRESS_CTRL = 8'h04;
  localparam logic [7:0]  ADDRESS_BIST_CTRL = 8'h08;
  localparam logic [7:0]  ADDRESS_BIST_STATUS = 8'h0C;
  localparam logic [31:0] BLOCK_ID = 32'h1F0A0001;
  localparam logic [3:0]  CTRL_RESET = 4'hB;

  // access decode
  logic        access_write;
  logic [7:0]  access_address;
  logic [3:0]  access_data;
  logic        write_ctrl;
  logic        write_bist_ctrl;

  assign access_write = ring_in_data[40];
  assign access_address = ring_in_data[39:32];
  assign access_data = ring_in_data[3:0];
  assign write_ctrl = ring_in_valid & access_write & (access_address == ADDRESS_CTRL);
  assign write_bist_ctrl = ring_in_valid & access_write & (access_address == ADDRESS_BIST_CTRL);

  // registers
  logic [3:0]  ctrl_q;
  logic [1:0]  bist_ctrl_q;
  logic [3:0]  ctrl_next;
  logic [1:0]  bist_ctrl_next;
  logic [14:0] bist_status;
  logic [1:0]  start_rise;

  assign ctrl_next = write_ctrl ? access_data : ctrl_q;
  assign bist_ctrl_next = write_bist_ctrl ? access_data[1:0] : bist_ctrl_q;
  assign start_rise = bist_ctrl_next & ~bist_ctrl_q;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ctrl_q <= CTRL_RESET;
      bist_ctrl_q <= '0;
    end else begin
      ctrl_q <= ctrl_next;
      bist_ctrl_q <= bist_ctrl_next;
    end
  end

  // response, the new value after a write
  logic [31:0] read_value;
  logic        out_valid_q;

  always_comb begin
    case (access_address)
      ADDRESS_ID:          read_value = BLOCK_ID;
      ADDRESS_CTRL:        read_value = {28'd0, ctrl_next};
      ADDRESS_BIST_CTRL:   read_value = {30'd0, bist_ctrl_next};
      ADDRESS_BIST_STATUS: read_value = {17'd0, bist_status};
      default:             read_value = '0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_data <= '0;
    end else if (ring_in_valid) begin
      ring_out_data <= read_value;
    end
  end

  // The reset term drops the response as soon as ring_rst_n falls.
  assign ring_out_valid = out_valid_q & ~ring_reset;

  // control into clk
  logic [5:0] control_sync;

  ifu_sync #(
    .WIDTH (6)
  ) u_control_sync (
    .clk (clk),
    .d   ({bist_ctrl_q, ctrl_q}),
    .q   (control_sync)
  );

  assign pred_iso = control_sync[0];
  assign pred_status_iso = control_sync[1];
  assign pred_reset = control_sync[2];
  assign lb_enable = control_sync[3];

  // start detectors
  // The previous value resets to ones, so a start bit left at 1 across a clk
  // reset does not start an engine.
  logic [1:0] start_previous_q;
  logic [1:0] start_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_previous_q <= 2'b11;
      start_q <= 2'b00;
    end else begin
      start_previous_q <= control_sync[5:4];
      start_q <= control_sync[5:4] & ~start_previous_q;
    end
  end

  assign top_bist_start = start_q[0];
  assign pred_bist_start = start_q[1];

  // status word, clk side
  // start_seen_q records that an engine took a start. It is set at the edge
  // at which the engine takes the start pulse, so in the same cycles as the
  // run's busy, and it is cleared only by a load of the held word while the
  // synchronized start bit reads 0, so a start bit written back to 0 at once
  // still shows in the word that the ring side requests after its write.
  // The held word is registered first, so the crossing never samples the
  // isolation clamps directly. It is loaded when a request arrives, at the
  // same edge as the acknowledge, and also under rst_n, where it takes the
  // reset status, whose start_seen bits are ones, as start_previous_q resets
  // to ones, because no run follows a start bit that a reset cut. While the
  // ring side is seen in ring_rst_n, it takes no word and the held word is
  // loaded at every edge, which also makes it known from power-up, when both
  // resets are asserted.
  logic [1:0]  start_seen_q;
  logic [16:0] status_q;
  logic        status_request_q;
  logic        status_request;
  logic        status_ack_q;
  logic        ring_reset_seen;
  logic        status_load;

  ifu_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk (clk),
    .d   ({ring_reset, status_request_q}),
    .q   ({ring_reset_seen, status_request})
  );

  assign status_load = (status_request != status_ack_q) | ring_reset_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_seen_q <= 2'b11;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (start_q[e]) begin
          start_seen_q[e] <= 1'b1;
        end else if (status_load && !start_previous_q[e]) begin
          start_seen_q[e] <= 1'b0;
        end
      end
    end
  end

  // The acknowledge answers each request, under rst_n too.
  always_ff @(posedge clk) begin
    status_ack_q <= status_request;
    if (status_load) begin
      if (reset) begin
        status_q <= {2'b11, 15'd0};
      end else begin
        status_q <= {start_seen_q, pred_bist_fail_map, top_bist_fail_map, pred_bist_fail, pred_bist_done,
                     pred_bist_busy, top_bist_fail, top_bist_done, top_bist_busy};
      end
    end
  end

  // status word, ring side
  // A taken word also sends the next request, so the word is refreshed
  // continuously. A start bit written from 0 to 1 hides that engine's done,
  // fail and failing-macro bits until a word shows the started run: one
  // requested after the write (start_armed_q) whose start_seen bit is set.
  // A poll therefore never takes an earlier run's result for this one.
  // ring_rst_n holds the requests and takes no word, and a start may already
  // be on its way to clk, so after the reset both engines' results stay
  // hidden until a word requested after it has crossed.
  logic        status_ack;
  logic        status_take;
  logic [14:0] status_word_q;
  logic [14:0] status_word;
  logic [1:0]  start_wait_q;
  logic [1:0]  start_armed_q;
  logic [1:0]  start_pending_q;

  ifu_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (ring_clk),
    .d   (status_ack_q),
    .q   (status_ack)
  );

  assign status_take = (status_ack == status_request_q) & ~ring_reset;

  always_ff @(posedge ring_clk) begin
    if (status_take) begin
      status_word_q <= status_q[14:0];
    end
  end

  // A read at the edge that takes a word answers with that word, so the first
  // read after power-up, at the edge of the first take, is known as well.
  assign status_word = status_take ? status_q[14:0] : status_word_q;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_request_q <= 1'b0;
      start_wait_q <= 2'b11;
      start_armed_q <= '0;
      start_pending_q <= '0;
    end else begin
      if (status_take) begin
        status_request_q <= ~status_request_q;
      end
      for (int e = 0; e < 2; e++) begin
        if (start_rise[e]) begin
          start_wait_q[e] <= 1'b1;
          start_armed_q[e] <= 1'b0;
          start_pending_q[e] <= 1'b1;
        end else if (status_take && start_wait_q[e]) begin
          start_armed_q[e] <= 1'b1;
          if (start_armed_q[e] && (status_q[15+e] || !start_pending_q[e])) begin
            start_wait_q[e] <= 1'b0;
            start_pending_q[e] <= 1'b0;
          end
        end
      end
    end
  end

  assign bist_status[14:11] = status_word[14:11] & {4{~start_wait_q[1]}};
  assign bist_status[10:6] = status_word[10:6] & {5{~start_wait_q[0]}};
  assign bist_status[5:4] = status_word[5:4] & {2{~start_wait_q[1]}};
  assign bist_status[3] = status_word[3];
  assign bist_status[2:1] = status_word[2:1] & {2{~start_wait_q[0]}};
  assign bist_status[0] = status_word[0];

endmodule
