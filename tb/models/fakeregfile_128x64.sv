// Simulation model of the fakeregfile_128x64 register-file macro

// Test hooks, driven by the testbench
package fakeregfile_128x64_hooks;
  // read-clock edges over every instance
  longint clock_edges = 0;

  // One bad read in each instance whose path contains a name of
  // upset_macros: after upset_row is next written with zeros, its next read
  // returns upset_bit set. A new plan number arms every instance again.
  int upset_plan = 0;
  string upset_macros[$];
  int upset_row = 0;
  int upset_bit = 0;
  int upset_reads = 0;
endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);
  import fakeregfile_128x64_hooks::*;

  localparam int WORDS = 128;

  logic [63:0] memory [WORDS];

  // upset state of this instance
  int upset_plan_done = 0;
  bit upset_primed = 0;

  function automatic bit upset_here();
    string path;
    path = $sformatf("%m");
    foreach (upset_macros[k])
      for (int i = 0; i + upset_macros[k].len() <= path.len(); i++)
        if (path.substr(i, i + upset_macros[k].len() - 1) == upset_macros[k])
          return 1;
    return 0;
  endfunction

  // read port, old word on a same-row write, data held between reads
  always @(posedge rclk) begin
    if ($isunknown(ren_in)) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      if ($isunknown(raddr_in)) begin
        rdata_out <= 'x;
      end else if (upset_primed && raddr_in == 7'(upset_row)) begin
        rdata_out <= memory[raddr_in] | (64'd1 << upset_bit);
        upset_primed <= 0;
        upset_reads++;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  always @(posedge rclk)
    clock_edges++;

  // write port
  // An unknown enable or address may have written any row, so every word is made unknown.
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int row = 0; row < WORDS; row++) begin
        memory[row] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (upset_plan != upset_plan_done && waddr_in == 7'(upset_row) && wmask_in == '1 && wdata_in == '0 &&
          upset_here()) begin
        upset_plan_done <= upset_plan;
        upset_primed <= 1;
      end
    end
  end

endmodule
