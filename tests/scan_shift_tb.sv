// Scan shift through every chain of both levels (Icarus)
`timescale 1ns/1ps

module scan_shift_tb;

  // chain_length, chain_invert and LONGEST, traced from the netlists
  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam real RING_OFFSET = 3.1;
  localparam int RING_CHAIN = 5;
  localparam int MARGIN = 8;
  localparam int MAX_SHIFTS = 2 * LONGEST + 4 * MARGIN;

  // clocks
  // A clock stops high after the edge that takes its last shift, so that it
  // starts again with a falling edge and no chain shifts unrecorded.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  bit   clk_run = 1'b1;
  bit   ring_run = 1'b1;

  initial begin
    forever begin
      #(PERIOD / 2);
      clk = clk_run ? ~clk : clk;
    end
  end

  initial begin
    #RING_OFFSET;
    forever begin
      #(PERIOD / 2);
      ring_clk = ring_run ? ~ring_clk : ring_clk;
    end
  end

  // inputs
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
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
    $display("SCAN FAIL %0t ps: %s", $time, message);
  endtask

  // shift records
  // Each chain keeps the bits it was given and the bits it returned, at the
  // falling edges of its own clock, across all phases. A chain only moves on
  // its own clock, so the records join up when the other clock runs alone.
  bit   pattern [8][MAX_SHIFTS];
  logic observed [8][MAX_SHIFTS];
  int   shifts [8];
  bit   clk_shifting;
  bit   ring_shifting;
  int   clk_target;
  int   ring_target;

  task automatic shift(input int chain);
    bit value;
    if (shifts[chain] >= MAX_SHIFTS) begin
      return;
    end
    observed[chain][shifts[chain]] = scan_out[chain];
    value = $urandom;
    pattern[chain][shifts[chain]] = value;
    scan_in[chain] = value;
    shifts[chain]++;
  endtask

  always @(negedge clk) begin
    if (clk_shifting) begin
      for (int chain = 0; chain < 8; chain++) begin
        if (chain != RING_CHAIN) begin
          shift(chain);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_shifting) begin
      shift(RING_CHAIN);
    end
  end

  always @(posedge clk) begin
    if (clk_shifting && shifts[0] >= clk_target) begin
      clk_run = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_shifting && shifts[RING_CHAIN] >= ring_target) begin
      ring_run = 1'b0;
    end
  end

  function automatic string polarity(input bit invert);
    return invert ? "inverted" : "true";
  endfunction

  // The bit given at shift j must come back at shift j + length.
  function automatic int mismatches(input int chain, input int delay, input bit invert, input int limit);
    int count;
    count = 0;
    for (int j = delay; j < shifts[chain] && count <= limit; j++) begin
      if (observed[chain][j] !== (pattern[chain][j - delay] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // wrong bits by the value read, where all zeros points at a clamp
  function automatic string wrong_values(input int chain, input int delay, input bit invert);
    int zeros;
    int ones;
    int unknown;
    zeros = 0;
    ones = 0;
    unknown = 0;
    for (int j = delay; j < shifts[chain]; j++) begin
      if (observed[chain][j] !== (pattern[chain][j - delay] ^ invert)) begin
        if (observed[chain][j] === 1'b0) begin
          zeros++;
        end else if (observed[chain][j] === 1'b1) begin
          ones++;
        end else begin
          unknown++;
        end
      end
    end
    return $sformatf("%0d read 0, %0d read 1, %0d unknown", zeros, ones, unknown);
  endfunction

  task automatic check_chain(input int chain);
    int length;
    int wrong;
    int best;
    int best_delay;
    bit best_invert;
    length = chain_length(chain);
    if (length < 0) begin
      fail($sformatf("chain %0d has no traced length, so it is not checked", chain));
      return;
    end
    if (shifts[chain] < 2 * length + MARGIN) begin
      fail($sformatf("chain %0d got %0d shifts, %0d needed", chain, shifts[chain], 2 * length + MARGIN));
    end
    wrong = mismatches(chain, length, chain_invert(chain), shifts[chain]);
    $display("FIGURE scan_chain_%0d length %0d %s shifts %0d wrong %0d", chain, length,
             polarity(chain_invert(chain)), shifts[chain], wrong);
    if (wrong == 0) begin
      return;
    end

    // nearest delay and polarity over at least half of the record, to say
    // what the chain does instead
    best = shifts[chain];
    best_delay = -1;
    best_invert = 1'b0;
    for (int delay = 0; delay <= shifts[chain] / 2; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        int count;
        count = mismatches(chain, delay, invert[0], best);
        if (count < best) begin
          best = count;
          best_delay = delay;
          best_invert = invert[0];
        end
      end
    end
    fail($sformatf("chain %0d: %0d of %0d bits wrong after %0d %s stages (%s); closest fit %0d stages %s with %0d wrong",
                   chain, wrong, shifts[chain] - length, length, polarity(chain_invert(chain)),
                   wrong_values(chain, length, chain_invert(chain)), best_delay, polarity(best_invert), best));
  endtask

  // ring write
  // The ring takes its first access at the third ring_clk edge after reset.
  task automatic write_control(input logic [31:0] value);
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 8'h04, value};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    if (ring_out_valid !== 1'b1 || ring_out_data !== value) begin
      fail($sformatf("CTRL write of %h answered valid %b data %h", value, ring_out_valid, ring_out_data));
    end
  endtask

  function automatic int ring_clk_longest();
    return chain_length(RING_CHAIN);
  endfunction

  function automatic int clk_longest();
    int longest;
    longest = 0;
    for (int chain = 0; chain < 8; chain++) begin
      if (chain != RING_CHAIN && chain_length(chain) > longest) begin
        longest = chain_length(chain);
      end
    end
    return longest;
  endfunction

  initial begin
    int seed;
    seed = 7;
    void'($urandom(seed));

    // both resets at their minimum lengths
    #(PERIOD * 2.3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (8) @(posedge clk);
        #(PERIOD * 0.3);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        #(PERIOD * 0.2);
        ring_rst_n = 1'b1;
      end
    join

    // PRED_ISO cleared, PRED_STATUS_ISO and LB_ENABLE left at reset
    write_control(32'h0000_000A);
    repeat (4) @(posedge clk);

    // shift mode
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (2) @(posedge clk);

    // Both clocks first, all chains together. Each clock then runs alone, so
    // a flop of the other clock on a chain holds its bit and breaks the
    // pattern.
    clk_target = LONGEST + MARGIN;
    ring_target = LONGEST + MARGIN;
    @(posedge clk);
    clk_shifting = 1'b1;
    ring_shifting = 1'b1;
    wait (!clk_run && !ring_run);

    ring_target = shifts[RING_CHAIN] + ring_clk_longest() + MARGIN;
    ring_run = 1'b1;
    wait (!ring_run);

    clk_target = shifts[0] + clk_longest() + MARGIN;
    clk_run = 1'b1;
    wait (!clk_run);

    for (int chain = 0; chain < 8; chain++) begin
      check_chain(chain);
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD * (MAX_SHIFTS + 200));
    $display("SCAN FAIL watchdog");
    $finish;
  end

endmodule
