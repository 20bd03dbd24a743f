// Ring node. Each access is decoded at the ring_clk edge that takes it and
// answered from a response register one cycle later. CTRL and BIST_CTRL cross
// into clk through two-flop synchronizers, where a rising start bit makes a
// one-cycle start pulse, and the BIST status comes back the same way from a
// clk-side register.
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

  assign ctrl_next = write_ctrl ? access_data : ctrl_q;
  assign bist_ctrl_next = write_bist_ctrl ? access_data[1:0] : bist_ctrl_q;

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

  // status into ring_clk
  // The status is registered on the clk side first, so the crossing never
  // samples the output of the isolation clamps directly.
  logic [14:0] status_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_q <= '0;
    end else begin
      status_q <= {pred_bist_fail_map, top_bist_fail_map, pred_bist_fail, pred_bist_done, pred_bist_busy,
                   top_bist_fail, top_bist_done, top_bist_busy};
    end
  end

  ifu_sync #(
    .WIDTH (15)
  ) u_status_sync (
    .clk (ring_clk),
    .d   (status_q),
    .q   (bist_status)
  );

endmodule
