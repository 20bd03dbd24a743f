// Loop buffer. A line holds one 256-bit block in the same row of four data
// macros, with its block address and a valid bit in a fifth macro, at row
// block[10:5]. Cache responses to loop blocks fill lines, and buffer fetches
// read them one edge before the queue takes the data. A read gives a fetch
// error when the line was never written or its tag names another block. The
// top's March C- engine owns all five macros while it runs.
module ifu_loop_buffer (
  input  logic         clk,
  input  logic         reset,

  // flags
  input  logic         clear,
  input  logic         request_valid,
  input  logic [5:0]   request_line,
  output logic [63:0]  requested,

  // fill from a cache response
  input  logic         fill_valid,
  input  logic         fill_error,
  input  logic [26:0]  fill_block,
  input  logic [255:0] fill_data,

  // buffer fetch
  input  logic         read_valid,
  input  logic [5:0]   read_line,
  input  logic [26:0]  check_block,
  output logic [255:0] read_data,
  output logic         read_error,

  // BIST
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_fail,
  output logic [4:0]   bist_fail_map
);

  localparam int DATA_MACROS = 4;
  localparam int TAG_MACRO = 4;

  // BIST engine
  logic                                 bist_read_en;
  logic [5:0]                           bist_read_addr;
  logic                                 bist_write_en;
  logic [5:0]                           bist_write_addr;
  logic [63:0]                          bist_write_data;
  logic [DATA_MACROS:0][63:0]           macro_read_data;

  ifu_mbist #(
    .MACROS    (5),
    .ADDR_BITS (6)
  ) u_mbist (
    .clk            (clk),
    .reset          (reset),
    .start          (bist_start),
    .busy           (bist_busy),
    .done           (bist_done),
    .fail           (bist_fail),
    .fail_map       (bist_fail_map),
    .mem_read_en    (bist_read_en),
    .mem_read_addr  (bist_read_addr),
    .mem_write_en   (bist_write_en),
    .mem_write_addr (bist_write_addr),
    .mem_write_data (bist_write_data),
    .mem_read_data  (macro_read_data)
  );

  // macro ports
  logic                       fill_write;
  logic                       read_en;
  logic [5:0]                 read_addr;
  logic                       write_en;
  logic [5:0]                 write_addr;
  logic [DATA_MACROS:0][63:0] write_data;
  logic [63:0]                tag_word;

  assign fill_write = fill_valid & ~fill_error;
  assign tag_word = {1'b1, 36'd0, fill_block};

  assign read_en = bist_busy ? bist_read_en : read_valid;
  assign read_addr = bist_busy ? bist_read_addr : read_line;
  assign write_en = bist_busy ? bist_write_en : fill_write;
  assign write_addr = bist_busy ? bist_write_addr : fill_block[5:0];

  always_comb begin
    for (int m = 0; m < DATA_MACROS; m++) begin
      write_data[m] = bist_busy ? bist_write_data : fill_data[64*m +: 64];
    end
    write_data[TAG_MACRO] = bist_busy ? bist_write_data : tag_word;
  end

  for (genvar m = 0; m <= DATA_MACROS; m++) begin : g_macro
    ifu_sram_64x64 u_sram (
      .clk        (clk),
      .read_en    (read_en),
      .read_addr  (read_addr),
      .read_data  (macro_read_data[m]),
      .write_en   (write_en),
      .write_addr (write_addr),
      .write_data (write_data[m]),
      .write_mask ('1)
    );
  end

  // requested and written flags
  // An error response gives its block's requested flag back, so the next
  // fetch of that block goes to the cache; a request at the same edge sets it.
  logic [63:0] written;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      requested <= '0;
      written <= '0;
    end else begin
      if (fill_valid && fill_error) begin
        requested[fill_block[5:0]] <= 1'b0;
      end
      if (request_valid) begin
        requested[request_line] <= 1'b1;
      end
      if (fill_write && !bist_busy) begin
        written[fill_block[5:0]] <= 1'b1;
      end
    end
  end

  // read check
  logic written_q;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      written_q <= written[read_line];
    end
  end

  assign read_data = {macro_read_data[3], macro_read_data[2], macro_read_data[1], macro_read_data[0]};
  assign read_error = !written_q
                    || !macro_read_data[TAG_MACRO][63]
                    || (macro_read_data[TAG_MACRO][26:0] != check_block);

endmodule
