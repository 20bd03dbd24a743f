// Four-state reset check of ifu on RTL or netlist (Icarus)
`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam int CHECK_CYCLES = 2000;
  localparam int WAIT_LIMIT = 3000;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // inputs
  logic         ic_req_ready = 1'b0;
  logic         ic_rsp_valid = 1'b0;
  logic [255:0] ic_rsp_data = '0;
  logic         ic_rsp_error = 1'b0;
  logic         iss_stall = 1'b0;
  logic         ex_redirect_valid = 1'b0;
  logic [31:1]  ex_redirect_pc = '0;
  logic [12:0]  ex_redirect_history = '0;
  logic [3:0]   ex_redirect_ras_ptr = '0;
  logic [15:0]  ex_redirect_loop_count = '0;
  logic         ex_update_valid = 1'b0;
  logic [31:5]  ex_update_block = '0;
  logic         ex_update_counter_en = 1'b0;
  logic [12:0]  ex_update_index = '0;
  logic [1:0]   ex_update_counter = '0;
  logic         ex_update_taken = 1'b0;
  logic         ex_update_btb_en = 1'b0;
  logic         ex_update_btb_way = 1'b0;
  logic         ex_update_btb_valid = 1'b0;
  logic [31:1]  ex_update_target = '0;
  logic [3:0]   ex_update_end = '0;
  logic [1:0]   ex_update_kind = '0;
  logic         ex_loop_valid = 1'b0;
  logic [31:1]  ex_loop_start = '0;
  logic [31:1]  ex_loop_end = '0;
  logic [15:0]  ex_loop_count = '0;
  logic         ring_in_valid = 1'b0;
  logic [40:0]  ring_in_data = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;

  // outputs
  wire          ic_req_valid;
  wire  [31:5]  ic_req_addr;
  wire          ic_rsp_ready;
  wire  [7:0]   iss_valid;
  wire  [383:0] iss_op;
  wire  [31:1]  iss_pc;
  wire  [31:1]  iss_next_pc;
  wire  [64:0]  iss_pred;
  wire  [15:0]  iss_loop_count;
  wire  [4:0]   iss_fault;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  wire  [7:0]   scan_out;

  ifu dut (.*);

  // random inputs
  // scan_en and test_mode select the mode and stay at 0. Ring writes to CTRL
  // are turned into reads, because clearing PRED_ISO before the predictor's
  // BIST has run is outside the power-up sequence and exposes its unknown
  // tables by design.
  bit random_inputs;
  int unsigned seed;

  function automatic logic [255:0] random_wide();
    for (int i = 0; i < 8; i++) begin
      random_wide[32*i +: 32] = $urandom;
    end
  endfunction

  always @(negedge clk) begin
    logic redirect;
    if (random_inputs) begin
      redirect = ($urandom % 16) == 0;
      ic_req_ready <= $urandom;
      ic_rsp_valid <= $urandom;
      ic_rsp_data <= random_wide();
      ic_rsp_error <= ($urandom % 16) == 0;
      iss_stall <= ($urandom % 4) == 0;
      ex_redirect_valid <= redirect;
      ex_redirect_pc <= $urandom;
      ex_redirect_history <= $urandom;
      ex_redirect_ras_ptr <= $urandom;
      ex_redirect_loop_count <= $urandom;
      ex_update_valid <= $urandom;
      ex_update_block <= $urandom;
      ex_update_counter_en <= $urandom;
      ex_update_index <= $urandom;
      ex_update_counter <= $urandom;
      ex_update_taken <= $urandom;
      ex_update_btb_en <= $urandom;
      ex_update_btb_way <= $urandom;
      ex_update_btb_valid <= $urandom;
      ex_update_target <= $urandom;
      ex_update_end <= $urandom;
      ex_update_kind <= $urandom;
      ex_loop_valid <= redirect && ($urandom % 4) == 0;
      ex_loop_start <= $urandom;
      ex_loop_end <= $urandom;
      ex_loop_count <= $urandom;
      scan_in <= $urandom;
    end
  end

  always @(negedge ring_clk) begin
    logic [40:0] access;
    if (random_inputs) begin
      access = {$urandom, $urandom};
      if (access[39:32] == 8'h04) begin
        access[40] = 1'b0;
      end
      ring_in_valid <= $urandom;
      ring_in_data <= access;
    end
  end

  // known check
  bit checking;
  int checked_cycles;
  int errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("FOUR_STATE FAIL %0t ps: %s", $time, message);
    end
  endtask

  task automatic check_known();
    if ($isunknown(ic_req_valid)) fail($sformatf("ic_req_valid = %b", ic_req_valid));
    if ($isunknown(ic_rsp_ready)) fail($sformatf("ic_rsp_ready = %b", ic_rsp_ready));
    if ($isunknown(iss_valid)) fail($sformatf("iss_valid = %b", iss_valid));
    if ($isunknown(iss_fault)) fail($sformatf("iss_fault = %b", iss_fault));
    if ($isunknown(ring_out_valid)) fail($sformatf("ring_out_valid = %b", ring_out_valid));
    if ($isunknown(scan_out)) fail($sformatf("scan_out = %b", scan_out));
  endtask

  // Sampled late in each cycle, once a zero-delay netlist has settled.
  always @(posedge clk) begin
    if (checking) begin
      #(CLK_PERIOD * 0.4);
      check_known();
      checked_cycles++;
    end
  end

  // resets of minimum length
  task automatic reset_clk_domain();
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic reset_ring_domain();
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(RING_PERIOD * 0.2);
    ring_rst_n = 1'b1;
  endtask

  // rst_n falls while the output is high, and the three must drop at once.
  int falls;

  localparam int ANY = 0;
  localparam int REQUEST = 1;
  localparam int RESPONSE = 2;
  localparam int ISSUE = 3;

  task automatic fall_while_high(input int output_select, input string name);
    bit high;
    int waited;
    high = 1'b0;
    waited = 0;
    while (!high && waited < WAIT_LIMIT) begin
      @(posedge clk);
      #(CLK_PERIOD * 0.4);
      case (output_select)
        REQUEST: high = ic_req_valid === 1'b1;
        RESPONSE: high = ic_rsp_ready === 1'b1;
        ISSUE: high = |iss_valid === 1'b1;
        default: high = 1'b1;
      endcase
      waited++;
    end
    if (!high) begin
      fail($sformatf("%s never went high in %0d cycles, so its reset drop went unchecked", name, WAIT_LIMIT));
      return;
    end
    #(0.001 * ($urandom % 200 + 10));
    rst_n = 1'b0;
    #0.001;
    if (ic_req_valid !== 1'b0 || ic_rsp_ready !== 1'b0 || iss_valid !== 8'd0) begin
      errors++;
      $display("FOUR_STATE FAIL %0t ps: 1 ps after rst_n fell, ic_req_valid = %b, ic_rsp_ready = %b, iss_valid = %b",
               $time, ic_req_valid, ic_rsp_ready, iss_valid);
    end
    falls++;
    repeat (8) @(posedge clk);
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    random_inputs = $test$plusargs("random");

    // Both resets fall together from an unknown state and each is held for
    // its minimum length. Cycle 0 is the first clk edge after both are high.
    #(CLK_PERIOD * 2.3);
    fork
      reset_clk_domain();
      reset_ring_domain();
    join
    @(posedge clk);
    checking = 1'b1;

    repeat (200) @(posedge clk);
    if (random_inputs) begin
      fall_while_high(REQUEST, "ic_req_valid");
      fall_while_high(ISSUE, "iss_valid");
      fall_while_high(RESPONSE, "ic_rsp_ready");
    end else begin
      fall_while_high(ANY, "any output");
    end

    // ring reset alone, mid-run
    reset_ring_domain();

    while (checked_cycles < CHECK_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);

    $display("FIGURE four_state_cycles %0d", checked_cycles);
    $display("FIGURE four_state_reset_falls %0d", falls);
    if (errors == 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(CLK_PERIOD * (CHECK_CYCLES + 6 * WAIT_LIMIT + 1000));
    $display("FOUR_STATE FAIL watchdog");
    $finish;
  end

endmodule
