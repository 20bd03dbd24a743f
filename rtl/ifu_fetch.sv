// F stage. The PC register holds the fetch being offered, as a cache request
// or a loop-buffer read, and the next-PC mux picks its successor from a
// pending redirect, a loop-back, the predicted target or the next block.
// Every accepted fetch enters an ordered in-flight list, and the head of that
// list decides whether the queue is written next from the cache response or
// from the loop buffer, so blocks reach the queue in fetch order. Flush drops
// the list's contents, whose cache responses are still accepted.
module ifu_fetch
  import ifu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // execute
  input  logic         ex_redirect_valid,
  input  logic [30:0]  ex_redirect_pc,
  input  logic [12:0]  ex_redirect_history,
  input  logic [3:0]   ex_redirect_ras_ptr,
  input  logic [15:0]  ex_redirect_loop_count,
  input  logic         ex_update_valid,
  input  logic [26:0]  ex_update_block,
  input  logic         ex_update_counter_en,
  input  logic [12:0]  ex_update_index,
  input  logic [1:0]   ex_update_counter,
  input  logic         ex_update_taken,
  input  logic         ex_update_btb_en,
  input  logic         ex_update_btb_way,
  input  logic         ex_update_btb_valid,
  input  logic [30:0]  ex_update_target,
  input  logic [3:0]   ex_update_end,
  input  logic [1:0]   ex_update_kind,
  input  logic         ex_loop_valid,
  input  logic [30:0]  ex_loop_start,
  input  logic [30:0]  ex_loop_end,
  input  logic [15:0]  ex_loop_count,

  // instruction cache
  output logic         ic_req_valid,
  input  logic         ic_req_ready,
  output logic [26:0]  ic_req_addr,
  input  logic         ic_rsp_valid,
  output logic         ic_rsp_ready,
  input  logic [255:0] ic_rsp_data,
  input  logic         ic_rsp_error,

  // prefetch queue and stages
  output logic         flush,
  output logic         queue_write_valid,
  output logic [255:0] queue_write_data,
  output entry_meta_t  queue_write_meta,
  input  logic         queue_will_have_space,

  // predictor lookup, clamped prediction
  output logic         lookup_en,
  output logic [26:0]  lookup_block,
  output logic [3:0]   lookup_start,
  output logic         fetch_accept,
  output logic         fetch_used,
  input  logic         pred_hit,
  input  logic         pred_taken,
  input  logic         pred_way,
  input  logic [1:0]   pred_kind,
  input  logic [3:0]   pred_end,
  input  logic [30:0]  pred_target,
  input  logic [12:0]  pred_index,
  input  logic [1:0]   pred_counter,
  input  logic [12:0]  pred_history,
  input  logic [3:0]   pred_ras_ptr,

  // predictor restore and update
  output logic         restore_valid,
  output logic [12:0]  restore_history,
  output logic [3:0]   restore_ras_ptr,
  output logic         update_valid,
  output logic         update_counter_en,
  output logic [12:0]  update_index,
  output logic [1:0]   update_counter,
  output logic         update_taken,
  output logic         update_btb_en,
  output logic         update_btb_way,
  output logic         update_btb_valid,
  output logic [26:0]  update_block,
  output logic [30:0]  update_target,
  output logic [3:0]   update_end,
  output logic [1:0]   update_kind,

  // loop buffer
  input  logic         lb_enable,
  output logic         lb_clear,
  output logic         lb_request_valid,
  output logic [5:0]   lb_request_line,
  output logic         lb_fill_valid,
  output logic         lb_fill_error,
  output logic [26:0]  lb_fill_block,
  output logic         lb_read_valid,
  output logic [5:0]   lb_read_line,
  output logic [26:0]  lb_check_block,
  input  logic [63:0]  lb_requested,
  input  logic [255:0] lb_read_data,
  input  logic         lb_read_error,

  // either BIST engine, and the predictor's reset
  input  logic         bist_start,
  input  logic         bist_busy,
  input  logic         pred_reset
);

  // one accepted fetch
  typedef struct packed {
    logic [26:0] block;
    logic [3:0]  start;
    logic        cut;
    logic [3:0]  cut_end;
    logic [30:0] cut_target;
    logic        taken;
    logic        loop_back;
    logic        btb_hit;
    logic        btb_way;
    logic [1:0]  kind;
    logic [12:0] index;
    logic [1:0]  counter;
    logic [12:0] history;
    logic [3:0]  ras_ptr;
    logic [15:0] loop_count;
  } fetch_record_t;

  localparam int SLOT_BITS = 3;
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(INFLIGHT_MAX - 1);

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return (slot == LAST_SLOT) ? '0 : slot + 1'b1;
  endfunction

  // redirect and loop port registers
  // The data registers load only with a redirect, so a redirect that waits
  // behind an offered request keeps its address. A later redirect replaces
  // the address and restore state of one still pending, loop count included,
  // but not its loop setup: setup_valid_q stays set until the redirect is
  // taken or a BIST drops it, and the loop start and end load only with a
  // setup. The count register takes ex_loop_count with a setup and
  // ex_redirect_loop_count without one.
  logic        redirect_valid_q;
  logic [30:0] redirect_pc_q;
  logic [12:0] redirect_history_q;
  logic [3:0]  redirect_ras_ptr_q;
  logic [15:0] redirect_loop_count_q;
  logic        setup_valid_q;
  logic [30:0] setup_start_q;
  logic [30:0] setup_end_q;
  logic        take_redirect;
  logic        bist_active_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      redirect_valid_q <= 1'b0;
      setup_valid_q <= 1'b0;
    end else begin
      redirect_valid_q <= ex_redirect_valid;
      setup_valid_q <= (ex_redirect_valid & ex_loop_valid) | (setup_valid_q & ~take_redirect & ~bist_active_q);
    end
  end

  always_ff @(posedge clk) begin
    if (ex_redirect_valid) begin
      redirect_pc_q <= ex_redirect_pc;
      redirect_history_q <= ex_redirect_history;
      redirect_ras_ptr_q <= ex_redirect_ras_ptr;
      redirect_loop_count_q <= ex_loop_valid ? ex_loop_count : ex_redirect_loop_count;
    end
    if (ex_redirect_valid & ex_loop_valid) begin
      setup_start_q <= ex_loop_start;
      setup_end_q <= ex_loop_end;
    end
  end

  // update port registers
  logic update_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid_q <= 1'b0;
    end else begin
      update_valid_q <= ex_update_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_block <= ex_update_block;
    update_counter_en <= ex_update_counter_en;
    update_index <= ex_update_index;
    update_counter <= ex_update_counter;
    update_taken <= ex_update_taken;
    update_btb_en <= ex_update_btb_en;
    update_btb_way <= ex_update_btb_way;
    update_btb_valid <= ex_update_btb_valid;
    update_target <= ex_update_target;
    update_end <= ex_update_end;
    update_kind <= ex_update_kind;
  end

  // BIST stop and flush
  // flush_q equals redirect_valid_q | bist_active_q, kept as a flop of its
  // own because it feeds the stage clock-gate enables.
  logic bist_next;
  logic flush_q;

  assign bist_next = bist_start | bist_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_active_q <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      bist_active_q <= bist_next;
      flush_q <= ex_redirect_valid | bist_next;
    end
  end

  assign flush = flush_q;
  assign update_valid = update_valid_q & ~bist_active_q;

  // PC register and request state
  logic        pc_valid_q;
  logic [26:0] pc_block_q;
  logic [3:0]  pc_start_q;
  logic        pc_buffer_q;
  logic        pc_drop_q;
  logic        req_valid_q;
  logic        buffer_go_q;
  logic        pending_q;

  // loop registers
  logic        loop_active_q;
  logic        loop_span_ok_q;
  logic [30:0] loop_start_q;
  logic [30:0] loop_end_q;
  logic [15:0] loop_count_q;

  // in-flight list
  fetch_record_t [INFLIGHT_MAX-1:0] list_record;
  logic [INFLIGHT_MAX-1:0]          list_valid;
  logic [INFLIGHT_MAX-1:0]          list_buffer;
  logic [INFLIGHT_MAX-1:0]          list_fill;
  logic [INFLIGHT_MAX-1:0]          list_drop;
  logic [SLOT_BITS-1:0]             head_q;
  logic [SLOT_BITS-1:0]             tail_q;
  logic [SLOT_BITS-1:0]             count_q;
  logic                             rsp_ready_q;
  logic                             lb_data_valid_q;

  // early selects, from registered state
  logic        sel_redirect;
  logic        at_loop_end;
  logic        loop_back;
  logic        sel_loop;
  logic        early_sequential;

  assign sel_redirect = (redirect_valid_q | pending_q) & ~bist_active_q;
  assign at_loop_end = loop_active_q & (pc_block_q == loop_end_q[30:4]);
  assign loop_back = at_loop_end & (loop_count_q != '0) & (loop_end_q[3:0] >= pc_start_q);
  assign sel_loop = ~sel_redirect & loop_back;
  assign early_sequential = ~sel_redirect & ~loop_back;

  // candidate class
  // A loop block requested from the cache since the setup is read from the
  // buffer, whichever candidate names it. The block in the PC counts as
  // requested once its request is accepted, so a one-block loop uses the
  // buffer from its second pass. Only the target's class waits for the
  // prediction, and it goes to registers alone.
  logic        lb_usable;
  logic        pc_in_loop;
  logic        pc_fill;
  logic [26:0] sequential_block;
  logic        sequential_in_loop;
  logic        sequential_buffer;
  logic        loop_start_buffer;
  logic        redirect_in_loop;
  logic        redirect_buffer;
  logic        target_in_loop;
  logic        target_buffer;
  logic        pc_requesting;

  assign lb_usable = lb_enable & loop_active_q & loop_span_ok_q;
  assign pc_in_loop = (pc_block_q >= loop_start_q[30:4]) & (pc_block_q <= loop_end_q[30:4]);
  assign pc_fill = lb_usable & pc_in_loop;
  assign sequential_block = pc_block_q + 27'd1;
  assign sequential_in_loop = (sequential_block >= loop_start_q[30:4]) & (sequential_block <= loop_end_q[30:4]);
  assign sequential_buffer = lb_usable & sequential_in_loop & lb_requested[sequential_block[5:0]];
  assign loop_start_buffer = lb_usable
                           & (lb_requested[loop_start_q[9:4]] | (pc_requesting & (pc_block_q == loop_start_q[30:4])));
  assign redirect_in_loop = loop_active_q
                          & (redirect_pc_q[30:4] >= loop_start_q[30:4])
                          & (redirect_pc_q[30:4] <= loop_end_q[30:4]);
  assign redirect_buffer = lb_usable & ~setup_valid_q & redirect_in_loop
                         & (lb_requested[redirect_pc_q[9:4]] | (pc_requesting & (pc_block_q == redirect_pc_q[30:4])));
  assign target_in_loop = (pred_target[30:4] >= loop_start_q[30:4]) & (pred_target[30:4] <= loop_end_q[30:4]);
  assign target_buffer = lb_usable & target_in_loop
                       & (lb_requested[pred_target[9:4]] | (pc_requesting & (pc_block_q == pred_target[30:4])));

  // next-PC mux
  // Redirect, loop-back and next block are picked here from registered state.
  // The predictor has already dropped an entry that ends before the start
  // parcel, so the prediction and ic_req_ready only drive the selects in
  // u_next_pc.
  logic [26:0] early_block;
  logic [3:0]  early_start;
  logic        advance_early;
  logic        advance;
  logic        go;
  logic        sel_target;
  logic        sel_sequential;
  logic        pred_applies;
  logic        next_buffer;

  assign early_block = ({27{sel_redirect}} & redirect_pc_q[30:4])
                     | ({27{sel_loop}} & loop_start_q[30:4])
                     | ({27{early_sequential}} & sequential_block);
  assign early_start = ({4{sel_redirect}} & redirect_pc_q[3:0])
                     | ({4{sel_loop}} & loop_start_q[3:0]);
  assign advance_early = (sel_redirect & ~req_valid_q) | buffer_go_q;

  ifu_next_pc u_next_pc (
    .ic_req_ready  (ic_req_ready),
    .pred_hit      (pred_hit),
    .pred_taken    (pred_taken),
    .pred_target   (pred_target),
    .req_valid     (req_valid_q),
    .advance_early (advance_early),
    .buffer_go     (buffer_go_q),
    .predict       (early_sequential),
    .early_block   (early_block),
    .early_start   (early_start),
    .pc_block      (pc_block_q),
    .pc_start      (pc_start_q),
    .advance       (advance),
    .go            (go),
    .sel_target    (sel_target),
    .fetch_used    (pred_applies),
    .lookup_block  (lookup_block),
    .lookup_start  (lookup_start)
  );

  assign sel_sequential = early_sequential & ~sel_target;
  assign pc_requesting = go & ~pc_buffer_q & pc_fill;
  assign next_buffer = (sel_redirect & redirect_buffer)
                     | (sel_loop & loop_start_buffer)
                     | (sel_target & target_buffer)
                     | (sel_sequential & sequential_buffer);

  // predictor handshake
  // A PC that holds without a request (at the request cap) looks up again
  // only when its last lookup may be out of date: after a fetch or a redirect,
  // which move the history, an update, which writes the tables, a BIST, or
  // the predictor's reset, which clears its lookup registers.
  // Its block, the history and the macros' read data are otherwise those of
  // the last lookup, so the outputs are the same and the predictor's clock
  // stays gated while the front end is stalled. Every term of lookup_en is a
  // register, as the partition's budget for it assumes.
  logic lookup_stale_q;

  assign lookup_en = sel_redirect
                   | (pc_valid_q & ~bist_active_q & (req_valid_q | buffer_go_q | lookup_stale_q));

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_stale_q <= 1'b1;
    end else begin
      lookup_stale_q <= (lookup_stale_q & ~lookup_en) | go | sel_redirect | update_valid | bist_active_q
                      | pred_reset;
    end
  end
  assign fetch_accept = go;
  assign fetch_used = pred_applies;
  assign restore_valid = sel_redirect;
  assign restore_history = redirect_history_q;
  assign restore_ras_ptr = redirect_ras_ptr_q;

  // list head and retire
  fetch_record_t        head;
  logic                 head_valid;
  logic                 head_buffer;
  logic                 head_drop;
  logic                 rsp_accept;
  logic                 cache_retire;
  logic                 discard;
  logic                 retire;
  logic [SLOT_BITS-1:0] read_slot;
  logic                 buffer_read;

  assign head = list_record[head_q];
  assign head_valid = list_valid[head_q];
  assign head_buffer = list_buffer[head_q];
  assign head_drop = list_drop[head_q];
  assign rsp_accept = ic_rsp_valid & rsp_ready_q;
  assign cache_retire = rsp_accept & head_valid & ~head_buffer;
  assign discard = head_valid & head_buffer & ~lb_data_valid_q & (head_drop | flush_q);
  assign retire = cache_retire | lb_data_valid_q | discard;

  // A buffer line read at this edge reaches the queue at the next one, so
  // the read looks one entry past a head whose line arrives now.
  assign read_slot = lb_data_valid_q ? next_slot(head_q) : head_q;
  assign buffer_read = list_valid[read_slot] & list_buffer[read_slot] & ~list_drop[read_slot]
                     & ~flush_q & queue_will_have_space;

  // new list entry
  fetch_record_t new_record;

  always_comb begin
    new_record.block = pc_block_q;
    new_record.start = pc_start_q;
    new_record.cut = sel_loop | sel_target;
    new_record.cut_end = sel_loop ? loop_end_q[3:0] : pred_end;
    new_record.cut_target = sel_loop ? loop_start_q : pred_target;
    new_record.taken = sel_target;
    new_record.loop_back = sel_loop;
    new_record.btb_hit = pred_applies;
    new_record.btb_way = pred_way;
    new_record.kind = pred_kind;
    new_record.index = pred_index;
    new_record.counter = pred_counter;
    new_record.history = pred_history;
    new_record.ras_ptr = pred_ras_ptr;
    new_record.loop_count = loop_count_q;
  end

  // list state after this edge, for the response handshake
  logic [SLOT_BITS-1:0] head_next;
  logic [SLOT_BITS-1:0] count_next;
  logic                 appended_at_head;
  logic                 next_head_valid;
  logic                 next_head_buffer;
  logic                 next_head_drop;
  logic                 room_next;

  assign head_next = retire ? next_slot(head_q) : head_q;
  assign count_next = count_q + SLOT_BITS'(go) - SLOT_BITS'(retire);
  assign appended_at_head = go & (tail_q == head_next);
  assign next_head_valid = list_valid[head_next] | appended_at_head;
  assign next_head_buffer = appended_at_head ? pc_buffer_q : list_buffer[head_next];
  assign next_head_drop = flush_q | (appended_at_head ? pc_drop_q : list_drop[head_next]);
  assign room_next = (count_next < SLOT_BITS'(INFLIGHT_MAX));

  // PC and request registers
  // No new fetch is offered from the edge at which a BIST starts, and one
  // already offered waits for its ready. pc_drop_q records that a flush
  // dropped the offered fetch. A redirect flush leaves its redirect pending
  // until the fetch advances, so a dropped fetch that advances without a
  // redirect is one that a BIST stopped, and it has no successor: the front
  // end is idle until the next redirect, also when the fetch waited through
  // the whole run.
  logic pc_valid_next;
  logic pc_buffer_next;
  logic waiting;

  assign waiting = req_valid_q & ~ic_req_ready;

  always_comb begin
    if (advance) begin
      pc_valid_next = sel_redirect | (pc_valid_q & ~bist_active_q & ~pc_drop_q);
      pc_buffer_next = next_buffer;
    end else begin
      pc_valid_next = pc_valid_q & ~(bist_active_q & ~req_valid_q);
      pc_buffer_next = pc_buffer_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pc_valid_q <= 1'b0;
      pc_block_q <= '0;
      pc_start_q <= '0;
      pc_buffer_q <= 1'b0;
      pc_drop_q <= 1'b0;
      req_valid_q <= 1'b0;
      buffer_go_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      pc_valid_q <= pc_valid_next;
      pc_block_q <= lookup_block;
      pc_start_q <= lookup_start;
      pc_buffer_q <= pc_buffer_next;
      pc_drop_q <= ~advance & (pc_drop_q | flush_q);
      req_valid_q <= pc_valid_next & ~pc_buffer_next & room_next & (waiting | ~bist_next);
      buffer_go_q <= pc_valid_next & pc_buffer_next & room_next & ~bist_next;
      pending_q <= sel_redirect & ~advance;
    end
  end

  assign ic_req_valid = req_valid_q;
  assign ic_req_addr = pc_block_q;

  // loop registers
  logic setup_span_ok;

  assign take_redirect = sel_redirect & advance;
  assign setup_span_ok = (setup_end_q[30:4] >= setup_start_q[30:4])
                       & ((setup_end_q[30:4] - setup_start_q[30:4]) < 27'd64);

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_active_q <= 1'b0;
      loop_span_ok_q <= 1'b0;
      loop_start_q <= '0;
      loop_end_q <= '0;
      loop_count_q <= '0;
    end else if (take_redirect) begin
      if (setup_valid_q) begin
        loop_active_q <= 1'b1;
        loop_span_ok_q <= setup_span_ok;
        loop_start_q <= setup_start_q;
        loop_end_q <= setup_end_q;
      end
      loop_count_q <= redirect_loop_count_q;
    end else if (go & sel_loop) begin
      loop_count_q <= loop_count_q - 16'd1;
    end
  end

  // loop-buffer flags and fill
  assign lb_clear = bist_active_q | (take_redirect & (setup_valid_q | ~redirect_in_loop));
  assign lb_request_valid = pc_requesting;
  assign lb_request_line = pc_block_q[5:0];
  assign lb_fill_valid = cache_retire & list_fill[head_q];
  assign lb_fill_error = ic_rsp_error;
  assign lb_fill_block = head.block;
  assign lb_read_valid = buffer_read;
  assign lb_read_line = list_record[read_slot].block[5:0];
  assign lb_check_block = head.block;

  // in-flight list
  // The free tail slot takes the new record at every edge and only counts
  // once its valid bit is set, so its clock gate needs neither go nor the
  // late ic_req_ready.
  for (genvar i = 0; i < INFLIGHT_MAX; i++) begin : g_slot
    logic slot_clk;

    ifu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((tail_q == SLOT_BITS'(i)) && !list_valid[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    fetch_record_t record_q;

    always_ff @(posedge slot_clk) begin
      record_q <= new_record;
    end

    assign list_record[i] = record_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      list_valid <= '0;
      list_buffer <= '0;
      list_fill <= '0;
      list_drop <= '0;
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      rsp_ready_q <= 1'b0;
      lb_data_valid_q <= 1'b0;
    end else begin
      for (int i = 0; i < INFLIGHT_MAX; i++) begin
        if (retire && (head_q == SLOT_BITS'(i))) begin
          list_valid[i] <= 1'b0;
        end
        if (go && (tail_q == SLOT_BITS'(i))) begin
          list_valid[i] <= 1'b1;
          list_buffer[i] <= pc_buffer_q;
          list_fill[i] <= pc_fill;
          list_drop[i] <= flush_q | pc_drop_q;
        end else if (flush_q) begin
          list_drop[i] <= 1'b1;
        end
      end
      if (retire) begin
        head_q <= next_slot(head_q);
      end
      if (go) begin
        tail_q <= next_slot(tail_q);
      end
      count_q <= count_next;
      rsp_ready_q <= next_head_valid & ~next_head_buffer & (next_head_drop | queue_will_have_space);
      lb_data_valid_q <= buffer_read;
    end
  end

  assign ic_rsp_ready = rsp_ready_q;

  // queue write port
  logic cache_write;
  logic buffer_write;

  assign cache_write = cache_retire & ~head_drop & ~flush_q;
  assign buffer_write = lb_data_valid_q & ~flush_q;
  assign queue_write_valid = cache_write | buffer_write;
  assign queue_write_data = lb_data_valid_q ? lb_read_data : ic_rsp_data;

  always_comb begin
    queue_write_meta.block = head.block;
    queue_write_meta.start = head.start;
    queue_write_meta.cut = head.cut;
    queue_write_meta.cut_end = head.cut_end;
    queue_write_meta.cut_target = head.cut_target;
    queue_write_meta.error = lb_data_valid_q ? lb_read_error : ic_rsp_error;
    queue_write_meta.pred.cut_block = head.cut ? head.block : '0;
    queue_write_meta.pred.ras_ptr = head.ras_ptr;
    queue_write_meta.pred.history = head.history;
    queue_write_meta.pred.counter = head.counter;
    queue_write_meta.pred.index = head.index;
    queue_write_meta.pred.kind = head.kind;
    queue_write_meta.pred.btb_way = head.btb_way;
    queue_write_meta.pred.btb_hit = head.btb_hit;
    queue_write_meta.pred.loop_back = head.loop_back;
    queue_write_meta.pred.taken = head.taken;
    queue_write_meta.loop_count = head.loop_count;
  end

endmodule
