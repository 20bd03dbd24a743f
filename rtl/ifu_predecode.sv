// Parcel tags of one fetched block, each read as if an op started there
module ifu_predecode
  import ifu_pkg::*;
(
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]       data,
  /* verilator lint_on UNUSEDSIGNAL */
  output parcel_tag_t [15:0] tags
);

  always_comb begin
    for (int p = 0; p < PARCELS; p++) begin
      tags[p].length = data[16 * p +: 2];
      tags[p].eob = data[16 * p + 2];
      tags[p].slot = data[16 * p + 3 +: 3];
    end
  end

endmodule
