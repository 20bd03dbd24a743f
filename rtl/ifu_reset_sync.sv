// Reset synchronizer, asynchronous assert and two-stage release
module ifu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic first_stage;

  // The only asynchronous flops of the design, kept off the scan chains
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage <= 1'b1;
      reset_out <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      reset_out <= first_stage;
    end
  end

endmodule
