// Two-flop synchronizer whose first stage may resolve a changing input late
module ifu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] d_previous;
  bit [31:0]        state;

  // Each instance draws from its own generator, seeded from +sync_seed and
  // its path, so a run repeats whatever order the simulator picks for the
  // clock edges of different instances.
  initial begin
    int unsigned seed;
    string path;

    seed = 1;
    void'($value$plusargs("sync_seed=%d", seed));
    path = $sformatf("%m");
    state = seed * 32'h9e3779b9;
    for (int i = 0; i < path.len(); i++) begin
      state = (state ^ 32'(path[i])) * 32'h01000193;
    end
    if (state == 0) begin
      state = 1;
    end
  end

  // A bit whose input changed since the last edge keeps its old value or
  // takes the new one at random, as a metastable flop may resolve either way,
  // so the bits of one bus can arrive one edge apart. A steady input is taken
  // at the next edge.
  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] != d_previous[i]) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        first_stage[i] <= state[0] ? d[i] : first_stage[i];
      end else begin
        first_stage[i] <= d[i];
      end
    end
    d_previous <= d;
    q <= first_stage;
  end

endmodule
