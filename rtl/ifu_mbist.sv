// March C- memory BIST engine for 1R1W macros
//
// A start pulse runs the six elements of March C- on every macro in parallel:
// up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0).
// A read and the write that follows it take one cycle each, so a run lasts
// 10 * 2^ADDR_BITS + 1 cycles. Read data arrives in the cycle after the read
// edge, so the expected value is carried one stage and compared there.
module ifu_mbist #(
  parameter int MACROS = 4,
  parameter int ADDR_BITS = 7
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    start,
  output logic                    busy,
  output logic                    done,
  output logic                    fail,
  output logic [MACROS-1:0]       fail_map,
  output logic                    mem_read_en,
  output logic [ADDR_BITS-1:0]    mem_read_addr,
  output logic                    mem_write_en,
  output logic [ADDR_BITS-1:0]    mem_write_addr,
  output logic [63:0]             mem_write_data,
  input  logic [MACROS-1:0][63:0] mem_read_data
);

  localparam logic [ADDR_BITS-1:0] LAST_ADDRESS = '1;

  // march elements
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0 = 3'd5;

  logic                 running;
  logic                 finishing;
  logic [2:0]           element;
  logic [ADDR_BITS-1:0] address;
  logic                 write_phase;
  logic                 check;
  logic                 check_ones;

  // element decode
  logic descending;
  logic reads;
  logic writes;
  logic reads_ones;
  logic writes_ones;
  logic address_done;
  logic last_address;

  assign descending = (element == DOWN_R0_W1) || (element == DOWN_R1_W0);
  assign reads = (element != UP_W0);
  assign writes = (element != UP_R0);
  assign reads_ones = (element == UP_R1_W0) || (element == DOWN_R1_W0);
  assign writes_ones = (element == UP_R0_W1) || (element == DOWN_R0_W1);
  assign address_done = !(reads && writes) || write_phase;
  assign last_address = descending ? (address == '0) : (address == LAST_ADDRESS);

  // memory ports
  assign mem_read_en = running && reads && !write_phase;
  assign mem_read_addr = address;
  assign mem_write_en = running && writes && (write_phase || !reads);
  assign mem_write_addr = address;
  assign mem_write_data = {64{writes_ones}};

  // compare, one cycle after the read edge
  logic [MACROS-1:0] mismatch;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      mismatch[m] = check && (mem_read_data[m] != {64{check_ones}});
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      finishing <= 1'b0;
      done <= 1'b0;
      fail_map <= '0;
      element <= UP_W0;
      address <= '0;
      write_phase <= 1'b0;
      check <= 1'b0;
      check_ones <= 1'b0;
    end else begin
      check <= mem_read_en;
      check_ones <= reads_ones;
      fail_map <= fail_map | mismatch;

      if (running) begin
        if (reads && writes) begin
          write_phase <= !write_phase;
        end
        if (address_done) begin
          if (last_address) begin
            if ((element == UP_R1_W0) || (element == DOWN_R0_W1)) begin
              address <= LAST_ADDRESS;
            end else begin
              address <= '0;
            end
            if (element == UP_R0) begin
              running <= 1'b0;
              finishing <= 1'b1;
              element <= UP_W0;
            end else begin
              element <= element + 3'd1;
            end
          end else if (descending) begin
            address <= address - 1'b1;
          end else begin
            address <= address + 1'b1;
          end
        end
      end

      if (finishing) begin
        finishing <= 1'b0;
        done <= 1'b1;
      end

      // a start also restarts a run in progress
      if (start) begin
        running <= 1'b1;
        finishing <= 1'b0;
        done <= 1'b0;
        fail_map <= '0;
        element <= UP_W0;
        address <= '0;
        write_phase <= 1'b0;
        check <= 1'b0;
      end
    end
  end

  assign busy = running || finishing;
  assign fail = |fail_map;

endmodule
