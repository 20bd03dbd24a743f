// Isolation simulation of ifu: predictor outputs unknown, clamps on (Icarus)
`timescale 1ns/1ps

module isolation_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real RING_PERIOD = 10.0;
  localparam int CYCLES = 10000;
  localparam int MIN_BUNDLES = 2000;
  localparam logic [31:1] START_PC = 31'h0000_0800;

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

  int errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ISOLATION FAIL %0t ps: %s", $time, message);
    end
  endtask

  // program
  // Each block is cut into legal bundles of one to eight ops, one to three
  // parcels each, on distinct slots, with the last op of the block ending a
  // bundle. The layout depends only on the block address, so the cache needs
  // no memory and any address holds code.
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value ^ 32'h9e37_79b9;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [255:0] program_block(input logic [26:0] block);
    logic [31:0] state;
    logic [255:0] data;
    int parcel;
    int ops;
    int length;
    logic [2:0] slot_base;
    logic last;
    state = mix({5'd0, block});
    parcel = 0;
    ops = 0;
    slot_base = 0;
    while (parcel < 16) begin
      state = mix(state);
      length = 1 + state[1:0] % 3;
      if (parcel + length > 16) begin
        length = 16 - parcel;
      end
      if (ops == 0) begin
        slot_base = state[4:2];
      end
      last = ops == 7 || parcel + length == 16 || state[6:5] == 0;
      data[16*parcel +: 16] = {state[16:7], 3'(slot_base + ops), last, 2'(length - 1)};
      for (int i = 1; i < length; i++) begin
        data[16*(parcel+i) +: 16] = state[31:16] ^ 16'(i);
      end
      parcel += length;
      ops = last ? 0 : ops + 1;
    end
    return data;
  endfunction

  function automatic logic [31:1] next_bundle(input logic [31:1] pc);
    logic [255:0] data;
    int parcel;
    logic last;
    data = program_block(pc[31:5]);
    parcel = pc[4:1];
    last = 1'b0;
    while (!last) begin
      last = data[16*parcel + 2];
      parcel += data[16*parcel +: 2] + 1;
    end
    if (parcel >= 16) begin
      return {pc[31:5] + 27'd1, 4'd0};
    end
    return {pc[31:5], 4'(parcel)};
  endfunction

  // cache model
  // In order, answering one to four edges after a request is accepted. All
  // handshakes are decided at the falling edge, where the registered outputs
  // and the driven inputs both hold until the next rising edge.
  logic [26:0] pending_block [$];
  int          pending_due [$];
  int          cycle;
  bit          running;
  bit          request_taken;
  bit          response_taken;
  bit          bundle_taken;
  logic [31:1] expected_pc;
  int          bundles;
  logic [26:0] ic_req_addr_q;
  logic [31:1] iss_pc_q;
  logic [4:0]  iss_fault_q;

  always @(negedge clk) begin
    cycle++;
    if (running) begin
      // edges just passed
      if (request_taken) begin
        pending_block.push_back(ic_req_addr_q);
        pending_due.push_back(cycle + $urandom % 4);
      end
      if (response_taken) begin
        void'(pending_block.pop_front());
        void'(pending_due.pop_front());
      end
      if (bundle_taken) begin
        if (iss_pc_q !== expected_pc) begin
          fail($sformatf("bundle at %h, expected %h", {iss_pc_q, 1'b0}, {expected_pc, 1'b0}));
          expected_pc = iss_pc_q;
        end
        if (iss_fault_q !== 5'd0) begin
          fail($sformatf("bundle at %h has fault %b", {iss_pc_q, 1'b0}, iss_fault_q));
        end
        expected_pc = next_bundle(expected_pc);
        bundles++;
      end

      // next edge
      ic_req_ready <= ($urandom % 8) != 0;
      iss_stall <= ($urandom % 8) == 0;
      if (pending_block.size() > 0 && pending_due[0] <= cycle) begin
        ic_rsp_valid <= 1'b1;
        ic_rsp_data <= program_block(pending_block[0]);
      end else begin
        ic_rsp_valid <= 1'b0;
        ic_rsp_data <= '0;
      end
    end
  end

  // handshake decisions, from the values that hold until the next edge

  always @(negedge clk) begin
    #(CLK_PERIOD * 0.1);
    request_taken = ic_req_valid === 1'b1 && ic_req_ready === 1'b1;
    response_taken = ic_rsp_valid === 1'b1 && ic_rsp_ready === 1'b1;
    bundle_taken = (|iss_valid === 1'b1 || |iss_fault === 1'b1) && iss_stall === 1'b0;
    ic_req_addr_q = ic_req_addr;
    iss_pc_q = iss_pc;
    iss_fault_q = iss_fault;
  end

  // unknown check on every output, every cycle after reset
  // Each output reports its first unknown cycle and its count of them.
  bit checking;
  int checked_cycles;
  int unknown_cycles [13];

  task automatic check_output(input int index, input string name, input bit unknown);
    if (unknown) begin
      errors++;
      if (unknown_cycles[index] == 0) begin
        $display("ISOLATION FAIL %0t ps: %s unknown, first time", $time, name);
      end
      unknown_cycles[index]++;
    end
  endtask

  task automatic report_outputs();
    string names [13] = '{"ic_req_valid", "ic_req_addr", "ic_rsp_ready", "iss_valid", "iss_op", "iss_pc",
                          "iss_next_pc", "iss_pred", "iss_loop_count", "iss_fault", "ring_out_valid",
                          "ring_out_data", "scan_out"};
    for (int i = 0; i < 13; i++) begin
      if (unknown_cycles[i] > 0) begin
        $display("ISOLATION FAIL %s unknown in %0d cycles", names[i], unknown_cycles[i]);
      end
    end
  endtask

  always @(negedge clk) begin
    #(CLK_PERIOD * 0.1);
    if (checking) begin
      check_output(0, "ic_req_valid", $isunknown(ic_req_valid));
      check_output(1, "ic_req_addr", $isunknown(ic_req_addr));
      check_output(2, "ic_rsp_ready", $isunknown(ic_rsp_ready));
      check_output(3, "iss_valid", $isunknown(iss_valid));
      check_output(4, "iss_op", $isunknown(iss_op));
      check_output(5, "iss_pc", $isunknown(iss_pc));
      check_output(6, "iss_next_pc", $isunknown(iss_next_pc));
      check_output(7, "iss_pred", $isunknown(iss_pred));
      check_output(8, "iss_loop_count", $isunknown(iss_loop_count));
      check_output(9, "iss_fault", $isunknown(iss_fault));
      check_output(10, "ring_out_valid", $isunknown(ring_out_valid));
      check_output(11, "ring_out_data", $isunknown(ring_out_data));
      check_output(12, "scan_out", $isunknown(scan_out));
      checked_cycles++;
    end
  end

  // predictor outputs, generated from the partition's port list
  task automatic force_predictor_outputs();
    `include "isolation_forces.svh"
  endtask

  task automatic check_predictor_outputs();
    `include "isolation_probes.svh"
  endtask

  // CTRL read through the ring
  logic [31:0] control;

  // The ring takes its first access at the third ring_clk edge after reset.
  task automatic read_control();
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 8'h04, 32'd0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    if (ring_out_valid !== 1'b1) begin
      fail("no ring response to the CTRL read");
    end
    control = ring_out_data;
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // both resets at their minimum lengths
    #(CLK_PERIOD * 2.3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (8) @(posedge clk);
        #(CLK_PERIOD * 0.3);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        #(RING_PERIOD * 0.2);
        ring_rst_n = 1'b1;
      end
    join
    @(posedge clk);
    checking = 1'b1;

    // predictor unknown, clamps left at their reset value
    force_predictor_outputs();
    read_control();
    if (control[1:0] !== 2'b11) begin
      fail($sformatf("CTRL = %h, PRED_ISO and PRED_STATUS_ISO must both be set", control));
    end

    // redirect to the start of the stream
    @(negedge clk);
    ex_redirect_valid <= 1'b1;
    ex_redirect_pc <= START_PC;
    expected_pc = START_PC;
    running = 1'b1;
    @(negedge clk);
    ex_redirect_valid <= 1'b0;
    ex_redirect_pc <= '0;

    while (checked_cycles < CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);
    check_predictor_outputs();

    report_outputs();
    $display("FIGURE isolation_cycles %0d", checked_cycles);
    $display("FIGURE isolation_bundles %0d", bundles);
    if (bundles < MIN_BUNDLES) begin
      fail($sformatf("only %0d bundles issued, at least %0d expected", bundles, MIN_BUNDLES));
    end
    if (errors == 0) begin
      $display("ISOLATION PASS");
    end else begin
      $display("ISOLATION FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(CLK_PERIOD * (CYCLES + 2000));
    $display("ISOLATION FAIL watchdog");
    $finish;
  end

endmodule
