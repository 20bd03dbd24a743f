// Reference model of the IFU: program image, bundle decode and the fetched path
package ifu_model;

  typedef bit [30:0] pc_t;
  typedef bit [26:0] block_t;

  // one-parcel op, end bit set, slot 0: what the image holds where nothing was written
  localparam bit [15:0] FILLER_PARCEL = 16'hffc4;

  localparam int FAULT_FETCH = 0;
  localparam int FAULT_ILLEGAL = 1;
  localparam int FAULT_OVERSIZE = 2;
  localparam int FAULT_SLOT = 3;
  localparam int FAULT_CUT = 4;

  localparam int PARCEL_GOOD = 0;
  localparam int PARCEL_ERROR = 1;
  localparam int PARCEL_PAST = 2;
  localparam int PARCEL_MISSING = 3;

  typedef enum int {
    CONTROL_NONE,
    CONTROL_COND,
    CONTROL_JUMP,
    CONTROL_CALL,
    CONTROL_RETURN,
    CONTROL_LOOP
  } control_t;

  // conditional outcome patterns, by visit number
  localparam int PATTERN_NEVER = 0;
  localparam int PATTERN_ALWAYS = 1;
  localparam int PATTERN_FIRST = 2;
  localparam int PATTERN_ALTERNATE = 3;
  localparam int PATTERN_THIRD = 4;
  localparam int PATTERN_NOT_FIRST = 5;

  typedef struct packed {
    control_t kind;
    pc_t target;
    int pattern;
    pc_t loop_start;
    pc_t loop_end;
    int loop_count;
  } control_info_t;

  typedef struct packed {
    bit [7:0] valid;
    bit [383:0] op;
    pc_t pc;
    pc_t next_pc;
    bit [64:0] pred;
    bit [15:0] loop_count;
    bit [4:0] fault;
  } bundle_t;

  function automatic bit same_bundle(bundle_t a, bundle_t b);
    return a.valid == b.valid && a.op == b.op && a.pc == b.pc && a.next_pc == b.next_pc && a.pred == b.pred &&
           a.loop_count == b.loop_count && a.fault == b.fault;
  endfunction

  typedef struct packed {
    bit valid;
    block_t block;
    bit counter_en;
    bit [12:0] index;
    bit [1:0] counter;
    bit taken;
    bit btb_en;
    bit btb_way;
    bit btb_valid;
    pc_t target;
    bit [3:0] end_parcel;
    bit [1:0] kind;
    bit pick_way;
  } update_t;

  typedef struct packed {
    bit valid;
    pc_t pc;
    bit [12:0] history;
    bit [3:0] ras_ptr;
    bit [15:0] loop_count;
    bit loop_valid;
    pc_t loop_start;
    pc_t loop_end;
    bit [15:0] loop_set_count;
  } redirect_t;

  typedef struct packed {
    longint edge_number;
    bit [63:0] value;
  } version_t;

  // one fetch: a queue entry as the model expects it
  typedef struct packed {
    block_t block;
    bit [3:0] start;
    bit cut;
    bit [3:0] cut_end;
    pc_t target;
    bit from_buffer;
    bit from_cache;
    longint serial;
    bit error;
    bit lenient;
    bit taken;
    bit loop_back;
    bit hit_known;
    bit btb_hit;
    bit btb_way;
    bit [1:0] kind;
    bit pred_known;
    bit [12:0] index;
    bit [3:0] counter_set;
    bit [12:0] history;
    bit [3:0] ras_ptr;
    bit [15:0] loop_count;
    longint accepted;
    bit pushed;
    bit [3:0] push_slot;
    int buffer_read;
    bit issued;
  } record_t;

  typedef struct packed {
    bit complete;
    int length;
    int last;
    bit at_cut;
    bit error_stop;
    int error_at;
    bit [7:0] valid;
    bit [383:0] op;
    bit [4:0] fault;
    bit [4:0] fault_free;
    int ops;
  } decoded_t;

  function automatic bit [15:0] op_parcel(int length_code, bit last, int slot, int opcode);
    bit [15:0] value;
    value[1:0] = length_code[1:0];
    value[2] = last;
    value[5:3] = slot[2:0];
    value[15:6] = opcode[9:0];
    return value;
  endfunction

  function automatic bit pattern_taken(int pattern, int visit);
    case (pattern)
      PATTERN_NEVER: return 0;
      PATTERN_ALWAYS: return 1;
      PATTERN_FIRST: return visit == 0;
      PATTERN_ALTERNATE: return visit % 2 == 0;
      PATTERN_THIRD: return visit % 3 == 2;
      PATTERN_NOT_FIRST: return visit != 0;
      default: return 0;
    endcase
  endfunction

  function automatic bit [1:0] saturate(bit [1:0] counter, bit up);
    if (up)
      return (counter == 2'd3) ? 2'd3 : counter + 2'd1;
    return (counter == 2'd0) ? 2'd0 : counter - 2'd1;
  endfunction

  // BTB entry packing in the model's tables
  function automatic bit [63:0] pack_entry(bit valid, bit [19:0] tag, pc_t target, bit [3:0] end_parcel,
                                            bit [1:0] kind);
    bit [63:0] value;
    value = '0;
    value[63] = valid;
    value[62:43] = tag;
    value[42:12] = target;
    value[11:8] = end_parcel;
    value[7:6] = kind;
    return value;
  endfunction

  // Decode one bundle from a window of up to 16 parcels. cut is the window
  // index of a forced end, or -1.
  function automatic decoded_t decode_window(bit [15:0] value[16], int kind[16], int cut);
    decoded_t d;
    int position;
    bit [7:0] used;
    bit done;
    d = '{complete: 1'b1, length: 0, last: -1, at_cut: 1'b0, error_stop: 1'b0, error_at: -1,
          valid: '0, op: '0, fault: '0, fault_free: '0, ops: 0};
    position = 0;
    used = '0;
    done = 0;
    while (!done) begin
      bit [15:0] first;
      int op_length;
      bit [47:0] op;
      bit crossed;
      int slot;

      first = value[position[3:0]];
      slot = first[5:3];
      op_length = (first[1:0] == 2'd3) ? 1 : first[1:0] + 1;
      if (position >= 16) begin
        d.fault[FAULT_OVERSIZE] = 1'b1;
        done = 1;
      end else if (kind[position] == PARCEL_MISSING) begin
        d.complete = 1'b0;
        done = 1;
      end else if (kind[position] == PARCEL_ERROR) begin
        d.error_stop = 1'b1;
        d.error_at = position;
        done = 1;
      end else if (position + op_length > 16) begin
        d.fault[FAULT_OVERSIZE] = 1'b1;
        done = 1;
      end else begin
        // gather the op's parcels; past the cut they read as zero
        op = '0;
        crossed = 1'b0;
        for (int k = 0; k < op_length; k++) begin
          if (kind[position+k] == PARCEL_MISSING && d.complete && !d.error_stop)
            d.complete = 1'b0;
          else if (kind[position+k] == PARCEL_ERROR && d.complete && !d.error_stop) begin
            d.error_stop = 1'b1;
            d.error_at = position + k;
          end else if (kind[position+k] == PARCEL_PAST)
            crossed = 1'b1;
          else
            op[16*k +: 16] = value[position+k];
        end
        if (!d.complete || d.error_stop) begin
          done = 1;
        end else begin
          if (!used[slot]) begin
            d.valid[slot] = 1'b1;
            d.op[48*slot +: 48] = op;
            used[slot] = 1'b1;
          end else begin
            d.fault[FAULT_SLOT] = 1'b1;
          end
          d.ops++;
          position += op_length;
          d.last = position - 1;
          if (first[1:0] == 2'd3) begin
            // illegal length: the op went out as one parcel, and the bundle ends
            d.fault[FAULT_ILLEGAL] = 1'b1;
            if (d.last == cut) begin
              d.at_cut = 1'b1;
              d.fault_free[FAULT_CUT] = 1'b1;
            end
            done = 1;
          end else if (crossed) begin
            d.last = cut;
            d.at_cut = 1'b1;
            d.fault[FAULT_CUT] = 1'b1;
            done = 1;
          end else if (d.last == cut) begin
            d.at_cut = 1'b1;
            if (!first[2]) begin
              d.fault[FAULT_CUT] = 1'b1;
              // eighth op without an end bit at the cut: both readings are allowed
              if (d.ops == 8)
                d.fault_free[FAULT_OVERSIZE] = 1'b1;
            end
            done = 1;
          end else if (first[2]) begin
            done = 1;
          end else if (d.ops == 8) begin
            d.fault[FAULT_OVERSIZE] = 1'b1;
            done = 1;
          end
        end
      end
    end
    d.length = position;
    if (d.error_stop) begin
      d.fault = '0;
      d.fault[FAULT_FETCH] = 1'b1;
      d.valid = '0;
      d.op = '0;
    end
    return d;
  endfunction

  // Program image and the side table that execute follows
  class ifu_program;
    bit [255:0] blocks[block_t];
    control_info_t control[pc_t];
    bit branch_block[block_t];
    pc_t cursor;

    function bit [15:0] parcel(pc_t pc);
      bit [255:0] data;
      data = block_data(pc[30:4]);
      return data[16*pc[3:0] +: 16];
    endfunction

    function bit [255:0] block_data(block_t block);
      if (blocks.exists(block))
        return blocks[block];
      return {16{FILLER_PARCEL}};
    endfunction

    function void put(pc_t pc, bit [15:0] value);
      bit [255:0] data;
      data = block_data(pc[30:4]);
      data[16*pc[3:0] +: 16] = value;
      blocks[pc[30:4]] = data;
    endfunction

    function void emit_op(int length_code, bit last, int slot, int opcode);
      put(cursor, op_parcel(length_code, last, slot, opcode));
      cursor++;
      if (length_code < 3) begin
        for (int k = 0; k < length_code; k++) begin
          put(cursor, 16'($urandom));
          cursor++;
        end
      end
    endfunction

    // a legal bundle of ops ops and parcels parcels
    function pc_t emit_bundle(int ops, int parcels, control_t kind = CONTROL_NONE, pc_t target = '0,
                              int pattern = PATTERN_ALWAYS);
      int lengths[8];
      int slots[8];
      int spare;
      pc_t pc;
      pc = cursor;
      if (ops < 1) ops = 1;
      if (ops > 8) ops = 8;
      if (parcels < ops) parcels = ops;
      if (parcels > 3 * ops) parcels = 3 * ops;
      if (parcels > 16) parcels = 16;
      for (int i = 0; i < 8; i++) begin
        lengths[i] = 1;
        slots[i] = i;
      end
      spare = parcels - ops;
      while (spare > 0) begin
        int i;
        i = $urandom_range(ops - 1);
        if (lengths[i] < 3) begin
          lengths[i]++;
          spare--;
        end
      end
      for (int i = 7; i > 0; i--) begin
        int j;
        int swap;
        j = $urandom_range(i);
        swap = slots[i];
        slots[i] = slots[j];
        slots[j] = swap;
      end
      for (int i = 0; i < ops; i++)
        emit_op(lengths[i] - 1, i == ops - 1, slots[i], $urandom_range(1023));
      if (kind != CONTROL_NONE)
        control[pc] = '{kind: kind, target: target, pattern: pattern, loop_start: '0, loop_end: '0,
                        loop_count: 0};
      return pc;
    endfunction

    function void set_target(pc_t pc, pc_t target);
      control_info_t info;
      info = control[pc];
      info.target = target;
      control[pc] = info;
    endfunction

    // every taken control has a target
    function void check();
      foreach (control[pc])
        if (control[pc].kind != CONTROL_NONE && control[pc].kind != CONTROL_RETURN &&
            !(control[pc].kind == CONTROL_COND && control[pc].pattern == PATTERN_NEVER) && control[pc].target == '0)
          $display("ERROR program: control at %h (kind %0d) has no target", {pc, 1'b0}, control[pc].kind);
    endfunction

    // parcels of the image from pc, as execute decodes them
    function decoded_t decode_at(pc_t pc);
      bit [15:0] value[16];
      int kind[16];
      for (int i = 0; i < 16; i++) begin
        value[i] = parcel(pc + pc_t'(i));
        kind[i] = PARCEL_GOOD;
      end
      return decode_window(value, kind, -1);
    endfunction
  endclass

  // Fetched-path model: the next-PC mux, the predictor's tables as execute
  // wrote them, the loop buffer, and the queue of fetched blocks that bundles
  // are decoded from.
  class ifu_reference;
    ifu_program program_image;

    // tables, as versions with the edge at which each was written
    version_t btb_versions[256][$];
    version_t counter_versions[8192][$];
    bit tables_known;

    bit active;
    bit fetching;
    bit blind;
    bit issue_blind;
    bit iso;
    bit lb_enable;

    pc_t fetch_pc;
    bit [12:0] history;
    bit history_known;
    bit lookup_unknown;
    longint history_edges[$];
    bit [12:0] history_values[$];
    bit history_valid[$];
    pc_t ras[16];
    bit ras_valid[16];
    bit [3:0] ras_ptr;
    bit ras_dirty;
    pc_t loop_start;
    pc_t loop_end;
    bit [15:0] loop_count;
    bit requested[64];
    bit lines_unknown;
    block_t requested_block[64];
    int line_state[64];

    // An error response gives its line's requested flag back at the edge
    // that takes it, and a fetch of the block sees that only when it is
    // picked after that edge. The pick edge of a fetch that follows a buffer
    // fetch is not seen at the ports, so the clear stays pending here until
    // the bounds below, the next request or a bundle that needs the fetch
    // settle it.
    longint clear_edge[64];
    longint request_edge[64];
    int fill_lines[longint];
    int buffers_since_step;
    int previous_read;
    longint read_edges[$];
    bit assume_buffer;
    bit undecided;
    bit blind_lines;

    bit stale_pending;
    redirect_t pending_redirect;
    bit waiting_request;
    block_t waiting_block;
    longint last_step_edge;
    longint current_edge;

    record_t records[$];
    pc_t issue_pc;
    bit issue_at_record;

    // Buffer fetches are numbered from the last flush in fetch order, which is
    // also the order of the line reads. A bundle that is the first to need a
    // fetch's line leaves that number here for the latency check, unless the
    // bundle also needs a later fetch and so waits for that one instead.
    int buffer_reads;
    int first_uses[$];
    int reads_behind_later;

    int checked;
    int unchecked;
    int errors;
    int blind_events;
    int buffer_fetches;
    int cache_fetches;
    int taken_predictions;
    int loop_backs;
    int report_limit;
    bit trace;
    string why;
    bit hold;

    function new(ifu_program image);
      program_image = image;
      report_limit = 30;
      reads_behind_later = 0;
      tables_known = 0;
      iso = 1;
      lb_enable = 1;
      reset_clk_domain();
      active = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= report_limit)
        $display("ERROR model: %s", message);
    endfunction

    // rst_n: the clk domain is cleared, the SRAMs keep their contents
    function void reset_clk_domain();
      records.delete();
      buffer_reads = 0;
      first_uses.delete();
      fetching = 0;
      blind = 0;
      issue_blind = 0;
      history = '0;
      history_known = 1;
      ras_ptr = '0;
      ras_dirty = 0;
      for (int i = 0; i < 16; i++)
        ras_valid[i] = 0;
      loop_start = '0;
      loop_end = '0;
      loop_count = '0;
      for (int i = 0; i < 64; i++) begin
        requested[i] = 0;
        line_state[i] = 0;
        clear_edge[i] = -1;
        request_edge[i] = -1;
      end
      fill_lines.delete();
      read_edges.delete();
      buffers_since_step = 0;
      previous_read = -1;
      assume_buffer = 0;
      undecided = 0;
      blind_lines = 0;
      lines_unknown = 0;
      stale_pending = 0;
      waiting_request = 0;
      last_step_edge = 0;
      lookup_unknown = 0;
      history_edges.delete();
      history_values.delete();
      history_valid.delete();
      note_history(0);
    endfunction

    // the history register's value after each edge that changed it
    function void note_history(longint edge_number, bit valid = 1);
      history_edges.push_back(edge_number);
      history_values.push_back(history);
      history_valid.push_back(valid);
      while (history_edges.size() > 32) begin
        void'(history_edges.pop_front());
        void'(history_values.pop_front());
        void'(history_valid.pop_front());
      end
    endfunction

    function bit history_at(longint edge_number, output bit [12:0] value);
      bit valid;
      value = history;
      valid = 0;
      if (history_edges.size() == 0 || history_edges[0] > edge_number)
        return 0;
      for (int i = 0; i < history_edges.size(); i++)
        if (history_edges[i] <= edge_number) begin
          value = history_values[i];
          valid = history_valid[i];
        end
      return valid;
    endfunction

    // The model loses track of fetch until the next redirect. Requests made
    // while blind leave the loop buffer's flags unknown, unless lines_known
    // asks the model to go on following them from the requests.
    function void go_blind(string reason = "", bit lines_known = 0);
      if (!blind) begin
        blind_events++;
        note_history(current_edge, 0);
        blind_lines = lines_known;
        if (trace)
          $display("TRACE %0d model blind %s", current_edge, reason);
      end
      if (!lines_known) begin
        lines_unknown = 1;
        blind_lines = 0;
      end
      blind = 1;
      ras_dirty = 1;
    endfunction

    // the flags of a cache request that the model takes without its fetch
    function void note_request_flags(block_t block, bit error, longint serial, longint edge_number, bit stale);
      int line;
      if (!in_loop(block))
        return;
      line = block[5:0];
      requested[line] = 1;
      requested_block[line] = block;
      line_state[line] = error ? 1 : stale ? 2 : 0;
      request_edge[line] = edge_number;
      clear_edge[line] = -1;
      fill_lines[serial] = line;
    endfunction

    // Checking resumes after a stretch the model did not follow (BIST). A
    // request that still waits for ic_req_ready when the run ends is accepted
    // later and its response dropped, and fetch stays idle until a redirect.
    function void restart(bit waiting = 0, block_t block = '0);
      records.delete();
      buffer_reads = 0;
      read_edges.delete();
      buffers_since_step = 0;
      previous_read = -1;
      first_uses.delete();
      fetching = 0;
      blind = 0;
      issue_blind = 0;
      stale_pending = 0;
      waiting_request = waiting;
      waiting_block = block;
      ras_dirty = 1;
      lines_unknown = 1;
      note_history(current_edge, 0);
      active = 1;
    endfunction

    function void clear_tables(longint edge_number);
      for (int i = 0; i < 256; i++) begin
        btb_versions[i].delete();
        btb_versions[i].push_back('{edge_number: edge_number, value: '0});
      end
      for (int i = 0; i < 8192; i++) begin
        counter_versions[i].delete();
        counter_versions[i].push_back('{edge_number: edge_number, value: '0});
      end
      tables_known = 1;
    endfunction

    function void clear_lines();
      lines_unknown = 0;
      for (int i = 0; i < 64; i++) begin
        requested[i] = 0;
        line_state[i] = 0;
        clear_edge[i] = -1;
      end
    endfunction

    function void add_btb_version(int slot, bit [63:0] value, longint edge_number);
      int n;
      n = btb_versions[slot].size();
      if (n > 0 && btb_versions[slot][n-1].value == value)
        return;
      btb_versions[slot].push_back('{edge_number: edge_number, value: value});
      while (btb_versions[slot].size() > 6)
        void'(btb_versions[slot].pop_front());
    endfunction

    function void add_counter_version(int index, bit [63:0] value, longint edge_number);
      int n;
      n = counter_versions[index].size();
      if (n > 0 && counter_versions[index][n-1].value == value)
        return;
      counter_versions[index].push_back('{edge_number: edge_number, value: value});
      while (counter_versions[index].size() > 6)
        void'(counter_versions[index].pop_front());
    endfunction

    // table write at write_edge (the edge after the port register samples it)
    function void update(update_t u, longint write_edge);
      if (!tables_known)
        return;
      if (u.counter_en)
        add_counter_version(u.index, 64'(saturate(u.counter, u.taken)), write_edge);
      if (u.btb_en)
        add_btb_version({u.btb_way, u.block[6:0]},
                    pack_entry(u.btb_valid, u.block[26:7], u.target, u.end_parcel, u.kind), write_edge);
    endfunction

    // latest value, as execute sees it when it picks a way
    function bit [63:0] latest_entry(int set, int way);
      int n;
      n = btb_versions[{way[0], set[6:0]}].size();
      if (n == 0)
        return '0;
      return btb_versions[{way[0], set[6:0]}][n-1].value;
    endfunction

    // values a lookup may have read: the last one written before lo and every
    // one written from lo to hi
    function void candidates(version_t list[$], longint lo, longint hi, ref bit [63:0] values[$]);
      int first;
      values.delete();
      first = -1;
      for (int i = 0; i < list.size(); i++)
        if (list[i].edge_number < lo)
          first = i;
      if (first < 0)
        first = 0;
      for (int i = first; i < list.size(); i++)
        if (list[i].edge_number <= hi)
          values.push_back(list[i].value);
    endfunction

    function bit in_loop(block_t block);
      if (!lb_enable)
        return 0;
      if (loop_end[30:4] < loop_start[30:4])
        return 0;
      if (loop_end[30:4] - loop_start[30:4] >= 64)
        return 0;
      return block >= loop_start[30:4] && block <= loop_end[30:4];
    endfunction

    function bit next_is_buffer();
      block_t block;
      block = fetch_pc[30:4];
      return in_loop(block) && requested[block[5:0]] && requested_block[block[5:0]] == block;
    endfunction

    // Earliest and latest edge at which the fetch at fetch_pc can have been
    // picked. Every fetch holds the PC for an edge at least, and a buffer
    // fetch is appended to the list at least an edge before its line read.
    function longint pick_floor();
      return last_step_edge + longint'(buffers_since_step);
    endfunction

    function longint pick_ceiling();
      if (previous_read >= 0 && previous_read < read_edges.size())
        return read_edges[previous_read] - 1;
      return 64'h7fffffffffffffff;
    endfunction

    // 1 for a buffer fetch, 0 for a cache fetch, -1 while an error response's
    // clear may or may not have come before the pick
    function int fetch_class();
      block_t block;
      int line;
      block = fetch_pc[30:4];
      line = block[5:0];
      if (!next_is_buffer())
        return 0;
      if (clear_edge[line] < 0)
        return 1;
      if (pick_floor() > clear_edge[line]) begin
        requested[line] = 0;
        clear_edge[line] = -1;
        return 0;
      end
      if (pick_ceiling() <= clear_edge[line])
        return 1;
      return -1;
    endfunction

    // The class of the fetch at fetch_pc, told by a request for block at
    // edge_number. A request for another block shows a buffer fetch. One for
    // the same block is that fetch unless the loop could have come round to
    // the block again by then, which the model cannot follow.
    function int class_at_request(block_t block, longint edge_number);
      int decided;
      int line;
      decided = fetch_class();
      if (decided >= 0)
        return decided;
      line = fetch_pc[9:4];
      if (block != fetch_pc[30:4])
        return 1;
      if (loop_count == 0 || edge_number <= pick_floor() + longint'(loop_end[30:4] - loop_start[30:4]) + 1) begin
        requested[line] = 0;
        clear_edge[line] = -1;
        return 0;
      end
      return -1;
    endfunction

    // a line read at edge_number, in the order of the buffer fetches
    function void note_read(longint edge_number);
      if (active)
        read_edges.push_back(edge_number);
    endfunction

    // A response taken at edge_number. An error response to a fetch made in
    // the loop clears its line's requested flag, unless a request sets the
    // flag at the same edge.
    function void on_response(longint serial, bit error, longint edge_number);
      int line;
      if (!fill_lines.exists(serial))
        return;
      line = fill_lines[serial];
      fill_lines.delete(serial);
      if (!active || !error || !requested[line] || request_edge[line] == edge_number)
        return;
      clear_edge[line] = edge_number;
    endfunction

    // One step of the next-PC mux for the block at fetch_pc. Returns 0 when
    // the outcome cannot be told from the model's state.
    function bit step(bit from_buffer, bit error, longint edge_number, output record_t r);
      block_t block;
      bit [3:0] start;
      bit loop_back;
      longint lo;
      bit [63:0] way0[$];
      bit [63:0] way1[$];
      bit [63:0] counters[$];
      bit first_combination;
      bit used;
      bit way;
      bit [1:0] kind;
      bit taken;
      bit [3:0] end_parcel;
      pc_t target;
      bit [3:0] counter_set;
      bit unused_hit;

      block = fetch_pc[30:4];
      start = fetch_pc[3:0];
      lo = last_step_edge;
      if (lines_unknown && in_loop(block)) begin
        why = "loop buffer flags unknown";
        return 0;
      end
      r = '0;
      r.block = block;
      r.start = start;
      r.from_buffer = from_buffer;
      r.from_cache = !from_buffer;
      r.error = error;
      r.loop_count = loop_count;
      // The lookup that a request carries is read at the edge before it is
      // accepted, from an index formed a cycle earlier, so a block's shift
      // reaches the block after next. The edge of a loop-buffer fetch is not seen.
      if (from_buffer) begin
        if (history_edges.size() > 0 && history_edges[history_edges.size()-1] >= last_step_edge - 1)
          lookup_unknown = 1;
        r.history = history;
      end else if (!history_at(edge_number - 2, r.history)) begin
        lookup_unknown = 1;
      end
      r.ras_ptr = ras_ptr;
      r.index = block[12:0] ^ r.history;
      r.pred_known = !iso && history_known && !lookup_unknown;
      r.hit_known = 1;

      if (from_buffer) begin
        if (line_state[block[5:0]] == 1)
          r.error = 1;
        else if (line_state[block[5:0]] == 2)
          r.lenient = 1;
      end

      loop_back = loop_end[30:4] == block && loop_count != 0 && loop_end[3:0] >= start;

      // predictor lookup, over every table version the lookup may have seen
      used = 0;
      way = 0;
      kind = '0;
      taken = 0;
      end_parcel = '0;
      target = '0;
      counter_set = '0;
      unused_hit = 0;
      if (!iso) begin
        if (!tables_known) begin
          why = "tables unknown";
          return 0;
        end
        candidates(btb_versions[{1'b0, block[6:0]}], lo, edge_number, way0);
        candidates(btb_versions[{1'b1, block[6:0]}], lo, edge_number, way1);
        candidates(counter_versions[r.index], lo, edge_number, counters);
        first_combination = 1;
        foreach (way0[a]) begin
          foreach (way1[b]) begin
            foreach (counters[c]) begin
              bit hit0;
              bit hit1;
              bit [63:0] entry;
              bit this_used;
              bit this_way;
              bit this_taken;
              hit0 = way0[a][63] && way0[a][62:43] == block[26:7];
              hit1 = way1[b][63] && way1[b][62:43] == block[26:7];
              this_way = !hit0;
              entry = hit0 ? way0[a] : way1[b];
              this_used = (hit0 || hit1) && entry[11:8] >= start;
              this_taken = this_used && (entry[7:6] != 2'd0 || counters[c][1:0] >= 2'd2);
              if ((hit0 || hit1) && !this_used)
                unused_hit = 1;
              if (first_combination) begin
                used = this_used;
                way = this_way;
                kind = entry[7:6];
                taken = this_taken;
                end_parcel = entry[11:8];
                target = entry[42:12];
                first_combination = 0;
              end else if (used != this_used || taken != this_taken ||
                           (this_used && (way != this_way || kind != entry[7:6] ||
                                          end_parcel != entry[11:8] ||
                                          (this_taken && entry[7:6] != 2'd3 && target != entry[42:12])))) begin
                why = "table write near the lookup";
                return 0;
              end
              counter_set[counters[c][1:0]] = 1;
            end
          end
        end
        // a conditional decision or a history value the model does not know
        if (used && kind == 2'd0 && (!history_known || lookup_unknown)) begin
          why = "history unknown";
          return 0;
        end
        if (unused_hit)
          r.hit_known = 0;
      end
      r.counter_set = counter_set;
      if (counter_set == '0)
        r.pred_known = 0;

      if (loop_back) begin
        // a loop end block carries no BTB entry in the programs here
        if (used)
          r.hit_known = 0;
        r.btb_hit = used;
        r.btb_way = way;
        r.kind = kind;
        r.cut = 1;
        r.cut_end = loop_end[3:0];
        r.target = loop_start;
        r.loop_back = 1;
        loop_count--;
        loop_backs++;
      end else begin
        r.btb_hit = used;
        r.btb_way = way;
        r.kind = kind;
        if (used && kind == 2'd0) begin
          history = {history[11:0], taken};
          note_history(edge_number);
        end
        if (taken) begin
          if (kind == 2'd3) begin
            if (!ras_valid[ras_ptr - 4'd1]) begin
              why = "return-stack entry unknown";
              return 0;
            end
            target = ras[ras_ptr - 4'd1];
            ras_ptr--;
          end else if (kind == 2'd2) begin
            ras[ras_ptr] = {block, end_parcel} + pc_t'(1);
            ras_valid[ras_ptr] = 1;
            r.pushed = 1;
            r.push_slot = ras_ptr;
            ras_ptr++;
          end
          r.cut = 1;
          r.cut_end = end_parcel;
          r.target = target;
          r.taken = 1;
          taken_predictions++;
        end
      end

      fetch_pc = r.cut ? r.target : {block + 27'd1, 4'd0};
      lookup_unknown = 0;

      if (!from_buffer) begin
        if (in_loop(block)) begin
          requested[block[5:0]] = 1;
          requested_block[block[5:0]] = block;
          line_state[block[5:0]] = error ? 1 : 0;
        end
        cache_fetches++;
      end else begin
        buffer_fetches++;
      end
      return 1;
    endfunction

    // An undecided fetch that a bundle needs can only be a buffer fetch,
    // since a cache fetch would have shown its request first.
    function bit generate_buffer_fetch();
      record_t r;
      int decided;
      if (!fetching || blind || stale_pending)
        return 0;
      decided = fetch_class();
      if (decided < 0 && !assume_buffer) begin
        undecided = 1;
        return 0;
      end
      if (decided == 0)
        return 0;
      if (!step(1, 0, current_edge, r)) begin
        go_blind(why);
        return 0;
      end
      r.buffer_read = buffer_reads++;
      previous_read = r.buffer_read;
      buffers_since_step++;
      records.push_back(r);
      return 1;
    endfunction

    // walks the buffer fetches ahead of a request for block; 0 when the
    // model has lost the order
    function bit walk_to_request(block_t block, longint edge_number, bit stale);
      int guard;
      int decided;
      record_t r;
      guard = 0;
      forever begin
        decided = class_at_request(block, edge_number);
        if (decided < 0) begin
          go_blind("error response clear near the fetch", 1);
          return 0;
        end
        if (decided == 0 || guard >= 4096)
          return 1;
        if (stale) begin
          void'(step(1, 0, edge_number, r));
          previous_read = -1;
          buffers_since_step++;
        end else if (!generate_buffer_fetch()) begin
          return 0;
        end
        guard++;
      end
    endfunction

    // called before the transfers of each edge
    function void begin_edge(longint edge_number);
      current_edge = edge_number - 1;
    endfunction

    // a request accepted at the cache port at edge_number
    function void on_request(block_t block, bit error, longint serial, longint edge_number);
      record_t r;
      int guard;
      if (!active)
        return;
      if (waiting_request) begin
        if (block != waiting_block)
          fail($sformatf("request for block %h after a BIST, expected only block %h, which waited through it",
                         block, waiting_block));
        waiting_request = 0;
        if (stale_pending) begin
          stale_pending = 0;
          apply_redirect(pending_redirect, edge_number, 1);
        end
        return;
      end
      if (stale_pending) begin
        // the request that was waiting at the flush edge: old path, then the redirect
        if (blind || !fetching || !walk_to_request(block, edge_number, 1)) begin
          if (blind && blind_lines)
            note_request_flags(block, error, serial, edge_number, 1);
        end else begin
          if (fetch_pc[30:4] != block)
            fail($sformatf("request for block %h waiting at the flush edge, expected %h", block,
                           fetch_pc[30:4]));
          void'(step(0, error, edge_number, r));
          // an error response never fills its line
          if (in_loop(block)) begin
            line_state[block[5:0]] = error ? 1 : 2;
            request_edge[block[5:0]] = edge_number;
            fill_lines[serial] = block[5:0];
          end
          // whether a request taken with the redirect pushes is not stated
          if (r.pushed)
            ras_valid[r.push_slot] = 0;
        end
        stale_pending = 0;
        apply_redirect(pending_redirect, edge_number, 1);
        return;
      end
      if (blind) begin
        if (blind_lines)
          note_request_flags(block, error, serial, edge_number, 0);
        return;
      end
      if (!fetching) begin
        fail($sformatf("request for block %h while the front end should be idle", block));
        return;
      end
      if (!walk_to_request(block, edge_number, 0)) begin
        if (blind && blind_lines)
          note_request_flags(block, error, serial, edge_number, 0);
        return;
      end
      if (lines_unknown && in_loop(fetch_pc[30:4])) begin
        go_blind("loop buffer flags unknown");
        return;
      end
      if (fetch_pc[30:4] != block) begin
        fail($sformatf("request for block %h at edge %0d, expected block %h (pc %h)", block, edge_number,
                       fetch_pc[30:4], {fetch_pc, 1'b0}));
        go_blind("request mismatch");
        return;
      end
      if (!step(0, error, edge_number, r)) begin
        go_blind(why);
        last_step_edge = edge_number;
        return;
      end
      r.serial = serial;
      r.accepted = edge_number;
      if (in_loop(block)) begin
        request_edge[block[5:0]] = edge_number;
        fill_lines[serial] = block[5:0];
      end
      buffers_since_step = 0;
      previous_read = -1;
      if (trace)
        $display("TRACE %0d record %h start %0d cut %b end %0d target %h taken %b lb %b hit %b way %b kind %0d idx %h cnt %b hist %h ras %0d",
                 edge_number, r.block, r.start, r.cut, r.cut_end, {r.target, 1'b0}, r.taken, r.loop_back, r.btb_hit,
                 r.btb_way, r.kind, r.index, r.counter_set, r.history, r.ras_ptr);
      records.push_back(r);
      last_step_edge = edge_number;
    endfunction

    function void apply_redirect(redirect_t redirect, longint edge_number, bit waited);
      fetch_pc = redirect.pc;
      fetching = 1;
      lookup_unknown = waited || !history_known;
      history = redirect.history;
      history_known = 1;
      note_history(edge_number);
      ras_ptr = redirect.ras_ptr;
      if (ras_dirty) begin
        for (int i = 0; i < 16; i++)
          ras_valid[i] = 0;
        ras_dirty = 0;
      end
      blind = hold;
      if (redirect.loop_valid) begin
        loop_start = redirect.loop_start;
        loop_end = redirect.loop_end;
        loop_count = redirect.loop_set_count;
        clear_lines();
      end else begin
        loop_count = redirect.loop_count;
        if (redirect.pc < loop_start || redirect.pc > loop_end)
          clear_lines();
      end
      last_step_edge = edge_number;
      buffers_since_step = 0;
      previous_read = -1;
      if (blind)
        lines_unknown = 1;
      blind_lines = 0;
    endfunction

    // flush edge of a redirect; outstanding is the first serial number whose
    // response had not been accepted, waiting tells of a request held by ready
    function void flush(redirect_t redirect, bit waiting, longint outstanding, longint edge_number);
      if (!active)
        return;
      foreach (records[i]) begin
        if (records[i].from_cache && !records[i].error && records[i].serial >= outstanding &&
            in_loop(records[i].block))
          line_state[records[i].block[5:0]] = 2;
        // whether a request taken with the redirect pushes is not stated
        if (records[i].pushed && records[i].accepted == edge_number)
          ras_valid[records[i].push_slot] = 0;
      end
      records.delete();
      buffer_reads = 0;
      read_edges.delete();
      first_uses.delete();
      issue_blind = 0;
      issue_pc = redirect.pc;
      issue_at_record = 0;
      if (waiting && (fetching || waiting_request)) begin
        // A redirect that replaces a pending one keeps the earlier one's loop
        // setup, with its own count.
        if (stale_pending && pending_redirect.loop_valid && !redirect.loop_valid) begin
          redirect.loop_valid = 1;
          redirect.loop_start = pending_redirect.loop_start;
          redirect.loop_end = pending_redirect.loop_end;
          redirect.loop_set_count = redirect.loop_count;
        end
        stale_pending = 1;
        pending_redirect = redirect;
      end else begin
        stale_pending = 0;
        apply_redirect(redirect, edge_number, 0);
      end
    endfunction

    // A change the model cannot time (clamps, loop buffer enable, ring
    // reset): blind from its start until a redirect after its end.
    function void begin_change(string reason);
      hold = 1;
      go_blind(reason);
    endfunction

    function void end_change();
      hold = 0;
      history_known = 0;
      ras_dirty = 1;
    endfunction

    function void set_iso(bit value);
      iso = value;
    endfunction

    // record index that holds issue_pc, making buffer fetches as needed
    function int find_record();
      int guard;
      guard = 0;
      forever begin
        if (records.size() == 0) begin
          if (!generate_buffer_fetch())
            return -1;
        end
        if (issue_at_record) begin
          issue_pc = {records[0].block, records[0].start};
          issue_at_record = 0;
        end
        if (records[0].block == issue_pc[30:4] && issue_pc[3:0] >= records[0].start &&
            (!records[0].cut || issue_pc[3:0] <= records[0].cut_end))
          return 0;
        void'(records.pop_front());
        guard++;
        if (guard > 64)
          return -2;
      end
    endfunction

    function bit record_available(int index);
      while (records.size() <= index)
        if (!generate_buffer_fetch())
          return 0;
      return 1;
    endfunction

    function void check_bundle(bundle_t seen, longint edge_number);
      int first;
      int index;
      int parcel;
      bit [15:0] value[16];
      int kind[16];
      int record_of[16];
      int cut;
      bit lenient;
      decoded_t d;
      record_t r;
      pc_t expected_next;
      bit [4:0] fault_mask;

      if (!active)
        return;
      if (issue_blind) begin
        unchecked++;
        return;
      end
      undecided = 0;
      first = find_record();
      if (first == -1 && undecided) begin
        assume_buffer = 1;
        first = find_record();
        assume_buffer = 0;
      end
      if (first == -2) begin
        fail($sformatf("no fetched block holds pc %h", {issue_pc, 1'b0}));
        issue_blind = 1;
        unchecked++;
        return;
      end
      if (first < 0) begin
        if (blind) begin
          issue_blind = 1;
          unchecked++;
          return;
        end
        if (!fetching || stale_pending) begin
          fail($sformatf("bundle at pc %h issued at edge %0d while no fetch was due", {seen.pc, 1'b0},
                         edge_number));
          issue_blind = 1;
          return;
        end
        fail($sformatf("bundle at pc %h issued at edge %0d before its block was fetched", {seen.pc, 1'b0},
                       edge_number));
        issue_blind = 1;
        return;
      end

      // window of parcels along the stream, again with an undecided fetch
      // taken as a buffer fetch when the bundle needs it
      undecided = 0;
      for (int attempt = 0; attempt < 2; attempt++) begin
        assume_buffer = attempt == 1;
        index = 0;
        parcel = issue_pc[3:0];
        cut = -1;
        lenient = 0;
        for (int w = 0; w < 16; w++) begin
          value[w] = '0;
          kind[w] = PARCEL_MISSING;
          record_of[w] = -1;
        end
        for (int w = 0; w < 16; w++) begin
          bit [255:0] data;
          if (!record_available(index))
            break;
          if (w > 0 && parcel == 0 && index > 0 &&
              (records[index].block != records[index-1].block + 27'd1 || records[index].start != 0)) begin
            fail($sformatf("fetch after block %h went to %h without a cut", records[index-1].block,
                           records[index].block));
            break;
          end
          data = program_image.block_data(records[index].block);
          value[w] = data[16*parcel +: 16];
          kind[w] = records[index].error ? PARCEL_ERROR : PARCEL_GOOD;
          if (records[index].lenient)
            lenient = 1;
          record_of[w] = index;
          if (records[index].cut && parcel == records[index].cut_end) begin
            cut = w;
            for (int k = w + 1; k < 16; k++)
              kind[k] = PARCEL_PAST;
            break;
          end
          parcel++;
          if (parcel == 16) begin
            parcel = 0;
            index++;
          end
        end
        d = decode_window(value, kind, cut);
        assume_buffer = 0;
        if (d.complete || !undecided)
          break;
      end
      if (d.complete) begin
        int needed;
        needed = d.error_stop ? d.error_at : d.last;
        for (int w = 0; w <= needed && w < 16; w++)
          if (record_of[w] >= 0 && records[record_of[w]].from_buffer && !records[record_of[w]].issued) begin
            records[record_of[w]].issued = 1;
            if (record_of[w] == record_of[needed])
              first_uses.push_back(records[record_of[w]].buffer_read);
            else
              reads_behind_later++;
          end
      end
      if (!d.complete) begin
        if (blind) begin
          issue_blind = 1;
          unchecked++;
          return;
        end
        fail($sformatf("bundle at pc %h issued at edge %0d before its blocks were fetched", {seen.pc, 1'b0},
                       edge_number));
        issue_blind = 1;
        return;
      end
      if (lenient) begin
        issue_blind = 1;
        unchecked++;
        return;
      end

      // compare
      checked++;
      if (seen.pc != issue_pc) begin
        fail($sformatf("edge %0d: iss_pc %h, expected %h", edge_number, {seen.pc, 1'b0}, {issue_pc, 1'b0}));
        issue_blind = 1;
        return;
      end
      fault_mask = ~d.fault_free;
      if ((seen.fault & fault_mask) != (d.fault & fault_mask))
        fail($sformatf("edge %0d pc %h: iss_fault %b, expected %b", edge_number, {seen.pc, 1'b0}, seen.fault,
                       d.fault));
      if (seen.valid != d.valid)
        fail($sformatf("edge %0d pc %h: iss_valid %b, expected %b", edge_number, {seen.pc, 1'b0}, seen.valid,
                       d.valid));
      for (int s = 0; s < 8; s++)
        if (d.valid[s] && seen.op[48*s +: 48] != d.op[48*s +: 48])
          fail($sformatf("edge %0d pc %h: slot %0d op %h, expected %h", edge_number, {seen.pc, 1'b0}, s,
                         seen.op[48*s +: 48], d.op[48*s +: 48]));

      if (d.error_stop) begin
        // the next bundle starts at the next queue entry
        int failed;
        failed = record_of[d.error_at];
        for (int k = 0; k <= failed; k++)
          void'(records.pop_front());
        issue_at_record = 1;
        return;
      end

      r = records[record_of[d.last]];
      expected_next = d.at_cut ? r.target : issue_pc + pc_t'(d.length);
      if (seen.next_pc != expected_next)
        fail($sformatf("edge %0d pc %h: iss_next_pc %h, expected %h", edge_number, {seen.pc, 1'b0},
                       {seen.next_pc, 1'b0}, {expected_next, 1'b0}));
      if (seen.pred[0] != (d.at_cut && r.taken))
        fail($sformatf("edge %0d pc %h: taken %b, expected %b", edge_number, {seen.pc, 1'b0}, seen.pred[0],
                       d.at_cut && r.taken));
      if (seen.pred[1] != (d.at_cut && r.loop_back))
        fail($sformatf("edge %0d pc %h: loop_back %b, expected %b", edge_number, {seen.pc, 1'b0}, seen.pred[1],
                       d.at_cut && r.loop_back));
      if (r.hit_known) begin
        if (seen.pred[2] != r.btb_hit)
          fail($sformatf("edge %0d pc %h: btb_hit %b, expected %b", edge_number, {seen.pc, 1'b0}, seen.pred[2],
                         r.btb_hit));
        else if (r.btb_hit && (seen.pred[3] != r.btb_way || seen.pred[5:4] != r.kind))
          fail($sformatf("edge %0d pc %h: btb_way %b kind %0d, expected %b %0d", edge_number, {seen.pc, 1'b0},
                         seen.pred[3], seen.pred[5:4], r.btb_way, r.kind));
      end
      if (r.pred_known) begin
        if (seen.pred[18:6] != r.index)
          fail($sformatf("edge %0d pc %h: index %h, expected %h", edge_number, {seen.pc, 1'b0}, seen.pred[18:6],
                         r.index));
        if (!r.counter_set[seen.pred[20:19]])
          fail($sformatf("edge %0d pc %h: counter %0d, expected one of %b", edge_number, {seen.pc, 1'b0},
                         seen.pred[20:19], r.counter_set));
        if (seen.pred[33:21] != r.history)
          fail($sformatf("edge %0d pc %h: history %h, expected %h", edge_number, {seen.pc, 1'b0},
                         seen.pred[33:21], r.history));
        if (seen.pred[37:34] != r.ras_ptr)
          fail($sformatf("edge %0d pc %h: ras_ptr %0d, expected %0d", edge_number, {seen.pc, 1'b0},
                         seen.pred[37:34], r.ras_ptr));
      end
      if (seen.pred[64:38] != (d.at_cut ? r.block : 27'd0))
        fail($sformatf("edge %0d pc %h: cut_block %h, expected %h", edge_number, {seen.pc, 1'b0},
                       seen.pred[64:38], d.at_cut ? r.block : 27'd0));
      if (seen.loop_count != r.loop_count)
        fail($sformatf("edge %0d pc %h: iss_loop_count %0d, expected %0d", edge_number, {seen.pc, 1'b0},
                       seen.loop_count, r.loop_count));

      // advance
      if (d.at_cut) begin
        for (int k = 0; k <= record_of[d.last]; k++)
          void'(records.pop_front());
        issue_at_record = 1;
      end else begin
        issue_pc = issue_pc + pc_t'(d.length);
      end
    endfunction
  endclass

endpackage
