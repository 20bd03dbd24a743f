// Simulation model of the fakeregfile_64x64 register-file macro

// Test hooks, read by the testbench
package fakeregfile_64x64_hooks;
  // read-clock edges with the read enable high, once for all instances
  longint read_edges = 0;
  realtime last_read = -1;
endpackage

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import fakeregfile_64x64_hooks::*;

  localparam int WORDS = 64;

  logic [63:0] memory [WORDS];

  // read port, old word on a same-row write, data held between reads
  always @(posedge rclk) begin
    if ($isunknown(ren_in)) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      if ($isunknown(raddr_in)) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  always @(posedge rclk)
    if (ren_in === 1'b1 && last_read != $realtime) begin
      read_edges++;
      last_read = $realtime;
    end

  // write port
  // An unknown enable or address may have written any row, so every word is made unknown.
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int row = 0; row < WORDS; row++) begin
        memory[row] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
