// Parcel tags of one fetched block, each read as if an op started there
module ifu_predecode
  import ifu_pkg::*;
(
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]       data,
  /* verilator lint_on UNUSEDSIGNAL */
  output parcel_tag_t [15:0] tags
);

  for (genvar p = 0; p < PARCELS; p++) begin : g_parcel
    assign tags[p].length = data[16 * p +: 2];
    assign tags[p].eob = data[16 * p + 2];
    assign tags[p].slot = data[16 * p + 3 +: 3];
  end

endmodule
