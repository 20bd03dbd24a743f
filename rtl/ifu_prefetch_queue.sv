// Prefetch queue. Fetched blocks wait here in fetch order with their parcel
// tags and fetch metadata until the boundary tree pops them, one or two at a
// time. A response is written at the edge that accepts it into the free tail
// entry, whose clock gate opens on registered state alone, so the late write
// valid only reaches the valid bits. Two view registers always hold what the
// boundary tree starts from for the head and next entry, the length and stop
// of an op at every parcel, so that it comes straight from flops.
module ifu_prefetch_queue
  import ifu_pkg::*;
#(
  parameter int DEPTH = 5
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              flush,
  input  logic              scan_en,

  // write side
  input  logic              write_valid,
  input  logic [255:0]      write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  entry_meta_t       write_meta,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              will_have_space,

  // head side
  input  logic              head_pop,
  input  logic              next_pop,
  output logic              head_valid,
  output logic [255:0]      head_data,
  output entry_meta_t       head_meta,
  output logic [15:0][3:1]  head_go,
  output logic [15:0][3:1]  head_done,
  output logic [15:0]       head_at_cut,
  output logic              next_valid,
  output logic [255:0]      next_data,
  output entry_meta_t       next_meta,
  output logic [15:0][3:1]  next_go,
  output logic [15:0][3:1]  next_done,
  output logic [15:0]       next_at_cut
);

  // The cut block of an entry is its own block, so it is not stored.
  typedef struct packed {
    logic [26:0] block;
    logic [3:0]  start;
    logic        cut;
    logic [3:0]  cut_end;
    logic [30:0] cut_target;
    logic        error;
    logic [37:0] pred;
    logic [15:0] loop_count;
  } stored_meta_t;

  function automatic stored_meta_t store(entry_meta_t meta);
    stored_meta_t result;
    result.block = meta.block;
    result.start = meta.start;
    result.cut = meta.cut;
    result.cut_end = meta.cut_end;
    result.cut_target = meta.cut_target;
    result.error = meta.error;
    result.pred = meta.pred[37:0];
    result.loop_count = meta.loop_count;
    return result;
  endfunction

  function automatic entry_meta_t load(stored_meta_t meta);
    entry_meta_t result;
    result.block = meta.block;
    result.start = meta.start;
    result.cut = meta.cut;
    result.cut_end = meta.cut_end;
    result.cut_target = meta.cut_target;
    result.error = meta.error;
    result.pred = {27'd0, meta.pred};
    result.loop_count = meta.loop_count;
    return result;
  endfunction

  // Walk view of an entry: at every parcel, the length of an op starting there
  // as a one-hot, cut short at the cut, in go when the bundle goes on after it
  // and in done when it ends the bundle, and whether the op reaches the cut.
  // A failed entry reads as one-parcel ops. Parcel p holds bits 3p+2:3p.
  // Parcels 14 and 15 are also kept as they read with no entry behind.
  typedef struct packed {
    logic        valid;
    logic [47:0] go;
    logic [47:0] done;
    logic [15:0] at_cut;
    logic [5:0]  alone_go;
    logic [5:0]  alone_done;
    logic [1:0]  alone_at_cut;
    logic [3:0]  edge_length;
    logic [1:0]  edge_eob;
    logic [3:0]  start;
    logic        cut;
    logic [3:0]  cut_end;
    logic        error;
  } view_t;

  // Op at one parcel, as {go, done, at_cut}. cut_here to cut_two_on mark the
  // cut at this parcel and the two after it.
  function automatic logic [6:0] parcel_step(logic [1:0] length, logic eob, logic cut_here,
                                            logic cut_one_on, logic cut_two_on);
    logic [3:1] span;
    logic       illegal;
    logic       reaches;
    illegal = length == 2'd3;
    span[1] = illegal || length == 2'd0 || cut_here;
    span[2] = !span[1] && (length == 2'd1 || cut_one_on);
    span[3] = !span[1] && !span[2];
    reaches = cut_here || ((length == 2'd1 || length == 2'd2) && cut_one_on)
           || (length == 2'd2 && cut_two_on);
    if (eob || illegal || reaches) begin
      return {3'b000, span, reaches};
    end
    return {span, 3'b000, 1'b0};
  endfunction

  // View of one entry on its own, with no cut from the entry behind it. The
  // error bit of a response is late, so it only picks between two views.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic view_t entry_view(logic [95:0] tags, stored_meta_t meta);
  /* verilator lint_on UNUSEDSIGNAL */
    view_t       result;
    logic [47:0] go;
    logic [47:0] done;
    logic [15:0] at_cut;
    logic [47:0] failed_go;
    logic [47:0] failed_done;
    logic [15:0] failed_at_cut;
    logic [17:0] cut_at;
    logic [6:0]  step;
    cut_at = '0;
    cut_at[{1'b0, meta.cut_end}] = meta.cut;
    for (int p = 0; p < 16; p++) begin
      step = parcel_step(tags[6 * p + 4 +: 2], tags[6 * p + 3], cut_at[p], cut_at[p + 1], cut_at[p + 2]);
      go[3 * p +: 3] = step[6:4];
      done[3 * p +: 3] = step[3:1];
      at_cut[p] = step[0];
      step = parcel_step(2'd0, tags[6 * p + 3], cut_at[p], cut_at[p + 1], cut_at[p + 2]);
      failed_go[3 * p +: 3] = step[6:4];
      failed_done[3 * p +: 3] = step[3:1];
      failed_at_cut[p] = step[0];
    end
    result.valid = 1'b0;
    result.alone_go = '0;
    result.alone_done = '0;
    result.alone_at_cut = '0;
    result.go = meta.error ? failed_go : go;
    result.done = meta.error ? failed_done : done;
    result.at_cut = meta.error ? failed_at_cut : at_cut;
    result.edge_length = meta.error ? 4'd0 : {tags[94 +: 2], tags[88 +: 2]};
    result.edge_eob = {tags[93], tags[87]};
    result.start = meta.start;
    result.cut = meta.cut;
    result.cut_end = meta.cut_end;
    result.error = meta.error;
    return result;
  endfunction

  // Parcels 14 and 15 of a head entry again, with the cut that the entry
  // behind it may put on parcel 16 or 17, and once more for no entry behind,
  // which counts as a cut at 16 because the real cut could shorten an op that
  // straddles. Whether the entry behind will be there depends on the late
  // write valid, so the choice is left to the registered valid bit.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [13:0] edge_parcels(view_t head, logic cut_16, logic cut_17);
  /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0] cut_at;
    logic [6:0] step_14;
    logic [6:0] step_15;
    cut_at = {cut_17 && !head.cut, cut_16 && !head.cut,
              head.cut && head.cut_end == 4'd15, head.cut && head.cut_end == 4'd14};
    step_14 = parcel_step(head.edge_length[1:0], head.edge_eob[0], cut_at[0], cut_at[1], cut_at[2]);
    step_15 = parcel_step(head.edge_length[3:2], head.edge_eob[1], cut_at[1], cut_at[2], cut_at[3]);
    return {step_15[6:4], step_14[6:4], step_15[3:1], step_14[3:1], step_15[0], step_14[0]};
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic view_t behind(view_t head, view_t next);
  /* verilator lint_on UNUSEDSIGNAL */
    view_t       result;
    logic [13:0] present;
    logic [13:0] alone;
    present = edge_parcels(head, next.cut && next.cut_end == 4'd0, next.cut && next.cut_end == 4'd1);
    alone = edge_parcels(head, 1'b1, 1'b0);
    result = head;
    result.go = {present[13:8], head.go[41:0]};
    result.done = {present[7:2], head.done[41:0]};
    result.at_cut = {present[1:0], head.at_cut[13:0]};
    result.alone_go = alone[13:8];
    result.alone_done = alone[7:2];
    result.alone_at_cut = alone[1:0];
    return result;
  endfunction

  // An absent entry behind the head reads as a cut at its first parcel and
  // one-parcel ops, so that every walk into it waits for it.
  function automatic view_t absent(view_t entry);
    view_t result;
    result = entry;
    result.go = {{15{3'b001}}, 3'b000};
    result.done = {{15{3'b000}}, 3'b001};
    result.at_cut = 16'd1;
    return result;
  endfunction

  function automatic logic [DEPTH-1:0] rotate(logic [DEPTH-1:0] onehot);
    return {onehot[DEPTH-2:0], onehot[DEPTH-1]};
  endfunction

  // pointers, one-hot
  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] head_q;
  logic [DEPTH-1:0] tail_q;
  logic [DEPTH-1:0] next_q;
  logic [DEPTH-1:0] third_q;
  logic [DEPTH-1:0] fourth_q;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] written;

  assign next_q = rotate(head_q);
  assign third_q = rotate(next_q);
  assign fourth_q = rotate(third_q);
  assign written = write_valid ? tail_q : '0;

  always_comb begin
    valid_next = valid_q | written;
    if (head_pop) begin
      valid_next = valid_next & ~head_q;
    end
    if (next_pop) begin
      valid_next = valid_next & ~next_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      valid_q <= '0;
      head_q <= DEPTH'(1);
      tail_q <= DEPTH'(1);
    end else begin
      valid_q <= valid_next;
      if (next_pop) begin
        head_q <= third_q;
      end else if (head_pop) begin
        head_q <= next_q;
      end
      if (write_valid) begin
        tail_q <= rotate(tail_q);
      end
    end
  end

  assign will_have_space = reset || flush || !(&valid_next);

  // entries
  parcel_tag_t [15:0] write_tags;

  ifu_predecode u_predecode (
    .data (write_data),
    .tags (write_tags)
  );

  logic [255:0]       entry_data [DEPTH];
  parcel_tag_t [15:0] entry_tags [DEPTH];
  stored_meta_t       entry_meta [DEPTH];

  // The free tail entry takes the write data at every edge. Its contents only
  // count once the valid bit is set, so the gate needs no write valid.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               entry_clk;
    logic [255:0]       data_q;
    parcel_tag_t [15:0] tags_q;
    stored_meta_t       meta_q;

    ifu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((tail_q[i] && !valid_q[i]) || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= write_data;
      tags_q <= write_tags;
      meta_q <= store(write_meta);
    end

    assign entry_data[i] = data_q;
    assign entry_tags[i] = tags_q;
    assign entry_meta[i] = meta_q;
  end

  // head, next and the two entries behind, AND-OR select
  stored_meta_t       head_stored;
  stored_meta_t       next_stored;
  parcel_tag_t [15:0] third_tags;
  stored_meta_t       third_stored;
  parcel_tag_t [15:0] fourth_tags;
  stored_meta_t       fourth_stored;

  always_comb begin
    head_data = '0;
    head_stored = '0;
    next_data = '0;
    next_stored = '0;
    third_tags = '0;
    third_stored = '0;
    fourth_tags = '0;
    fourth_stored = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({256{head_q[i]}} & entry_data[i]);
      head_stored = head_stored | ({$bits(stored_meta_t){head_q[i]}} & entry_meta[i]);
      next_data = next_data | ({256{next_q[i]}} & entry_data[i]);
      next_stored = next_stored | ({$bits(stored_meta_t){next_q[i]}} & entry_meta[i]);
      third_tags = third_tags | ({96{third_q[i]}} & entry_tags[i]);
      third_stored = third_stored | ({$bits(stored_meta_t){third_q[i]}} & entry_meta[i]);
      fourth_tags = fourth_tags | ({96{fourth_q[i]}} & entry_tags[i]);
      fourth_stored = fourth_stored | ({$bits(stored_meta_t){fourth_q[i]}} & entry_meta[i]);
    end
  end

  // Views. An entry that is free now but written at this edge takes the
  // write data.
  view_t head_view_q;
  view_t next_view_q;
  view_t write_view;
  view_t head_stay;
  view_t next_stay;
  view_t third_stay;
  view_t fourth_stay;

  assign write_view = entry_view(write_tags, store(write_meta));

  always_comb begin
    head_stay = head_view_q.valid ? head_view_q : write_view;
    next_stay = next_view_q.valid ? next_view_q : write_view;
    third_stay = |(third_q & valid_q) ? entry_view(third_tags, third_stored) : write_view;
    fourth_stay = |(fourth_q & valid_q) ? entry_view(fourth_tags, fourth_stored) : write_view;
    head_stay.valid = |(head_q & (valid_q | written));
    next_stay.valid = |(next_q & (valid_q | written));
    third_stay.valid = |(third_q & (valid_q | written));
    fourth_stay.valid = |(fourth_q & (valid_q | written));
  end

  always_ff @(posedge clk) begin
    if (next_pop) begin
      head_view_q <= behind(third_stay, fourth_stay);
      next_view_q <= fourth_stay.valid ? fourth_stay : absent(fourth_stay);
    end else if (head_pop) begin
      head_view_q <= behind(next_stay, third_stay);
      next_view_q <= third_stay.valid ? third_stay : absent(third_stay);
    end else begin
      head_view_q <= behind(head_stay, next_stay);
      next_view_q <= next_stay.valid ? next_stay : absent(next_stay);
    end
    if (reset || flush) begin
      head_view_q.valid <= 1'b0;
      next_view_q <= absent(next_view_q);
      next_view_q.valid <= 1'b0;
    end
  end

  // head side
  always_comb begin
    head_valid = head_view_q.valid;
    head_meta = load(head_stored);
    head_meta.start = head_view_q.start;
    head_meta.cut = head_view_q.cut;
    head_meta.cut_end = head_view_q.cut_end;
    head_meta.error = head_view_q.error;
    head_go = head_view_q.go;
    head_done = head_view_q.done;
    if (!next_view_q.valid) begin
      head_go[15:14] = head_view_q.alone_go;
      head_done[15:14] = head_view_q.alone_done;
    end
    head_at_cut = head_view_q.at_cut;
    if (!next_view_q.valid) begin
      head_at_cut[15:14] = head_view_q.alone_at_cut;
    end
    next_valid = next_view_q.valid;
    next_meta = load(next_stored);
    next_meta.start = next_view_q.start;
    next_meta.cut = next_view_q.cut;
    next_meta.cut_end = next_view_q.cut_end;
    next_meta.error = next_view_q.error;
    next_go = next_view_q.go;
    next_done = next_view_q.done;
    next_at_cut = next_view_q.at_cut;
  end

endmodule
