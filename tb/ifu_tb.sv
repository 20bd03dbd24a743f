// Self-checking top-level testbench of the IFU
module ifu_tb;
  import ifu_model::*;
  import ifu_programs::*;

  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CTRL = 8'h04;
  localparam bit [7:0] REG_BIST_CTRL = 8'h08;
  localparam bit [7:0] REG_BIST_STATUS = 8'h0c;
  localparam bit [31:0] ID_VALUE = 32'h1f0a0001;
  localparam bit [31:0] CTRL_RESET = 32'h0000000b;
  localparam bit [31:0] CTRL_PRED_ISO = 32'h1;
  localparam bit [31:0] CTRL_STATUS_ISO = 32'h2;
  localparam bit [31:0] CTRL_PRED_RESET = 32'h4;
  localparam bit [31:0] CTRL_LB_ENABLE = 32'h8;

  // ports
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic ic_req_valid;
  logic ic_req_ready;
  logic [31:5] ic_req_addr;
  logic ic_rsp_valid;
  logic ic_rsp_ready;
  logic [255:0] ic_rsp_data;
  logic ic_rsp_error;
  logic [7:0] iss_valid;
  logic [383:0] iss_op;
  logic [31:1] iss_pc;
  logic [31:1] iss_next_pc;
  logic [64:0] iss_pred;
  logic [15:0] iss_loop_count;
  logic [4:0] iss_fault;
  logic iss_stall;
  logic ex_redirect_valid;
  logic [31:1] ex_redirect_pc;
  logic [12:0] ex_redirect_history;
  logic [3:0] ex_redirect_ras_ptr;
  logic [15:0] ex_redirect_loop_count;
  logic ex_update_valid;
  logic [31:5] ex_update_block;
  logic ex_update_counter_en;
  logic [12:0] ex_update_index;
  logic [1:0] ex_update_counter;
  logic ex_update_taken;
  logic ex_update_btb_en;
  logic ex_update_btb_way;
  logic ex_update_btb_valid;
  logic [31:1] ex_update_target;
  logic [3:0] ex_update_end;
  logic [1:0] ex_update_kind;
  logic ex_loop_valid;
  logic [31:1] ex_loop_start;
  logic [31:1] ex_loop_end;
  logic [15:0] ex_loop_count;
  logic ring_in_valid;
  logic [40:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  ifu dut (.*);

  // run state
  string test_name;
  bit trace = 0;
  bit bench_ready = 0;
  bit ring_ready = 0;
  int errors = 0;
  longint clk_edges = 0;
  longint ring_edges = 0;
  longint clk_half_ps = 588;
  longint ring_half_ps = 5000;
  longint max_edges = 150000;
  ifu_program image;
  ifu_reference model;
  program_builder builder;

  // cache
  typedef struct packed {
    block_t block;
    bit error;
    longint due;
    longint serial;
  } cache_entry_t;
  cache_entry_t cache_queue[$];
  bit response_offered = 0;
  longint request_sequence = 0;
  longint response_sequence = 0;
  longint last_due = 0;
  int latency_min = 1;
  int latency_max = 1;
  int ready_low_percent = 0;
  int gap_percent = 0;
  int error_percent = 0;
  int ready_hold = 0;
  int ready_hold_on_redirect = 0;
  int block_latency[block_t];
  int block_error_once[block_t];
  int flush_error[block_t];
  int flush_miss[block_t];
  pc_t armed_start = '0;
  pc_t armed_end = '0;
  bit held_valid = 0;
  block_t held_block;
  int ready_budget = -1;
  int ready_hold_after[block_t];
  int in_flight = 0;
  int requests = 0;
  int error_responses = 0;
  int ready_low_cycles = 0;
  int waiting_flushes = 0;

  // execute
  int stall_percent = 0;
  bit stall_forced = 0;
  bit exec_on = 0;
  bit train = 1;
  bit reinforce = 0;
  int delay_percent = 0;
  bit split_updates = 0;
  bit arch_valid = 0;
  pc_t arch_pc;
  pc_t call_stack[$];
  bit [3:0] arch_ras_ptr;
  pc_t arch_loop_start;
  pc_t arch_loop_end;
  int arch_loop_count;
  bit arch_loop_active;
  int visits[pc_t];
  bit wrong_path = 0;
  int wrong_path_bundles;
  longint wrong_path_deadline;
  redirect_t delayed_redirect;
  update_t delayed_update;
  update_t update_queue[$];
  longint flush_edge = -1;
  redirect_t flush_redirect;
  bit test_redirect_request = 0;
  bit test_redirect_fresh = 0;
  redirect_t test_redirect;
  longint clk_release_edge = 0;
  redirect_t poison_redirect;
  update_t poison_update;
  bit idle_after_reset = 0;
  bit bist_window = 0;
  longint bist_start_edge = -1;
  bit updates_ignored = 0;
  longint quiet_from = -1;
  bit reset_seen = 0;
  longint reset_checks_from = 0;
  pc_t stall_on_setup = '0;
  redirect_t held_setup;
  longint pred_reset_from = -1;
  bit pred_reset_flushed = 0;
  int pred_reset_checked = 0;
  bit retry_in_place = 0;
  bit forced_request = 0;
  redirect_t forced_redirect;
  bit scramble = 0;
  block_t scramble_blocks[$];
  bit hits_forbidden = 0;
  int hits_checked = 0;

  // execute statistics
  int bundles_taken = 0;
  int bundles_discarded = 0;
  int exec_bundles = 0;
  int mispredicts = 0;
  int return_mispredicts = 0;
  int returns_predicted = 0;
  int fault_redirects = 0;
  int resyncs = 0;
  int correct_taken = 0;
  int updates_sent = 0;
  int faults_seen[5];
  longint last_bundle_edge = 0;
  bit traffic_expected = 0;

  // loop-buffer latency
  localparam int BUFFER_LATENCY_LIMIT = 5;
  localparam int EDGE_HISTORY = 4096;
  longint line_reads[$];
  longint read_edges_seen = 0;
  bit stalled_at[EDGE_HISTORY];
  bit loaded_at[EDGE_HISTORY];
  longint load_edge = 0;
  int buffer_latency_max = 0;
  int buffer_latency_count = 0;
  int buffer_latency_histogram[16] = '{default: 0};

  // port log of the directed cases
  bit logging = 0;
  bundle_t bundle_log[$];
  longint bundle_log_edge[$];
  block_t request_log[$];
  longint request_log_edge[$];

  // figures
  bit measure_bubbles = 0;
  longint last_taken_edge = -1;
  int max_bubbles = -1;
  int taken_measured = 0;
  bit stalled_last = 0;
  bit present_last = 0;
  bundle_t seen_last;

  // ring
  typedef struct packed {
    bit write;
    bit [7:0] address;
    bit [31:0] data;
    int id;
    bit respond;
  } ring_access_t;
  ring_access_t ring_pending[$];
  ring_access_t ring_sent[$];
  longint ring_sent_edge[$];
  bit [31:0] ring_result[int];
  localparam int STREAM_ID = -2;
  int ring_next_id = 0;
  int ring_latency = -1;
  int ring_accesses = 0;
  longint ring_release_edge = 0;
  bit ring_stream = 0;
  bit [7:0] ring_stream_address;
  bit [31:0] ring_stream_value;
  bit [14:0] status_log[$];
  longint status_log_edge[$];
  longint status_log_clk[$];
  longint ring_edges_at_clk[EDGE_HISTORY];

  // line reads of a BIST run
  longint bist_first_read = -1;
  longint bist_last_read = -1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t edge %0d: %s", $realtime, clk_edges, message);
  endfunction

  // clocks
  initial begin
    real period_ns;
    clk = 0;
    ring_clk = 0;
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half_ps = longint'(period_ns * 500.0);
    fork
      forever begin
        #(clk_half_ps * 1ps);
        clk = ~clk;
      end
      begin
        #(3137ps);
        forever begin
          #(ring_half_ps * 1ps);
          ring_clk = ~ring_clk;
        end
      end
    join
  end

  // Clock edges never coincide (1,176 ps against 10 ns from 3,137 ps), so
  // this is the count of ring_clk edges before clk edge clk_edges + 1.
  always @(posedge clk) begin
    ring_edges_at_clk[(clk_edges + 1) % EDGE_HISTORY] <= ring_edges;
    clk_edges <= clk_edges + 1;
  end

  always @(posedge ring_clk)
    ring_edges <= ring_edges + 1;

  // Reads before the bench starts (a random start) are not counted.
  always @(negedge clk)
    if (bench_ready)
      clock_cycle();
    else
      read_edges_seen = fakeregfile_64x64_hooks::read_edges;

  always @(negedge ring_clk)
    if (ring_ready)
      ring_cycle();

  function automatic bundle_t sample_bundle();
    bundle_t b;
    b.valid = iss_valid;
    b.op = iss_op;
    b.pc = iss_pc;
    b.next_pc = iss_next_pc;
    b.pred = iss_pred;
    b.loop_count = iss_loop_count;
    b.fault = iss_fault;
    return b;
  endfunction

  function automatic void drive_execute_idle();
    ex_redirect_valid = 0;
    ex_redirect_pc = '0;
    ex_redirect_history = '0;
    ex_redirect_ras_ptr = '0;
    ex_redirect_loop_count = '0;
    ex_loop_valid = 0;
    ex_loop_start = '0;
    ex_loop_end = '0;
    ex_loop_count = '0;
    ex_update_valid = 0;
    ex_update_block = '0;
    ex_update_counter_en = 0;
    ex_update_index = '0;
    ex_update_counter = '0;
    ex_update_taken = 0;
    ex_update_btb_en = 0;
    ex_update_btb_way = 0;
    ex_update_btb_valid = 0;
    ex_update_target = '0;
    ex_update_end = '0;
    ex_update_kind = '0;
    if (scramble) begin
      scramble_redirect();
      scramble_counter();
      scramble_entry();
    end
  endfunction

  // Fields that no valid bit or enable qualifies carry junk. The BTB junk
  // names blocks of the program, so that a stray write shows as a hit.
  function automatic void scramble_redirect();
    ex_redirect_pc = 31'($urandom);
    ex_redirect_history = 13'($urandom);
    ex_redirect_ras_ptr = 4'($urandom);
    ex_redirect_loop_count = 16'($urandom);
    ex_loop_start = 31'($urandom);
    ex_loop_end = 31'($urandom);
    ex_loop_count = 16'($urandom);
  endfunction

  function automatic void scramble_counter();
    ex_update_counter_en = 1'($urandom);
    ex_update_index = 13'($urandom);
    ex_update_counter = 2'($urandom);
    ex_update_taken = 1'($urandom);
  endfunction

  function automatic void scramble_entry();
    ex_update_block = scramble_blocks[$urandom_range(scramble_blocks.size() - 1)];
    ex_update_btb_en = 1'($urandom);
    ex_update_btb_way = 1'($urandom);
    ex_update_btb_valid = 1;
    ex_update_target = 31'($urandom);
    ex_update_end = 4'hf;
    ex_update_kind = 2'($urandom_range(1, 3));
  endfunction

  // A setup takes its count from ex_loop_count alone, so its
  // ex_redirect_loop_count carries other bits.
  function automatic void drive_redirect(redirect_t r);
    ex_redirect_valid = 1;
    ex_redirect_pc = r.pc;
    ex_redirect_history = r.history;
    ex_redirect_ras_ptr = r.ras_ptr;
    ex_redirect_loop_count = r.loop_valid ? ~r.loop_set_count : r.loop_count;
    ex_loop_valid = r.loop_valid;
    ex_loop_start = r.loop_start;
    ex_loop_end = r.loop_end;
    ex_loop_count = r.loop_set_count;
  endfunction

  function automatic void drive_update(update_t u);
    ex_update_valid = 1;
    ex_update_block = u.block;
    ex_update_counter_en = u.counter_en;
    ex_update_index = u.index;
    ex_update_counter = u.counter;
    ex_update_taken = u.taken;
    ex_update_btb_en = u.btb_en;
    ex_update_btb_way = u.btb_way;
    ex_update_btb_valid = u.btb_valid;
    ex_update_target = u.target;
    ex_update_end = u.end_parcel;
    ex_update_kind = u.kind;
    if (scramble && !u.counter_en) begin
      scramble_counter();
      ex_update_counter_en = 0;
    end
    if (scramble && !u.btb_en) begin
      scramble_entry();
      ex_update_btb_en = 0;
    end
    updates_sent++;
  endfunction

  // Junk on every execute input and a response offer, from rst_n until the
  // first edge at which the ports may accept them
  function automatic void drive_poison();
    drive_redirect(poison_redirect);
    drive_update(poison_update);
    updates_sent--;
    ic_rsp_valid = 1;
    ic_rsp_error = 0;
    ic_rsp_data = {8{$urandom}};
  endfunction

  function automatic redirect_t make_redirect(pc_t pc, bit [12:0] history);
    redirect_t r;
    r = '0;
    r.valid = 1;
    r.pc = pc;
    r.history = history;
    r.ras_ptr = arch_ras_ptr;
    r.loop_count = arch_loop_active ? 16'(arch_loop_count) : 16'd0;
    return r;
  endfunction

  // way for an entry of block: the way that holds it, else a free one
  function automatic bit pick_way(block_t block);
    bit [63:0] way0;
    bit [63:0] way1;
    way0 = model.latest_entry(block[6:0], 0);
    way1 = model.latest_entry(block[6:0], 1);
    if (way0[63] && way0[62:43] == block[26:7])
      return 0;
    if (way1[63] && way1[62:43] == block[26:7])
      return 1;
    if (!way0[63])
      return 0;
    if (!way1[63])
      return 1;
    return 1'($urandom_range(1));
  endfunction

  function automatic update_t plant_update(block_t block, bit [3:0] end_parcel, pc_t target, bit [1:0] kind,
                                           bit valid = 1, int way = -1);
    update_t u;
    u = '0;
    u.valid = 1;
    u.block = block;
    u.btb_en = 1;
    u.btb_way = (way < 0) ? 1'b0 : way[0];
    u.pick_way = way < 0;
    u.btb_valid = valid;
    u.target = target;
    u.end_parcel = end_parcel;
    u.kind = kind;
    return u;
  endfunction

  // Execute: follow the program, redirect where fetch went wrong
  function automatic void execute(bundle_t seen, longint e, inout bit redirecting, inout redirect_t redirect,
                                  inout bit updating, inout update_t update);
    decoded_t d;
    control_info_t info;
    pc_t next;
    pc_t last;
    bit outcome;
    bit mispredict;
    bit [12:0] history;
    bit branch;
    bit [1:0] kind;
    bit loop_setup;
    update_t u;

    exec_bundles++;
    if (seen.pc != arch_pc) begin
      fail($sformatf("bundle at %h on the executed path, expected %h", {seen.pc, 1'b0}, {arch_pc, 1'b0}));
      finish_run();
    end
    history = seen.pred[33:21];
    for (int f = 0; f < 5; f++)
      if (seen.fault[f])
        faults_seen[f]++;

    // faults of fetch: execute the bundle again
    if (seen.fault[FAULT_FETCH] || seen.fault[FAULT_CUT]) begin
      redirect = make_redirect(seen.pc, history);
      if (retry_in_place && seen.fault[FAULT_FETCH]) begin
        // the state that the bundle carries, and no new loop setup
        redirect.ras_ptr = seen.pred[37:34];
        redirect.loop_count = seen.loop_count;
      end else if (arch_loop_active && seen.pc >= arch_loop_start && seen.pc <= arch_loop_end) begin
        redirect.loop_valid = 1;
        redirect.loop_start = arch_loop_start;
        redirect.loop_end = arch_loop_end;
        redirect.loop_set_count = 16'(arch_loop_count);
      end
      u = '0;
      if (seen.fault[FAULT_CUT])
        u = plant_update(seen.pred[64:38], 4'd0, '0, 2'd0, 0, seen.pred[3]);
      fault_redirects++;
      if (u.valid) begin
        // The removal goes a cycle ahead of the redirect, so that the fetch
        // after it reads the table without the entry.
        updating = 1;
        update = u;
        wrong_path = 1;
        wrong_path_bundles = (delay_percent > 0 && $urandom_range(99) < delay_percent) ? 1 : 1000;
        wrong_path_deadline = e + ((wrong_path_bundles == 1) ? 40 : 1);
        delayed_redirect = redirect;
        delayed_update = '0;
      end else if (delay_percent > 0 && $urandom_range(99) < delay_percent) begin
        wrong_path = 1;
        wrong_path_bundles = 1;
        wrong_path_deadline = e + 40;
        delayed_redirect = redirect;
        delayed_update = u;
      end else begin
        redirecting = 1;
      end
      return;
    end

    d = image.decode_at(seen.pc);
    next = seen.pc + pc_t'(d.length);
    last = next - pc_t'(1);
    info = image.control.exists(seen.pc) ? image.control[seen.pc] :
           '{kind: CONTROL_NONE, target: '0, pattern: 0, loop_start: '0, loop_end: '0, loop_count: 0};
    outcome = 0;
    branch = 0;
    kind = 2'd0;
    loop_setup = 0;
    case (info.kind)
      CONTROL_COND: begin
        int visit;
        visit = visits.exists(seen.pc) ? visits[seen.pc] : 0;
        visits[seen.pc] = visit + 1;
        outcome = pattern_taken(info.pattern, visit);
        if (outcome)
          next = info.target;
        history = {history[11:0], outcome};
        branch = 1;
        kind = 2'd0;
      end
      CONTROL_JUMP: begin
        outcome = 1;
        next = info.target;
        branch = 1;
        kind = 2'd1;
      end
      CONTROL_CALL: begin
        outcome = 1;
        call_stack.push_back(next);
        arch_ras_ptr++;
        next = info.target;
        branch = 1;
        kind = 2'd2;
      end
      CONTROL_RETURN: begin
        outcome = 1;
        if (call_stack.size() == 0) begin
          fail($sformatf("program returns at %h with no call", {seen.pc, 1'b0}));
          finish_run();
        end
        next = call_stack.pop_back();
        arch_ras_ptr--;
        branch = 1;
        kind = 2'd3;
      end
      CONTROL_LOOP: begin
        loop_setup = 1;
        arch_loop_start = info.loop_start;
        arch_loop_end = info.loop_end;
        arch_loop_count = info.loop_count;
        arch_loop_active = 1;
      end
      default: ;
    endcase
    if (!loop_setup && arch_loop_active && last == arch_loop_end) begin
      if (arch_loop_count > 0) begin
        arch_loop_count--;
        next = arch_loop_start;
      end else begin
        arch_loop_active = 0;
      end
    end

    mispredict = seen.next_pc != next;
    if (mispredict)
      mispredicts++;
    if (mispredict && info.kind == CONTROL_RETURN)
      return_mispredicts++;
    else if (seen.pred[0])
      correct_taken++;
    if (!mispredict && info.kind == CONTROL_RETURN && seen.pred[0])
      returns_predicted++;

    // predictor update
    u = '0;
    if (branch && ((mispredict && train) || (!mispredict && reinforce))) begin
      u.valid = 1;
      u.block = last[30:4];
      u.end_parcel = last[3:0];
      u.kind = kind;
      u.target = next;
      if (info.kind == CONTROL_COND) begin
        u.counter_en = 1;
        u.index = seen.pred[18:6];
        u.counter = seen.pred[20:19];
        u.taken = outcome;
        // a branch that is never taken writes only a counter that is already zero
        if (info.pattern == PATTERN_NEVER && seen.pred[20:19] != 2'd0)
          u.counter_en = 0;
      end
      if (outcome) begin
        u.btb_en = 1;
        u.btb_valid = 1;
        u.btb_way = pick_way(u.block);
      end
      if (!u.counter_en && !u.btb_en)
        u.valid = 0;
    end else if (!branch && mispredict && train && seen.pred[0]) begin
      u = plant_update(seen.pred[64:38], 4'd0, '0, 2'd0, 0, seen.pred[3]);
    end
    // a branch that is never taken, in a block whose entry is another branch: rewrite that entry
    if (reinforce && !mispredict && info.kind == CONTROL_COND && info.pattern == PATTERN_NEVER && !u.valid &&
        seen.pred[2]) begin
      bit [63:0] entry;
      entry = model.latest_entry(last[10:4], seen.pred[3]);
      if (entry[63] && entry[62:43] == last[30:11]) begin
        u = plant_update(last[30:4], entry[11:8], entry[42:12], entry[7:6], 1, seen.pred[3]);
      end
    end
    // the counter now and the entry in the next free cycle
    if (split_updates && u.valid && u.counter_en && u.btb_en) begin
      update_t entry_write;
      entry_write = u;
      entry_write.counter_en = 0;
      update_queue.push_back(entry_write);
      u.btb_en = 0;
    end

    arch_pc = next;
    if (loop_setup || mispredict || ((model.blind || model.issue_blind) && !model.hold)) begin
      redirect = make_redirect(next, history);
      if (loop_setup) begin
        redirect.loop_valid = 1;
        redirect.loop_start = arch_loop_start;
        redirect.loop_end = arch_loop_end;
        redirect.loop_set_count = 16'(arch_loop_count);
        redirect.loop_count = 16'(arch_loop_count);
      end
      if (!mispredict && !loop_setup) begin
        resyncs++;
        // the model lost track of the loop buffer: a loop setup makes its state known again
        if (arch_loop_active && next >= arch_loop_start && next <= arch_loop_end) begin
          redirect.loop_valid = 1;
          redirect.loop_start = arch_loop_start;
          redirect.loop_end = arch_loop_end;
          redirect.loop_set_count = 16'(arch_loop_count);
        end
      end
      if (mispredict && !loop_setup && delay_percent > 0 && $urandom_range(99) < delay_percent) begin
        wrong_path = 1;
        wrong_path_bundles = $urandom_range(1, 2);
        wrong_path_deadline = e + 40;
        delayed_redirect = redirect;
        delayed_update = u;
        return;
      end
      // half the training updates go a cycle ahead of their redirect, so that
      // the new path reads the written table
      if (mispredict && !loop_setup && u.valid && $urandom_range(1)) begin
        updating = 1;
        update = u;
        wrong_path = 1;
        wrong_path_bundles = 1000;
        wrong_path_deadline = e + 1;
        delayed_redirect = redirect;
        delayed_update = '0;
        return;
      end
      redirecting = 1;
    end else if (measure_bubbles && seen.pred[0]) begin
      last_taken_edge = e;
    end
    if (u.valid) begin
      updating = 1;
      update = u;
    end
  endfunction

  function automatic void reset_execute();
    wrong_path = 0;
    update_queue.delete();
    flush_edge = -1;
    arch_valid = 0;
    call_stack.delete();
    arch_ras_ptr = '0;
    arch_loop_active = 0;
    arch_loop_count = 0;
    last_taken_edge = -1;
  endfunction

  // A line read at edge read_edge is charged for every edge up to the one
  // that loads the first bundle needing it, except the edges at which iss_stall
  // held the stages and those that loaded an older bundle. The count includes
  // the read cycle itself.
  function automatic void check_buffer_latency();
    while (model.first_uses.size() > 0) begin
      int read;
      longint read_edge;
      int latency;
      read = model.first_uses.pop_front();
      if (read >= line_reads.size()) begin
        fail($sformatf("buffer fetch %0d since the last flush has no line read", read));
        continue;
      end
      read_edge = line_reads[read];
      if (load_edge - read_edge >= EDGE_HISTORY) begin
        fail($sformatf("line read at edge %0d too far back to measure", read_edge));
        continue;
      end
      latency = int'(load_edge - read_edge) + 1;
      for (longint x = read_edge + 1; x < load_edge; x++)
        if (loaded_at[x % EDGE_HISTORY])
          latency--;
      for (longint x = read_edge + 2; x <= load_edge; x++)
        if (stalled_at[x % EDGE_HISTORY])
          latency--;
      buffer_latency_count++;
      buffer_latency_histogram[latency < 15 ? latency : 15]++;
      if (latency > buffer_latency_max)
        buffer_latency_max = latency;
      if (latency > BUFFER_LATENCY_LIMIT)
        fail($sformatf("loop-buffer read at edge %0d loaded the slot registers at edge %0d: %0d cycles, limit %0d",
                       read_edge, load_edge, latency, BUFFER_LATENCY_LIMIT));
    end
  endfunction

  function automatic void clock_cycle();
    longint e;
    bundle_t seen;
    bit present;
    bit stall;
    bit ready;
    bit request_valid;
    block_t request_block;
    bit response_ready;
    bit redirecting;
    redirect_t redirect;
    bit updating;
    update_t update;
    bit ex_allowed;
    longint first_outstanding;

    e = clk_edges + 1;
    model.begin_edge(e);
    // The register-file models count their read edges, which every clk cycle
    // adds to at most once.
    if (fakeregfile_64x64_hooks::read_edges != read_edges_seen) begin
      if (fakeregfile_64x64_hooks::read_edges != read_edges_seen + 1)
        fail($sformatf("%0d loop-buffer read edges in one clk cycle",
                       fakeregfile_64x64_hooks::read_edges - read_edges_seen));
      read_edges_seen = fakeregfile_64x64_hooks::read_edges;
      line_reads.push_back(clk_edges);
      model.note_read(clk_edges);
      if (bist_first_read < 0)
        bist_first_read = clk_edges;
      bist_last_read = clk_edges;
    end
    if (clk_edges > max_edges) begin
      fail("watchdog: run did not finish");
      finish_run();
    end

    // reset: the cache drops what is in flight, execute waits
    if (!rst_n) begin
      drive_execute_idle();
      ic_rsp_valid = 0;
      ic_rsp_error = 0;
      idle_after_reset = 1;
      drive_poison();
      ic_req_ready = 1'($urandom_range(1));
      iss_stall = stall_forced ? 1'b1 : 1'($urandom_range(1));
      cache_queue.delete();
      response_offered = 0;
      in_flight = 0;
      held_valid = 0;
      present_last = 0;
      line_reads.delete();
      stalled_at[clk_edges % EDGE_HISTORY] = 0;
      loaded_at[clk_edges % EDGE_HISTORY] = 0;
      if (!reset_seen) begin
        reset_seen = 1;
        model.reset_clk_domain();
        reset_execute();
      end
      if (clk_edges >= reset_checks_from) begin
        if (ic_req_valid !== 1'b0 || ic_rsp_ready !== 1'b0 || iss_valid !== 8'h00)
          fail($sformatf("in reset: ic_req_valid %b ic_rsp_ready %b iss_valid %b", ic_req_valid, ic_rsp_ready,
                         iss_valid));
      end
      return;
    end
    reset_seen = 0;
    ex_allowed = e >= clk_release_edge + 3;

    request_valid = ic_req_valid;
    request_block = ic_req_addr;
    response_ready = ic_rsp_ready;
    seen = sample_bundle();
    present = |seen.valid || |seen.fault;
    stalled_at[clk_edges % EDGE_HISTORY] = stalled_last;
    loaded_at[clk_edges % EDGE_HISTORY] = present && !stalled_last;
    if (present && !stalled_last)
      load_edge = clk_edges;

    // interface rules
    if (idle_after_reset && (request_valid || present))
      fail($sformatf("ic_req_valid %b iss_valid %b after rst_n with no redirect yet", request_valid, seen.valid));
    if (e <= clk_release_edge + 2 && response_ready)
      fail($sformatf("ic_rsp_ready high at edge %0d after rst_n", e - clk_release_edge));
    if (held_valid && !bist_window && (!request_valid || request_block != held_block))
      fail($sformatf("request for block %h withdrawn or changed before it was accepted", held_block));
    if (stalled_last && present_last && clk_edges != flush_edge && !bist_window && !same_bundle(seen, seen_last))
      fail("issue outputs changed while iss_stall was high");
    if (quiet_from >= 0 && clk_edges >= quiet_from && (request_valid || seen.valid != 0))
      fail($sformatf("fetch or issue while BIST runs: ic_req_valid %b iss_valid %b", request_valid, seen.valid));
    if (present && traffic_expected)
      last_bundle_edge = e;
    if (traffic_expected && e - last_bundle_edge > 4000) begin
      fail("no bundle issued for 4000 cycles");
      finish_run();
    end

    // cache side
    if (ready_hold > 0) begin
      ready = 0;
      ready_hold--;
    end else begin
      ready = !(ready_low_percent > 0 && $urandom_range(99) < ready_low_percent);
    end
    if (ready_budget == 0)
      ready = 0;
    if (!ready)
      ready_low_cycles++;
    if (!response_offered && cache_queue.size() > 0 && cache_queue[0].due <= e &&
        !(gap_percent > 0 && $urandom_range(99) < gap_percent))
      response_offered = 1;
    if (response_offered) begin
      ic_rsp_valid = 1;
      ic_rsp_error = cache_queue[0].error;
      ic_rsp_data = cache_queue[0].error ? {8{$urandom}} : image.block_data(cache_queue[0].block);
    end else begin
      ic_rsp_valid = 0;
      ic_rsp_error = 0;
      ic_rsp_data = {8{$urandom}};
    end
    ic_req_ready = ready;

    // execute side
    stall = stall_forced || (stall_percent > 0 && $urandom_range(99) < stall_percent);
    iss_stall = stall;
    redirecting = 0;
    updating = 0;
    redirect = '0;
    update = '0;
    if (present && !stall) begin
      bundles_taken++;
      if (trace)
        $display("TRACE %0d bundle pc %h next %h valid %b fault %b pred %h loop %0d%s", e, {seen.pc, 1'b0},
                 {seen.next_pc, 1'b0}, seen.valid, seen.fault, seen.pred, seen.loop_count,
                 e == flush_edge ? " discarded" : "");
      if (e == flush_edge) begin
        bundles_discarded++;
      end else begin
        if (logging) begin
          bundle_log.push_back(seen);
          bundle_log_edge.push_back(e);
        end
        if (model.active) begin
          model.check_bundle(seen, e);
          check_buffer_latency();
        end
        if (hits_forbidden) begin
          hits_checked++;
          if (seen.pred[0] || seen.pred[2])
            fail($sformatf("bundle at %h with taken %b btb_hit %b while the predictor's BIST may run",
                           {seen.pc, 1'b0}, seen.pred[0], seen.pred[2]));
        end
        if (pred_reset_flushed) begin
          pred_reset_checked++;
          if (seen.pred[0] || seen.pred[2] || seen.pred[33:21] != '0 || seen.pred[37:34] != '0)
            fail($sformatf("bundle at %h with PRED_RESET held: taken %b btb_hit %b history %h ras_ptr %0d",
                           {seen.pc, 1'b0}, seen.pred[0], seen.pred[2], seen.pred[33:21], seen.pred[37:34]));
        end
        if (measure_bubbles && last_taken_edge >= 0) begin
          if (int'(e - last_taken_edge - 1) > max_bubbles)
            max_bubbles = int'(e - last_taken_edge - 1);
          taken_measured++;
          last_taken_edge = -1;
        end
        if (exec_on && arch_valid && ex_allowed) begin
          if (wrong_path) begin
            wrong_path_bundles--;
            if (wrong_path_bundles <= 0) begin
              wrong_path = 0;
              redirecting = 1;
              redirect = delayed_redirect;
              if (delayed_update.valid) begin
                updating = 1;
                update = delayed_update;
              end
            end
          end else begin
            execute(seen, e, redirecting, redirect, updating, update);
          end
        end
      end
    end
    if (!redirecting && wrong_path && e >= wrong_path_deadline && e > flush_edge) begin
      wrong_path = 0;
      redirecting = 1;
      redirect = delayed_redirect;
      if (delayed_update.valid && !updating) begin
        updating = 1;
        update = delayed_update;
      end
    end
    if (!redirecting && test_redirect_request && e > flush_edge && ex_allowed && !model.stale_pending) begin
      redirecting = 1;
      redirect = test_redirect;
      test_redirect_request = 0;
      arch_valid = 1;
      arch_pc = test_redirect.pc;
      wrong_path = 0;
      if (test_redirect_fresh) begin
        call_stack.delete();
        arch_ras_ptr = test_redirect.ras_ptr;
        arch_loop_active = 0;
        arch_loop_count = 0;
        test_redirect_fresh = 0;
      end
    end
    if (!redirecting && forced_request && ex_allowed) begin
      redirecting = 1;
      redirect = forced_redirect;
      forced_request = 0;
    end
    if (!updating && update_queue.size() > 0 && ex_allowed) begin
      updating = 1;
      update = update_queue.pop_front();
      if (update.pick_way)
        update.btb_way = pick_way(update.block);
    end
    drive_execute_idle();
    if (redirecting)
      drive_redirect(redirect);
    if (updating)
      drive_update(update);
    if (redirecting)
      idle_after_reset = 0;
    if (e <= clk_release_edge + 2) begin
      drive_poison();
      redirecting = 0;
      updating = 0;
    end

    // transfers at edge e
    first_outstanding = response_sequence;
    if (request_valid && ready) begin
      cache_entry_t entry;
      int latency;
      entry.block = request_block;
      entry.serial = request_sequence++;
      entry.error = 0;
      if (request_block >= armed_start[30:4] && request_block <= armed_end[30:4] && flush_error.exists(request_block) && flush_error[request_block] > 0) begin
        entry.error = 1;
        flush_error[request_block]--;
      end else if (block_error_once.exists(request_block) && block_error_once[request_block] > 0) begin
        entry.error = 1;
        block_error_once[request_block]--;
      end else if (error_percent > 0 && $urandom_range(999) < error_percent) begin
        entry.error = 1;
      end
      if (entry.error)
        error_responses++;
      if (ready_budget > 0)
        ready_budget--;
      if (request_block >= armed_start[30:4] && request_block <= armed_end[30:4] &&
          ready_hold_after.exists(request_block)) begin
        ready_hold = ready_hold_after[request_block];
        ready_hold_after.delete(request_block);
      end
      if (logging) begin
        request_log.push_back(request_block);
        request_log_edge.push_back(e);
      end
      latency = $urandom_range(latency_min, latency_max);
      if (block_latency.exists(request_block))
        latency = block_latency[request_block];
      if (request_block >= armed_start[30:4] && request_block <= armed_end[30:4] && flush_miss.exists(request_block) && flush_miss[request_block] > 0) begin
        latency += flush_miss[request_block];
        flush_miss[request_block] = 0;
      end
      entry.due = e + latency;
      if (entry.due <= last_due)
        entry.due = last_due + 1;
      last_due = entry.due;
      cache_queue.push_back(entry);
      in_flight++;
      requests++;
      if (in_flight > 6)
        fail($sformatf("%0d cache requests in flight", in_flight));
      if (trace)
        $display("TRACE %0d request %h error %b due %0d", e, request_block, entry.error, entry.due);
      model.on_request(request_block, entry.error, entry.serial, e);
    end
    held_valid = request_valid && !ready;
    held_block = request_block;
    if (response_offered && response_ready) begin
      model.on_response(cache_queue[0].serial, cache_queue[0].error, e);
      void'(cache_queue.pop_front());
      response_offered = 0;
      response_sequence++;
      in_flight--;
    end
    if (e == flush_edge) begin
      line_reads.delete();
      if (request_valid && !ready)
        waiting_flushes++;
      model.flush(flush_redirect, request_valid && !ready, first_outstanding, e);
      // every lookup after this edge is made with the predictor in reset
      if (pred_reset_from >= 0 && e > pred_reset_from)
        pred_reset_flushed = 1;
      if (stall_on_setup != '0 && flush_redirect.loop_valid && flush_redirect.loop_start == stall_on_setup) begin
        stall_forced = 1;
        stall_on_setup = '0;
        held_setup = flush_redirect;
      end
      // misses and errors planted in a loop apply once the loop is set up
      if (flush_redirect.loop_valid) begin
        armed_start = flush_redirect.loop_start;
        armed_end = flush_redirect.loop_end;
      end
      wrong_path = 0;
      last_taken_edge = -1;
    end
    if (trace && redirecting)
      $display("TRACE %0d redirect %h history %h ras %0d loop %0d setup %b", e, {redirect.pc, 1'b0},
               redirect.history, redirect.ras_ptr, redirect.loop_count, redirect.loop_valid);
    if (trace && updating)
      $display("TRACE %0d update block %h counter %b idx %h %0d taken %b btb %b way %b valid %b target %h end %0d kind %0d",
               e, update.block, update.counter_en, update.index, update.counter, update.taken, update.btb_en,
               update.btb_way, update.btb_valid, {update.target, 1'b0}, update.end_parcel, update.kind);
    if (redirecting) begin
      flush_edge = e + 1;
      flush_redirect = redirect;
      if (ready_hold_on_redirect > 0 && $urandom_range(99) < 50)
        ready_hold = $urandom_range(1, ready_hold_on_redirect);
    end
    if (updating && !updates_ignored)
      model.update(update, e + 1);
    stalled_last = stall;
    present_last = present;
    seen_last = seen;
  endfunction

  // ring master
  function automatic void ring_cycle();
    if (!ring_rst_n) begin
      ring_in_valid = 0;
      ring_in_data = '0;
      ring_sent.delete();
      ring_sent_edge.delete();
      if (ring_out_valid === 1'b1 && ring_edges > ring_release_edge)
        fail("ring_out_valid while ring_rst_n is low");
      drive_ring_poison();
      return;
    end
    if (ring_out_valid) begin
      if (ring_sent.size() == 0) begin
        fail("ring response with no access");
      end else begin
        ring_access_t a;
        int latency;
        longint sampled;
        a = ring_sent.pop_front();
        sampled = ring_sent_edge.pop_front();
        latency = int'(ring_edges - sampled);
        ring_latency = latency;
        if (latency != 0)
          fail($sformatf("ring response %0d cycles late", latency));
        if (a.id == STREAM_ID && a.address == REG_BIST_STATUS) begin
          status_log.push_back(ring_out_data[14:0]);
          status_log_edge.push_back(sampled);
          status_log_clk.push_back(clk_edges);
        end
        else if (a.id == STREAM_ID && ring_out_data != a.data)
          fail($sformatf("ring register %h reads %h in a stream of reads, expected %h", a.address, ring_out_data,
                         a.data));
        else
          ring_result[a.id] = ring_out_data;
      end
    end
    if (ring_sent.size() > 0 && ring_edges > ring_sent_edge[0]) begin
      fail($sformatf("no ring response to the access of address %h", ring_sent[0].address));
      ring_result[ring_sent[0].id] = 32'hdeadbeef;
      void'(ring_sent.pop_front());
      void'(ring_sent_edge.pop_front());
    end
    ring_in_valid = 0;
    ring_in_data = '0;
    // accesses sampled at the first two edges after the release must be ignored
    if (ring_edges < ring_release_edge + 2) begin
      drive_ring_poison();
      return;
    end
    if (ring_pending.size() == 0 && ring_stream)
      ring_pending.push_back('{write: 0, address: ring_stream_address, data: ring_stream_value, id: STREAM_ID,
                               respond: 1});
    if (ring_pending.size() > 0) begin
      ring_access_t a;
      a = ring_pending.pop_front();
      ring_in_valid = 1;
      ring_in_data = {a.write, a.address, a.data};
      ring_accesses++;
      if (a.respond) begin
        ring_sent.push_back(a);
        ring_sent_edge.push_back(ring_edges + 1);
      end
    end
  endfunction

  // A write that would show if it were taken: clamps off, or both engines started
  function automatic void drive_ring_poison();
    ring_in_valid = 1;
    if (ring_edges % 2)
      ring_in_data = {1'b1, REG_CTRL, 32'h0};
    else
      ring_in_data = {1'b1, REG_BIST_CTRL, 32'h3};
  endfunction

  task automatic ring_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] result);
    int id;
    int guard;
    id = ring_next_id++;
    ring_pending.push_back('{write: write, address: address, data: data, id: id, respond: 1});
    guard = 0;
    while (!ring_result.exists(id)) begin
      @(posedge ring_clk);
      guard++;
      if (guard > 20) begin
        fail($sformatf("ring access to %h never answered", address));
        result = '0;
        return;
      end
    end
    result = ring_result[id];
    ring_result.delete(id);
  endtask

  task automatic ring_write(bit [7:0] address, bit [31:0] data, bit [31:0] expected = 32'hffffffff);
    bit [31:0] result;
    ring_access(1, address, data, result);
    if (expected != 32'hffffffff && result != expected)
      fail($sformatf("ring write %h to %h returned %h, expected %h", data, address, result, expected));
  endtask

  // Sends a write at the ring master's next free cycle and returns the time of
  // the ring_clk edge that samples it.
  task automatic ring_write_sampled(bit [7:0] address, bit [31:0] data, output realtime edge_time);
    ring_pending.push_back('{write: 1, address: address, data: data, id: ring_next_id++, respond: 1});
    do begin
      @(negedge ring_clk);
      #(1ps);
    end while (ring_pending.size() > 0);
    edge_time = $realtime - 1ps + ring_half_ps * 1ps;
  endtask

  // reads of one register at every free ring cycle
  function automatic void ring_stream_on(bit [7:0] address, bit [31:0] value = '0);
    ring_stream_address = address;
    ring_stream_value = value;
    ring_stream = 1;
  endfunction

  task automatic ring_read(bit [7:0] address, output bit [31:0] result);
    ring_access(0, address, '0, result);
  endtask

  task automatic ring_expect(bit [7:0] address, bit [31:0] expected, bit [31:0] mask = 32'hffffffff);
    bit [31:0] result;
    ring_read(address, result);
    if ((result & mask) != (expected & mask))
      fail($sformatf("ring register %h reads %h, expected %h (mask %h)", address, result, expected, mask));
  endtask

  task automatic wait_clk(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_ring(int n);
    repeat (n) @(posedge ring_clk);
  endtask

  // a redirect from the test, which execute then follows
  task automatic start_at(pc_t pc, bit [12:0] history = '0, bit [3:0] ras_ptr = '0);
    int guard;
    test_redirect = '0;
    test_redirect.valid = 1;
    test_redirect.pc = pc;
    test_redirect.history = history;
    test_redirect.ras_ptr = ras_ptr;
    // execute may still be on the old path until the redirect goes out
    test_redirect_fresh = 1;
    test_redirect_request = 1;
    guard = 0;
    while (test_redirect_request) begin
      @(posedge clk);
      guard++;
      if (guard > 200) begin
        fail("test redirect was never sent");
        return;
      end
    end
    traffic_expected = 1;
    last_bundle_edge = clk_edges;
  endtask

  // a redirect from the test on the path that execute is on
  task automatic send_redirect(redirect_t r);
    int guard;
    test_redirect = r;
    test_redirect_request = 1;
    guard = 0;
    while (test_redirect_request || clk_edges <= flush_edge) begin
      @(posedge clk);
      guard++;
      if (guard > 200) begin
        fail("test redirect was never sent");
        return;
      end
    end
  endtask

  // a redirect driven at the next clk edge, whatever is pending
  task automatic force_redirect(redirect_t r);
    forced_redirect = r;
    forced_request = 1;
    while (forced_request)
      @(posedge clk);
  endtask

  function automatic void clear_logs();
    bundle_log.delete();
    bundle_log_edge.delete();
    request_log.delete();
    request_log_edge.delete();
  endfunction

  function automatic int requests_for(block_t block, longint from_edge = 0);
    int count;
    count = 0;
    foreach (request_log[i])
      if (request_log[i] == block && request_log_edge[i] >= from_edge)
        count++;
    return count;
  endfunction

  task automatic run_bundles(int n);
    int target;
    target = exec_bundles + n;
    while (exec_bundles < target)
      @(posedge clk);
  endtask

  // both resets from time zero, then the ring registers' reset values
  task automatic power_on();
    rst_n = 1;
    ring_rst_n = 1;
    #(100ps);
    rst_n = 0;
    ring_rst_n = 0;
    reset_checks_from = 3;
    bench_ready = 1;
    ring_ready = 1;
    wait_ring(6);
    @(posedge ring_clk);
    #(2ns);
    ring_rst_n = 1;
    ring_release_edge = ring_edges;
    @(posedge clk);
    #(clk_half_ps * 0.5ps);
    rst_n = 1;
    clk_release_edge = clk_edges;
    wait_ring(3);
    ring_expect(REG_ID, ID_VALUE);
    ring_expect(REG_CTRL, CTRL_RESET);
    ring_expect(REG_BIST_CTRL, 32'h0);
    ring_expect(REG_BIST_STATUS, 32'h0);
  endtask

  // March C- through the ring, then the result
  task automatic run_bist(bit top, bit pred, bit status_visible = 1, bit [3:0] pred_fail_map = '0);
    bit [31:0] status;
    bit [31:0] want;
    longint start_edge;
    longint elapsed;
    bit busy_seen;
    ring_write(REG_BIST_CTRL, 32'h0);
    ring_write(REG_BIST_CTRL, {30'h0, pred, top});
    start_edge = clk_edges;
    bist_start_edge = clk_edges;
    busy_seen = 0;
    want = '0;
    if (top)
      want[1] = 1;
    if (pred && status_visible)
      want[4] = 1;
    if (!status_visible && !top) begin
      // the clamp hides the predictor's status: wait out the longest run, looking for leaks
      while (clk_edges - start_edge < 3200) begin
        ring_read(REG_BIST_STATUS, status);
        if (status[14:3] != '0)
          fail($sformatf("predictor BIST status %h seen through PRED_STATUS_ISO", status));
      end
      ring_write(REG_BIST_CTRL, 32'h0);
      model.clear_tables(clk_edges);
      return;
    end
    forever begin
      ring_read(REG_BIST_STATUS, status);
      if ((top && status[0]) || (pred && status[3]))
        busy_seen = 1;
      // Power-up polls for PRED_DONE alone as the end of the run, so a done
      // bit never reads together with its busy bit.
      if ((status[0] && status[1]) || (status[3] && status[4]))
        fail($sformatf("BIST done while busy, status %h", status));
      if (!status_visible && status[14:3] != '0)
        fail($sformatf("predictor BIST status %h seen through PRED_STATUS_ISO", status));
      // busy can read 0 for a few ring cycles after the start
      if (busy_seen && (status & want) == want && !(top && status[0]) && !(pred && status_visible && status[3]))
        break;
      if (clk_edges - start_edge > 6000) begin
        fail($sformatf("BIST did not finish, status %h", status));
        break;
      end
    end
    elapsed = clk_edges - start_edge;
    if (!busy_seen)
      fail("BIST busy never seen");
    if (status[2] || status[10:6] != '0 || status[5] != (|pred_fail_map) || status[14:11] != pred_fail_map)
      fail($sformatf("BIST status %h, expected predictor fail map %b", status, pred_fail_map));
    if (top && elapsed > 1500 + 120)
      fail($sformatf("top BIST took %0d cycles", elapsed));
    if (pred && elapsed > 2800 + 120)
      fail($sformatf("predictor BIST took %0d cycles", elapsed));
    $display("bist top %0d pred %0d: status %h after %0d clk cycles", top, pred, status, elapsed);
    ring_write(REG_BIST_CTRL, 32'h0);
    if (pred)
      model.clear_tables(clk_edges);
    if (top)
      model.clear_lines();
  endtask

  // the usual start: tables cleared by BIST, predictor clamps off
  task automatic bring_up(bit predictor);
    image.check();
    power_on();
    ring_write(REG_CTRL, CTRL_LB_ENABLE | CTRL_PRED_ISO, CTRL_LB_ENABLE | CTRL_PRED_ISO);
    run_bist(1, 1);
    model.active = 1;
    model.iso = 1;
    if (predictor) begin
      ring_write(REG_CTRL, CTRL_LB_ENABLE, CTRL_LB_ENABLE);
      wait_clk(8);
      model.iso = 0;
    end
  endtask

  // CTRL changed in traffic: the model waits for execute's next redirect
  task automatic set_control(bit [31:0] ctrl);
    model.begin_change("CTRL write");
    ring_write(REG_CTRL, ctrl, ctrl);
    wait_clk(8);
    model.set_iso(ctrl[0]);
    model.lb_enable = ctrl[3];
    model.end_change();
  endtask

  // stop the front end with a BIST in mid-traffic, then start it again at pc
  task automatic bist_in_traffic(bit top, bit pred, pc_t restart, bit [3:0] pred_fail_map = '0);
    exec_on = 0;
    traffic_expected = 0;
    model.active = 0;
    wait_clk(4);
    bist_window = 1;
    bist_start_edge = -1;
    fork
      run_bist(top, pred, 1, pred_fail_map);
      begin
        while (bist_start_edge < 0)
          @(posedge clk);
        wait_clk(12);
        quiet_from = clk_edges;
      end
    join
    wait_clk(10);
    quiet_from = -1;
    model.restart();
    bist_window = 0;
    exec_on = 1;
    start_at(restart);
  endtask

  task automatic plant_all(plant_t plants[$]);
    foreach (plants[i])
      update_queue.push_back(plant_update(plants[i].block, plants[i].end_parcel, plants[i].target,
                                          plants[i].kind));
    while (update_queue.size() > 0)
      @(posedge clk);
    wait_clk(4);
  endtask

  // rst_n low for edges rising edges of clk, starting anywhere in the first half of a cycle
  task automatic pulse_clk_reset(int edges, bit hold_stall = 0);
    @(posedge clk);
    #((clk_half_ps * ($urandom_range(10, 90))) * 0.01ps);
    clk_reset_now(edges, hold_stall);
  endtask

  task automatic clk_reset_now(int edges, bit hold_stall = 0);
    assert_clk_reset(hold_stall);
    repeat (edges) @(posedge clk);
    #(clk_half_ps * 0.5ps);
    release_clk_reset();
  endtask

  task automatic assert_clk_reset(bit hold_stall = 0);
    traffic_expected = 0;
    bench_ready = 1;
    if (hold_stall)
      stall_forced = 1;
    rst_n = 0;
    reset_checks_from = clk_edges + 1;
    #(1ps);
    if (ic_req_valid !== 1'b0 || ic_rsp_ready !== 1'b0 || iss_valid !== 8'h00)
      fail($sformatf("outputs not low as rst_n falls: ic_req_valid %b ic_rsp_ready %b iss_valid %b",
                     ic_req_valid, ic_rsp_ready, iss_valid));
  endtask

  function automatic void release_clk_reset();
    rst_n = 1;
    clk_release_edge = clk_edges;
  endfunction

  task automatic pulse_ring_reset(int edges);
    @(posedge ring_clk);
    #(($urandom_range(5, 45)) * 100ps);
    ring_reset_now(edges);
  endtask

  task automatic ring_reset_now(int edges);
    ring_ready = 1;
    if (ring_stream && ring_stream_address == REG_CTRL)
      ring_stream_value = CTRL_RESET;
    ring_rst_n = 0;
    ring_release_edge = ring_edges + 1;
    repeat (edges) @(posedge ring_clk);
    #(2ns);
    ring_rst_n = 1;
    ring_release_edge = ring_edges;
  endtask

  // Junk writes go out for the first two edges after the release, so this
  // read is sampled at the third and answered at the fourth.
  task automatic ring_first_access();
    bit [31:0] result;
    if (ring_edges != ring_release_edge)
      fail("ring reset release out of step");
    ring_access(0, REG_CTRL, '0, result);
    #(1ps);
    if (ring_edges != ring_release_edge + 4)
      fail($sformatf("first ring access after reset answered at edge %0d after the release",
                     ring_edges - ring_release_edge - 1));
    if (result != CTRL_RESET)
      fail($sformatf("first ring access after reset read CTRL %h", result));
  endtask

  function automatic void finish_run();
    int minimum;
    minimum = 200;
    if (test_name == "resets" || test_name == "ring" || test_name == "errors" || test_name == "badcut" ||
        test_name == "cold")
      minimum = 100;
    $display("run %s: %0d clk cycles, %0d bundles taken, %0d checked by the model, %0d unchecked, %0d discarded",
             test_name, clk_edges, bundles_taken, model.checked, model.unchecked, bundles_discarded);
    $display("execute: %0d bundles, %0d mispredicts, %0d correct taken, %0d fault redirects, %0d resyncs, %0d updates",
             exec_bundles, mispredicts, correct_taken, fault_redirects, resyncs, updates_sent);
    $display("cache: %0d requests, %0d errors, %0d cycles of ready low, %0d flushes met a waiting request",
             requests, error_responses, ready_low_cycles, waiting_flushes);
    $display("model: %0d cache fetches, %0d buffer fetches, %0d taken predictions, %0d loop-backs, %0d blind",
             model.cache_fetches, model.buffer_fetches, model.taken_predictions, model.loop_backs,
             model.blind_events);
    $display("faults: fetch %0d illegal %0d oversize %0d slot %0d cut %0d; ring accesses %0d, latency %0d",
             faults_seen[0], faults_seen[1], faults_seen[2], faults_seen[3], faults_seen[4], ring_accesses,
             ring_latency);
    $display("loop buffer: %0d line reads measured, %0d behind a later fetch, at most %0d cycles (by cycles: %p)",
             buffer_latency_count, model.reads_behind_later, buffer_latency_max, buffer_latency_histogram);
    if (model.buffer_fetches > 0 && buffer_latency_count == 0)
      fail($sformatf("%0d buffer fetches and no line read measured", model.buffer_fetches));
    if (model.checked < minimum)
      fail($sformatf("only %0d bundles checked", model.checked));
    errors += model.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // runs

  // Code of most runs sits high, so that targets and addresses use the upper bits
  function automatic block_t first_block(string name);
    case (name)
      "stream": return 27'h2aa8800;
      "redirects": return 27'h5550800;
      "loops": return 27'h7fe0800;
      "ready": return 27'h3c3c800;
      "updates": return 27'h0f0f800;
      "resets": return 27'h1fff800;
      "power": return 27'h6000800;
      "badcut": return 27'h4924800;
      "ring": return 27'h36d8800;
      "errors": return 27'h7c01800;
      default: return 27'h0000080;
    endcase
  endfunction

  task automatic run_workload();
    pc_t start;
    longint window_edge;
    int window_bundles;
    int window_updates;
    int window_mispredicts;
    builder.full_bundles = 1;
    builder.weight_none = 0;
    builder.weight_never = 25;
    builder.weight_taken = 40;
    builder.weight_jump = 15;
    builder.weight_call = 20;
    builder.weight_alternate = 0;
    builder.make_functions(6);
    start = builder.prologue(builder.branchy(120));
    bring_up(1);
    plant_all(builder.plants);
    latency_min = 2;
    latency_max = 2;
    exec_on = 1;
    train = 1;
    reinforce = 1;
    split_updates = 1;
    start_at(start);
    run_bundles(1600);
    window_edge = clk_edges;
    window_bundles = exec_bundles;
    window_updates = updates_sent;
    window_mispredicts = mispredicts;
    // the steady window, for the power run
    $display("FIGURE workload_start_ns %0d", longint'($realtime / 1ns));
    measure_bubbles = 1;
    run_bundles(3000);
    measure_bubbles = 0;
    $display("FIGURE workload_end_ns %0d", longint'($realtime / 1ns));
    $display("workload window: %0d cycles, %0d bundles, %0d updates, %0d mispredicts",
             clk_edges - window_edge, exec_bundles - window_bundles, updates_sent - window_updates,
             mispredicts - window_mispredicts);
    $display("FIGURE taken_branch_bubbles %0d", max_bubbles);
    $display("workload: %0d taken branches measured", taken_measured);
    if (taken_measured < 300)
      fail("too few predicted taken branches in the workload");
    predictor_checks(start);
  endtask

  // A stall held at the request cap leaves the PC with no lookup to make, so
  // the predictor's gated clock must stay still at its macros.
  task automatic check_stalled_clock();
    int requests_then;
    longint edges_then;
    stall_forced = 1;
    requests_then = -1;
    while (requests_then != requests || wrong_path || update_queue.size() > 0) begin
      requests_then = requests;
      wait_clk(12);
    end
    edges_then = fakeregfile_128x64_hooks::clock_edges;
    wait_clk(40);
    if (fakeregfile_128x64_hooks::clock_edges != edges_then)
      fail($sformatf("%0d predictor macro clock edges in 40 cycles with the front end stalled",
                     fakeregfile_128x64_hooks::clock_edges - edges_then));
    stall_forced = 0;
  endtask

  // Code in the top 4 KB of the address space has the tag of an all-ones BTB
  // word, which two march elements read. A predictor BIST behind
  // PRED_STATUS_ISO leaves fetch running there, and no bundle may be
  // predicted from the BTB while it runs. Without training nothing hits
  // before or after it either.
  task automatic hidden_bist(pc_t high, pc_t resume);
    train = 0;
    reinforce = 0;
    start_at(high);
    run_bundles(100);
    model.begin_change("predictor BIST behind PRED_STATUS_ISO");
    ring_write(REG_CTRL, CTRL_LB_ENABLE | CTRL_STATUS_ISO, CTRL_LB_ENABLE | CTRL_STATUS_ISO);
    hits_checked = 0;
    hits_forbidden = 1;
    run_bist(0, 1, 0);
    hits_forbidden = 0;
    ring_write(REG_CTRL, CTRL_LB_ENABLE, CTRL_LB_ENABLE);
    wait_clk(8);
    model.end_change();
    if (hits_checked < 1000)
      fail($sformatf("only %0d bundles checked while the hidden predictor BIST ran", hits_checked));
    train = 1;
    reinforce = 1;
    start_at(resume);
  endtask

  // One bad read in each macro named: after the next write of zeros to row,
  // the next read of row returns bit_index set. The march writes row 0 first
  // and reads it first in its second element, so only that read can see the
  // fault.
  function automatic void plant_read_upsets(string macros[$], int row, int bit_index);
    fakeregfile_128x64_hooks::upset_macros = macros;
    fakeregfile_128x64_hooks::upset_row = row;
    fakeregfile_128x64_hooks::upset_bit = bit_index;
    fakeregfile_128x64_hooks::upset_reads = 0;
    fakeregfile_128x64_hooks::upset_plan++;
  endfunction

  // After the steady window: the predictor's clock under a stall, the return
  // stack through deep calls, the predictor in reset, a hidden BIST under
  // fetch, and the tables and a bad read in the last BIST, all with junk on
  // the execute fields that no valid bit or enable qualifies
  task automatic predictor_checks(pc_t start);
    pc_t chain;
    pc_t high;
    int chain_checked;
    int chain_returns;
    check_stalled_clock();

    // Filling sets that already hold two branch blocks costs whole blocks of
    // one-parcel padding, so the chain may share them and evict entries.
    builder.limit_sets = 0;
    chain = builder.caller(builder.call_chain(20));

    // region() moves on by 2 to 37 blocks, so this code lies in the top 4 KB
    builder.high_block = 27'h7ffff7e;
    high = builder.straight(20);
    image.check();
    foreach (image.blocks[block])
      scramble_blocks.push_back(block);
    scramble = 1;

    // a chain of 20 calls wraps the stack, from a few restored pointers
    chain_checked = model.checked;
    chain_returns = returns_predicted;
    delay_percent = 20;
    stall_percent = 10;
    for (int k = 0; k < 4; k++) begin
      start_at(chain, 13'($urandom), 4'($urandom));
      run_bundles(250);
    end
    delay_percent = 0;
    stall_percent = 0;
    $display("call chain: %0d bundles checked, %0d returns predicted", model.checked - chain_checked,
             returns_predicted - chain_returns);
    if (returns_predicted - chain_returns < 100)
      fail($sformatf("only %0d returns predicted in the call chain", returns_predicted - chain_returns));

    // PRED_RESET held, clamps off
    start_at(start);
    run_bundles(200);
    train = 0;
    reinforce = 0;
    model.begin_change("PRED_RESET");
    ring_write(REG_CTRL, CTRL_LB_ENABLE | CTRL_PRED_RESET, CTRL_LB_ENABLE | CTRL_PRED_RESET);
    pred_reset_from = clk_edges + 4;
    run_bundles(250);
    pred_reset_from = -1;
    pred_reset_flushed = 0;
    ring_write(REG_CTRL, CTRL_LB_ENABLE, CTRL_LB_ENABLE);
    wait_clk(8);
    model.end_change();
    if (pred_reset_checked < 100)
      fail($sformatf("only %0d bundles checked with PRED_RESET held", pred_reset_checked));
    train = 1;
    reinforce = 1;
    run_bundles(300);

    hidden_bist(high, start);
    run_bundles(300);

    // both engines in traffic, with one bad read of gshare macro 0 and one of
    // BTB way 1; nothing trained before them may hit after
    plant_read_upsets('{"g_gshare[0].", "g_btb[1]."}, 0, $urandom_range(63));
    bist_in_traffic(1, 1, start, 4'b1001);
    if (fakeregfile_128x64_hooks::upset_reads != 2)
      fail($sformatf("%0d of the 2 planted read upsets applied", fakeregfile_128x64_hooks::upset_reads));
    run_bundles(600);
  endtask

  task automatic run_stream();
    pc_t start;
    longint first_edge;
    int first_count;
    real rate;
    start = builder.straight(3000);
    bring_up(1);
    latency_min = 4;
    latency_max = 4;
    exec_on = 1;
    start_at(start);
    run_bundles(150);
    first_edge = clk_edges;
    first_count = bundles_taken;
    run_bundles(2000);
    rate = real'(bundles_taken - first_count) / real'(clk_edges - first_edge);
    $display("FIGURE bundles_per_cycle %0.3f", rate);
    latency_min = 1;
    latency_max = 4;
    gap_percent = 20;
    ready_low_percent = 20;
    stall_percent = 20;
    run_bundles(700);
  endtask

  task automatic run_redirects();
    pc_t start;
    builder.weight_none = 20;
    builder.weight_never = 10;
    builder.weight_taken = 20;
    builder.weight_jump = 10;
    builder.weight_call = 20;
    builder.weight_alternate = 20;
    builder.limit_sets = 0;
    builder.make_functions(8);
    builder.functions.push_back(builder.call_chain(16));
    start = builder.prologue(builder.branchy(90));
    bring_up(1);
    plant_all(builder.plants);
    latency_min = 1;
    latency_max = 4;
    gap_percent = 10;
    stall_percent = 15;
    delay_percent = 20;
    exec_on = 1;
    reinforce = 1;
    start_at(start);
    run_bundles(7000);
    stall_percent = 0;
    gap_percent = 0;
    delay_percent = 0;
    run_bundles(2000);
    if (mispredicts < 50)
      fail("too few mispredicts in the redirect run");
  endtask

  function automatic void loop_cache_setup();
    foreach (builder.loops[i]) begin
      loop_info_t info;
      info = builder.loops[i];
      for (block_t b = info.start[30:4]; b <= info.loop_end[30:4]; b++)
        block_latency[b] = (info.blocks == 8) ? 4 : 1;
    end
  endfunction

  // Stop at the setup of the loop, let its first pass fill the lines, then set
  // it up again with a late error response on the second block. The cache
  // takes no request for 30 cycles after that block's, so a redirect back to
  // the loop start waits, and once taken it picks the block from the buffer
  // before the error response has given the block's requested flag back. That
  // buffer fetch reads an unwritten line.
  task automatic unwritten_line(loop_info_t info);
    redirect_t again;
    block_t second;
    int guard;
    int errors_then;
    errors_then = faults_seen[FAULT_FETCH];
    second = info.start[30:4] + 27'd1;
    stall_on_setup = info.start;
    guard = 0;
    while (stall_on_setup != '0) begin
      @(posedge clk);
      guard++;
      if (guard > 20000) begin
        fail($sformatf("loop at %h was never set up", {info.start, 1'b0}));
        stall_on_setup = '0;
        return;
      end
    end
    wait_clk(40);
    flush_error[second] = 1;
    flush_miss[second] = 60;
    ready_hold_after[second] = 30;
    send_redirect(held_setup);
    guard = 0;
    while (!(held_valid && held_block == second + 27'd1) && guard < 100) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 100)
      fail($sformatf("no request for block %h held by ic_req_ready", second + 27'd1));
    // the loop start's response taken, so that its line is written
    while (!(cache_queue.size() > 0 && cache_queue[0].block == second) && guard < 200) begin
      @(posedge clk);
      guard++;
    end
    // no loop-back, so the block is fetched once on the new path
    again = held_setup;
    again.loop_valid = 0;
    again.loop_count = 0;
    send_redirect(again);
    stall_forced = 0;
    run_bundles(100);
    if (faults_seen[FAULT_FETCH] == errors_then)
      fail("no FETCH_ERROR from a loop line left unwritten by an error response");
  endtask

  // A redirect with a loop setup waits behind a request that ic_req_ready
  // holds, and three cycles later a redirect to the loop start without a
  // setup replaces it. The setup must still take effect when the redirect is
  // taken, with the later redirect's count: three loop-backs, with blocks s
  // and s + 1 from the cache once. Nothing is written from block s - 4 on, so
  // every parcel is a bundle.
  task automatic replaced_setup(block_t s);
    redirect_t r;
    pc_t first;
    pc_t last;
    longint release_edge;
    int guard;
    int backs;
    first = {s, 4'd2};
    last = {s + 27'd1, 4'd9};
    exec_on = 0;
    clear_logs();
    logging = 1;

    // two requests accepted, the third held
    ready_budget = 2;
    r = '0;
    r.valid = 1;
    r.pc = {s - 27'd4, 4'd0};
    force_redirect(r);
    guard = 0;
    while (!(held_valid && held_block == s - 27'd2) && guard < 100) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 100)
      fail($sformatf("no request for block %h held by ic_req_ready", s - 27'd2));

    r.pc = first;
    r.loop_valid = 1;
    r.loop_start = first;
    r.loop_end = last;
    r.loop_set_count = 16'd5;
    force_redirect(r);
    wait_clk(2);
    r = '0;
    r.valid = 1;
    r.pc = first;
    r.loop_count = 16'd3;
    force_redirect(r);
    wait_clk(12);
    release_edge = clk_edges;
    ready_budget = -1;
    wait_clk(250);

    backs = 0;
    foreach (bundle_log[i])
      if (bundle_log[i].pred[1]) begin
        if (bundle_log[i].pc != last || bundle_log[i].next_pc != first ||
            bundle_log[i].loop_count != 16'(3 - backs))
          fail($sformatf("loop-back from %h to %h with count %0d, expected from %h to %h with count %0d",
                         {bundle_log[i].pc, 1'b0}, {bundle_log[i].next_pc, 1'b0}, bundle_log[i].loop_count,
                         {last, 1'b0}, {first, 1'b0}, 3 - backs));
        backs++;
      end
    if (backs != 3 || requests_for(s, release_edge) != 1 || requests_for(s + 27'd1, release_edge) != 1)
      fail($sformatf("loop setup lost when a redirect replaced it while it waited for ic_req_ready: %0d loop-backs at %h (expected 3), blocks %h and %h requested %0d and %0d times (expected once each)",
                     backs, {last, 1'b0}, s, s + 27'd1, requests_for(s, release_edge),
                     requests_for(s + 27'd1, release_edge)));
    logging = 0;
  endtask

  // After replaced_setup: a redirect with the setup of another loop waits
  // behind a held request when a top BIST starts. The run drops the redirect
  // with its setup, so a redirect without a setup afterwards loops in the
  // first loop again, with its own count.
  task automatic dropped_setup(block_t s);
    redirect_t r;
    pc_t first;
    pc_t last;
    int guard;
    int backs;
    first = {s, 4'd2};
    last = {s + 27'd1, 4'd9};
    ready_budget = 0;
    guard = 0;
    while (!held_valid && guard < 100) begin
      @(posedge clk);
      guard++;
    end
    if (!held_valid)
      fail("no request held by ic_req_ready before the BIST");
    model.active = 0;
    bist_window = 1;
    r = '0;
    r.valid = 1;
    r.pc = {s + 27'd4, 4'd5};
    r.loop_valid = 1;
    r.loop_start = r.pc;
    r.loop_end = {s + 27'd5, 4'd3};
    r.loop_set_count = 16'd4;
    force_redirect(r);
    // The held request is let go while the engine runs. One that ready holds
    // past the run's end is taken afterwards and fetch goes on from it with no
    // redirect, which the interface does not allow.
    bist_start_edge = -1;
    fork
      run_bist(1, 0);
      begin
        while (bist_start_edge < 0)
          @(posedge clk);
        wait_clk(100);
        ready_budget = -1;
      end
    join
    wait_clk(20);
    bist_window = 0;

    // the run cleared the loop buffer's flags
    model.restart();
    model.clear_lines();
    clear_logs();
    logging = 1;
    r = '0;
    r.valid = 1;
    r.pc = first;
    r.loop_count = 16'd2;
    force_redirect(r);
    wait_clk(200);
    backs = 0;
    foreach (bundle_log[i])
      if (bundle_log[i].pred[1]) begin
        if (bundle_log[i].pc != last || bundle_log[i].next_pc != first ||
            bundle_log[i].loop_count != 16'(2 - backs))
          fail($sformatf("loop-back from %h to %h with count %0d after a BIST dropped a pending setup, expected from %h to %h with count %0d",
                         {bundle_log[i].pc, 1'b0}, {bundle_log[i].next_pc, 1'b0}, bundle_log[i].loop_count,
                         {last, 1'b0}, {first, 1'b0}, 2 - backs));
        backs++;
      end
    if (backs != 2)
      fail($sformatf("%0d loop-backs after a BIST dropped a pending redirect with a loop setup, expected 2 in the earlier loop",
                     backs));
    logging = 0;
    exec_on = 1;
  endtask

  // A three-block loop whose first request for its second block gets an
  // error response. Execute retries each FETCH_ERROR bundle in place, with the
  // history, stack pointer and count that the bundle carries and no new loop
  // setup, so the block must be requested from the cache again and not read
  // from its unwritten loop-buffer line.
  task automatic error_retry(loop_info_t info);
    block_t failed;
    pc_t retry_pc;
    longint retry_flush;
    bit retrying;
    bit entered;
    int retries;
    int good;
    int seen;
    int guard;
    failed = info.start[30:4] + 27'd1;
    flush_error[failed] = 1;
    retry_in_place = 1;
    clear_logs();
    logging = 1;
    start_at(info.entry);
    retrying = 0;
    entered = 0;
    retries = 0;
    good = 0;
    seen = 0;
    guard = 0;
    while (guard < 8000 && !(entered && !arch_loop_active)) begin
      @(posedge clk);
      guard++;
      if (arch_loop_active)
        entered = 1;
      while (seen < bundle_log.size()) begin
        bundle_t b;
        b = bundle_log[seen];
        seen++;
        if (b.fault[FAULT_FETCH]) begin
          if (retrying && b.pc == retry_pc)
            fail($sformatf("FETCH_ERROR again at %h when execute retried it in place after an error response in the loop's first pass: block %h requested %0d times since the retry",
                           {b.pc, 1'b0}, failed, requests_for(failed, retry_flush + 1)));
          retries++;
          retry_pc = b.pc;
          // execute answers the bundle taken at this edge with the redirect
          retry_flush = bundle_log_edge[seen - 1] + 1;
          retrying = 1;
        end else if (b.pc[30:4] == failed && b.valid != 0) begin
          good++;
          retrying = 0;
        end
      end
      // a retry with a loop setup ends a livelock
      if (retries >= 3)
        retry_in_place = 0;
    end
    if (guard >= 8000)
      fail("the loop with an error response in its first pass never ended");
    if (retries == 0 || requests_for(failed) < 2 || good == 0)
      fail($sformatf("error response in the loop's first pass: %0d FETCH_ERROR bundles, block %h requested %0d times, %0d good bundles from it",
                     retries, failed, requests_for(failed), good));
    retry_in_place = 0;
    logging = 0;
  endtask

  task automatic run_loops();
    pc_t start;
    pc_t free;
    int blocks[$];
    int counts[$];
    bit skips[$];
    loop_info_t info;
    blocks = '{1, 1, 2, 2, 3, 4, 1, 4, 8, 3, 3};
    counts = '{0, 1, 2, 100, 1, 2, 100, 3, 3, 4, 5};
    skips = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1};
    start = builder.loop_sequence(blocks, counts, skips);
    // a loop outside the sequence, which goes back to its start
    info = builder.loop(3, 50);
    void'(builder.closing_jump(start));
    free = builder.region(0);
    builder.high_block = free[30:4] + 27'd40;
    bring_up(1);
    loop_cache_setup();
    // the first pass of the four-block loop misses for 20 cycles
    info = builder.loops[7];
    flush_miss[info.start[30:4]] = 20;
    // an error response inside a three-block loop
    info = builder.loops[9];
    flush_error[info.start[30:4] + 27'd1] = 1;
    latency_min = 1;
    latency_max = 3;
    exec_on = 1;
    plant_all(builder.plants);
    replaced_setup(free[30:4] + 27'd4);
    dropped_setup(free[30:4] + 27'd4);
    start_at(start);
    run_bundles(1500);
    unwritten_line(builder.loops[5]);
    error_retry(builder.loops[11]);
    // the same loops with a 20-cycle first pass everywhere, then with the loop buffer off
    foreach (builder.loops[i]) begin
      info = builder.loops[i];
      flush_miss[info.start[30:4]] = 20;
    end
    run_bundles(1200);
    stall_percent = 20;
    run_bundles(800);
    stall_percent = 0;
    set_control(32'h0);
    run_bundles(900);
    set_control(CTRL_LB_ENABLE);
    run_bundles(300);
    if (model.buffer_fetches < 300)
      fail($sformatf("only %0d loop-buffer fetches", model.buffer_fetches));
    if (faults_seen[FAULT_FETCH] == 0)
      fail("the error response inside a loop gave no FETCH_ERROR");
  endtask

  task automatic run_ready();
    pc_t start;
    pc_t main;
    pc_t loops_start;
    int blocks[$];
    int counts[$];
    bit skips[$];
    builder.weight_alternate = 15;
    builder.make_functions(6);
    blocks = '{1, 2, 3, 5};
    counts = '{3, 2, 4, 2};
    skips = '{0, 0, 0, 0};
    main = builder.branchy(70);
    loops_start = builder.loop_sequence(blocks, counts, skips, main);
    start = builder.prologue(main);
    // the branchy trace closes on itself; send it through the loops every time
    foreach (image.control[pc])
      if (image.control[pc].kind == CONTROL_JUMP && image.control[pc].target == main && pc < loops_start)
        image.set_target(pc, loops_start);
    bring_up(1);
    plant_all(builder.plants);
    latency_min = 1;
    latency_max = 4;
    ready_low_percent = 35;
    ready_hold_on_redirect = 4;
    stall_percent = 10;
    exec_on = 1;
    reinforce = 1;
    start_at(start);
    run_bundles(8000);
    if (waiting_flushes < 5)
      fail($sformatf("only %0d redirects met a request waiting for ready", waiting_flushes));
  endtask

  task automatic run_updates();
    pc_t start;
    plant_t plants[$];
    int requests_then;
    builder.weight_none = 30;
    builder.weight_never = 10;
    builder.weight_taken = 0;
    builder.weight_jump = 40;
    builder.weight_call = 20;
    builder.weight_alternate = 0;
    builder.make_functions(5);
    start = builder.branchy(80);
    foreach (image.control[pc]) begin
      control_info_t info;
      decoded_t d;
      pc_t last;
      info = image.control[pc];
      d = image.decode_at(pc);
      last = pc + pc_t'(d.length - 1);
      if (info.kind == CONTROL_JUMP || info.kind == CONTROL_CALL || info.kind == CONTROL_RETURN)
        plants.push_back('{block: last[30:4], end_parcel: last[3:0], target: info.target,
                           kind: info.kind == CONTROL_JUMP ? 2'd1 : info.kind == CONTROL_CALL ? 2'd2 : 2'd3});
    end
    bring_up(1);
    latency_min = 1;
    latency_max = 3;
    exec_on = 1;
    train = 0;

    // fill the queue and the requests in flight under a held stall, then update
    stall_forced = 1;
    start_at(start);
    requests_then = -1;
    while (requests_then != requests) begin
      requests_then = requests;
      wait_clk(12);
    end
    plant_all(plants);
    if (requests != requests_then)
      fail("fetch went on while the queue was full");
    wait_clk(4);
    stall_forced = 0;
    run_bundles(400);
    // blocks fetched before the updates go not-taken once; a return stack
    // without the pushes of those calls may miss too
    if (mispredicts - return_mispredicts > 1)
      fail($sformatf("%0d mispredicts after the planted updates", mispredicts - return_mispredicts));
    if (correct_taken < 50)
      fail($sformatf("only %0d taken branches predicted after the planted updates", correct_taken));

    // remove every entry the same way, then let execute train again
    stall_forced = 1;
    requests_then = -1;
    while (requests_then != requests) begin
      requests_then = requests;
      wait_clk(12);
    end
    foreach (plants[i])
      plants[i].target = '0;
    foreach (plants[i])
      update_queue.push_back(plant_update(plants[i].block, plants[i].end_parcel, '0, 2'd0, 0));
    while (update_queue.size() > 0)
      @(posedge clk);
    wait_clk(4);
    stall_forced = 0;
    train = 1;
    stall_percent = 30;
    reinforce = 1;
    run_bundles(4000);
  endtask

  // Waits for edge target of clk, then for a third of a cycle
  task automatic wait_edge(longint target);
    int guard;
    guard = 0;
    while (clk_edges < target && guard < 20000) begin
      @(posedge clk);
      #(1ps);
      guard++;
    end
    if (clk_edges != target)
      fail($sformatf("edge %0d passed before the wait for it", target));
    #(clk_half_ps * 0.6ps);
  endtask

  // Judges the BIST_STATUS reads of one top BIST run: idle or the last run's
  // done, busy, done, and after an rst_n idle again. Any other order, a result
  // bit or a bit of the predictor's engine is a false event of the crossing.
  // From read hidden_from on (the first read after a ring_rst_n), done reads 0
  // until a word requested after the reset has crossed, so idle reads are
  // passed over there until done shows.
  function automatic void judge_status(bit cleared, string when, int hidden_from = -1);
    int phase;
    bit bad;
    bit hidden;
    phase = 0;
    bad = 0;
    hidden = 0;
    foreach (status_log[i]) begin
      bit [14:0] value;
      value = status_log[i];
      if (i == hidden_from)
        hidden = 1;
      if (value[1])
        hidden = 0;
      if (hidden && value == '0)
        continue;
      if (value[14:2] != '0 || value[1:0] == 2'b11)
        bad = 1;
      else if (value[1:0] == 2'b01)
        bad = bad || phase > 1;
      else if (value[1:0] == 2'b10)
        bad = bad || phase >= 3;
      if (value[1:0] == 2'b01)
        phase = 1;
      else if (value[1:0] == 2'b10 && phase > 0)
        phase = 2;
      else if (value[1:0] == 2'b00 && phase > 0)
        phase = cleared ? 3 : 4;
    end
    if (bad || phase != (cleared ? 3 : 2)) begin
      string values;
      values = "";
      foreach (status_log[i])
        if (i == 0 || status_log[i] != status_log[i-1])
          values = {values, $sformatf(" %h", status_log[i])};
      fail($sformatf("BIST_STATUS with %s read as the sequence%s", when, values));
    end
  endfunction

  // A reset in each clk cycle of the BIST status crossing back into ring_clk,
  // from the engine's last line read until the ring-side register holds the
  // change. Fetch is stopped throughout.
  task automatic status_crossing_resets();
    longint run_length;
    longint first_read;
    int hidden_from;
    ring_write(REG_BIST_CTRL, 32'h0);
    bist_first_read = -1;
    ring_write(REG_BIST_CTRL, 32'h1);
    wait_clk(1500);
    run_length = bist_last_read - bist_first_read;
    ring_expect(REG_BIST_STATUS, 32'h2, 32'h7);
    for (int ring_side = 0; ring_side < 2; ring_side++) begin
      for (int j = -1; j <= 21; j++) begin
        int guard;
        ring_write(REG_BIST_CTRL, 32'h0);
        status_log.delete();
        status_log_edge.delete();
        status_log_clk.delete();
        ring_stream_on(REG_BIST_STATUS);
        bist_first_read = -1;
        ring_write(REG_BIST_CTRL, 32'h1);
        guard = 0;
        while (bist_first_read < 0 && guard < 100) begin
          @(posedge clk);
          guard++;
        end
        first_read = bist_first_read;
        wait_edge(first_read + run_length + longint'(j));
        if (ring_side) begin
          hidden_from = status_log.size();
          ring_reset_now(4);
          ring_first_access();
        end else begin
          clk_reset_now(8);
        end
        wait_clk(80);
        wait_ring(4);
        ring_stream = 0;
        wait_ring(3);
        if (bist_last_read - first_read != run_length)
          fail($sformatf("BIST run of %0d cycles, %0d before", bist_last_read - first_read, run_length));
        judge_status(!ring_side, $sformatf("%s %0d cycles after the last read", ring_side ? "ring_rst_n" : "rst_n",
                                           j + 1), ring_side ? hidden_from : -1);
      end
    end
    ring_write(REG_BIST_CTRL, 32'h0);
  endtask

  task automatic run_resets();
    pc_t start;
    plant_t removed;
    max_edges = 300000;
    builder.make_functions(4);
    start = builder.prologue(builder.branchy(60));
    bring_up(1);
    plant_all(builder.plants);
    latency_min = 1;
    latency_max = 4;
    stall_percent = 10;
    exec_on = 1;
    reinforce = 1;
    start_at(start);
    run_bundles(500);

    // rst_n alone at its shortest, with ring reads going on. Junk on every
    // clk input lasts until the third edge after the release, where the
    // redirect and an update go out. The junk update rewrites the start
    // block's entry and the real one removes the entry of another block, so
    // either mistake shows as a prediction that the model does not expect.
    poison_update = plant_update(start[30:4], 4'hf, start + pc_t'(64), 2'd1, 1, 0);
    foreach (builder.plants[i])
      if (builder.plants[i].block != start[30:4])
        removed = builder.plants[i];
    ring_stream_on(REG_CTRL, CTRL_LB_ENABLE);
    pulse_clk_reset(8);
    update_queue.push_back(plant_update(removed.block, removed.end_parcel, '0, 2'd0, 0));
    start_at(start);
    if (clk_edges > clk_release_edge + 4)
      fail("redirect after rst_n not accepted at the third edge");
    run_bundles(300);
    ring_stream = 0;

    // rst_n alone with the stall held through it
    pulse_clk_reset(8, 1);
    wait_clk(40);
    start_at(start);
    wait_clk(30);
    stall_forced = 0;
    run_bundles(300);

    // ring_rst_n alone, in fetch traffic and a stream of ring reads: the
    // clamps come back on, fetch carries on
    model.begin_change("ring reset");
    ring_stream_on(REG_CTRL, CTRL_LB_ENABLE);
    wait_ring(3);
    pulse_ring_reset(4);
    ring_first_access();
    wait_ring(4);
    ring_stream = 0;
    wait_clk(8);
    model.set_iso(1);
    model.lb_enable = 1;
    model.end_change();
    run_bundles(300);
    set_control(CTRL_LB_ENABLE);
    run_bundles(200);

    // both together
    model.begin_change("both resets");
    fork
      begin
        pulse_ring_reset(4);
        ring_first_access();
      end
      begin
        #(2ns);
        pulse_clk_reset(8);
        start_at(start);
      end
    join
    wait_clk(8);
    model.set_iso(1);
    model.lb_enable = 1;
    model.end_change();
    run_bundles(300);
    set_control(CTRL_LB_ENABLE);
    run_bundles(200);

    // rst_n in each cycle of a BIST start crossing into clk
    for (int k = 0; k < 14; k++) begin
      bit [31:0] status;
      longint ring_before;
      ring_write(REG_BIST_CTRL, 32'h0);
      exec_on = 0;
      model.active = 0;
      bist_window = 1;
      ring_pending.push_back('{write: 1, address: REG_BIST_CTRL, data: 32'h1, id: ring_next_id++, respond: 1});
      @(posedge ring_clk);
      while (ring_pending.size() > 0)
        @(posedge ring_clk);
      repeat (k) @(posedge clk);
      pulse_clk_reset(8);
      // The reset status crosses like any other change of the engines'
      // status, so the read is sampled at the ninth ring_clk edge after the
      // first clk edge of rst_n, or later.
      ring_before = ring_edges_at_clk[(clk_release_edge - 7) % EDGE_HISTORY];
      do begin
        @(posedge ring_clk);
        #(1ps);
      end while (ring_edges < ring_before + 8);
      ring_read(REG_BIST_STATUS, status);
      if (status[2:0] != 3'b000)
        fail($sformatf("BIST status %h after rst_n cut a start at cycle %0d", status, k));
      ring_expect(REG_BIST_CTRL, 32'h1);
      wait_clk(300);
      ring_read(REG_BIST_STATUS, status);
      if (status[2:0] != 3'b000)
        fail($sformatf("BIST started after rst_n at cycle %0d, status %h", k, status));
      bist_window = 0;
      model.active = 1;
      exec_on = 1;
      model.iso = 0;
      start_at(start);
      run_bundles(40);
    end

    // A BIST start written while rst_n is low, released 0 to 8 cycles after
    // the ring edge that takes the write, never starts the engine.
    for (int k = 0; k <= 8; k++) begin
      realtime write_edge;
      ring_write(REG_BIST_CTRL, 32'h0);
      exec_on = 0;
      model.active = 0;
      bist_window = 1;
      wait_clk(4);
      @(posedge clk);
      #(clk_half_ps * 0.5ps);
      assert_clk_reset();
      wait_clk(8);
      ring_write_sampled(REG_BIST_CTRL, 32'h1, write_edge);
      #(write_edge + (k + 0.3) * 2 * clk_half_ps * 1ps - $realtime);
      release_clk_reset();
      bist_first_read = -1;
      wait_clk(300);
      if (bist_first_read >= 0)
        fail($sformatf("BIST started by a write taken while rst_n was low, released %0d cycles later", k));
      ring_expect(REG_BIST_STATUS, 32'h0, 32'h3f);
      ring_expect(REG_BIST_CTRL, 32'h1);
      bist_window = 0;
      model.active = 1;
      exec_on = 1;
      model.iso = 0;
      start_at(start);
      run_bundles(40);
    end
    ring_write(REG_BIST_CTRL, 32'h0);

    // ring_rst_n in each clk cycle of a CTRL write crossing into clk, from
    // the cycle before the ring edge that samples the write
    for (int j = -1; j <= 9; j++) begin
      realtime write_edge;
      model.begin_change("ring reset in a crossing");
      ring_write(REG_CTRL, CTRL_LB_ENABLE);
      ring_write_sampled(REG_CTRL, 32'h0, write_edge);
      #(write_edge + (j + 0.3) * 2 * clk_half_ps * 1ps - $realtime);
      ring_reset_now(4);
      ring_first_access();
      wait_clk(8);
      model.set_iso(1);
      model.lb_enable = 1;
      model.end_change();
      run_bundles(60);
    end
    set_control(CTRL_LB_ENABLE);
    run_bundles(200);

    // the same for a BIST start: it runs exactly when the write was taken
    exec_on = 0;
    traffic_expected = 0;
    model.active = 0;
    wait_clk(4);
    bist_window = 1;
    for (int j = -1; j <= 9; j++) begin
      realtime write_edge;
      bist_first_read = -1;
      ring_write_sampled(REG_BIST_CTRL, 32'h1, write_edge);
      #(write_edge + (j + 0.3) * 2 * clk_half_ps * 1ps - $realtime);
      ring_reset_now(4);
      ring_first_access();
      wait_clk(1500);
      if ((bist_first_read >= 0) != (j >= 0))
        fail($sformatf("ring_rst_n %0d cycles after the edge of a BIST start: engine %s", j,
                       bist_first_read >= 0 ? "started" : "idle"));
      if (j >= 0)
        ring_expect(REG_BIST_STATUS, 32'h2, 32'h7);
      ring_expect(REG_BIST_CTRL, 32'h0);
    end

    status_crossing_resets();

    set_control(CTRL_LB_ENABLE);
    model.restart();
    bist_window = 0;
    exec_on = 1;
    start_at(start);
    run_bundles(200);
  endtask

  // The resets at their shortest from the state that random initialisation
  // leaves (+verilator+rand+reset+2), in the order that +order names:
  // together, clk (rst_n first) or ring (ring_rst_n first).
  task automatic run_cold();
    string order;
    pc_t start;
    int blocks[$];
    int counts[$];
    bit skips[$];
    if (!$value$plusargs("order=%s", order))
      order = "together";
    blocks = '{1, 2, 4, 3};
    counts = '{30, 12, 6, 8};
    skips = '{0, 0, 0, 0};
    start = builder.loop_sequence(blocks, counts, skips);
    image.check();

    // before the first clk edge, which a random reset synchronizer may already use
    #(1ps);
    $display("start state: ic_req_addr %h iss_pc %h iss_op %h ring_out_data %h", ic_req_addr, iss_pc, iss_op[47:0],
             ring_out_data);
    if (ic_req_addr == '0 && iss_pc == '0 && iss_op == '0 && ring_out_data == '0)
      fail("start state is all zeros, not random register contents");
    #(1ns);
    case (order)
      "together":
        fork
          begin
            ring_reset_now(4);
            ring_first_access();
          end
          begin
            #(2ns);
            clk_reset_now(8);
          end
        join
      "clk": begin
        clk_reset_now(8);
        wait_clk(60);
        pulse_ring_reset(4);
        ring_first_access();
      end
      "ring": begin
        ring_reset_now(4);
        ring_first_access();
        wait_ring(2);
        pulse_clk_reset(8);
      end
      default: fail($sformatf("unknown order %s", order));
    endcase
    wait_ring(3);
    ring_expect(REG_ID, ID_VALUE);
    ring_expect(REG_CTRL, CTRL_RESET);
    ring_expect(REG_BIST_CTRL, 32'h0);
    ring_expect(REG_BIST_STATUS, 32'h0);
    wait_clk(40);

    // the usual bring-up, then loops through the buffer
    ring_write(REG_CTRL, CTRL_LB_ENABLE | CTRL_PRED_ISO, CTRL_LB_ENABLE | CTRL_PRED_ISO);
    run_bist(1, 1);
    model.active = 1;
    model.iso = 1;
    ring_write(REG_CTRL, CTRL_LB_ENABLE, CTRL_LB_ENABLE);
    wait_clk(8);
    model.iso = 0;
    loop_cache_setup();
    latency_min = 1;
    latency_max = 3;
    exec_on = 1;
    plant_all(builder.plants);
    start_at(start);
    run_bundles(800);
    if (model.buffer_fetches < 100)
      fail($sformatf("only %0d loop-buffer fetches", model.buffer_fetches));
  endtask

  // The block held waits at the request cap of six through a PRED_RESET pulse,
  // with a conditional BTB entry of its own and counters cleared by the
  // bring-up BIST. Its request must carry a lookup made after the release.
  // The cache answers 120 edges after a request, except that the first
  // answer is moved to the eighth clk edge after the ring edge that clears
  // PRED_RESET, so the held block is accepted at the ninth.
  task automatic reset_at_cap(block_t held);
    redirect_t r;
    realtime set_edge;
    realtime clear_edge;
    longint clear_clk;
    int requests_then;
    int guard;
    int checked;
    int wrong;
    model.begin_change("PRED_RESET at the request cap");
    exec_on = 0;
    update_queue.push_back(plant_update(held, 4'd15, {held + 27'd9, 4'd0}, 2'd0, 1, 0));
    while (update_queue.size() > 0)
      @(posedge clk);
    wait_clk(4);
    latency_min = 120;
    latency_max = 120;
    clear_logs();
    logging = 1;
    requests_then = requests;
    r = '0;
    r.valid = 1;
    r.pc = {held - 27'd6, 4'd0};
    force_redirect(r);
    guard = 0;
    while (requests - requests_then < 6 && guard < 100) begin
      @(posedge clk);
      guard++;
    end
    wait_clk(4);
    if (requests - requests_then != 6 || ic_req_valid)
      fail($sformatf("%0d requests before the cap, expected 6", requests - requests_then));

    ring_write_sampled(REG_CTRL, CTRL_LB_ENABLE | CTRL_PRED_RESET, set_edge);
    ring_write_sampled(REG_CTRL, CTRL_LB_ENABLE, clear_edge);
    #(clear_edge - $realtime + 1ps);
    clear_clk = clk_edges;
    if (cache_queue.size() == 0 || cache_queue[0].due <= clear_clk + 8)
      fail("the held block's cap was released before PRED_RESET was cleared");
    else
      cache_queue[0].due = clear_clk + 8;

    guard = 0;
    while (guard < 400 && requests_for(held + 27'd1) == 0) begin
      @(posedge clk);
      guard++;
    end
    wait_clk(140);
    if (request_log.size() < 7 || request_log[6] != held)
      fail($sformatf("block %h not requested after the first response", held));
    else
      $display("PRED_RESET at the cap: block %h accepted at clk edge %0d after the ring edge that cleared it", held,
               request_log_edge[6] - clear_clk);
    checked = 0;
    wrong = 0;
    foreach (bundle_log[i])
      if (bundle_log[i].pc[30:4] == held) begin
        bit [64:0] pred;
        pred = bundle_log[i].pred;
        checked++;
        if (!pred[2] || pred[3] || pred[5:4] != 2'd0 || pred[18:6] != held[12:0] || pred[20:19] != 2'd0 ||
            pred[33:21] != '0 || pred[0]) begin
          if (wrong == 0)
            fail($sformatf("block %h held at the request cap through PRED_RESET: bundle at %h with taken %b btb_hit %b way %b kind %0d index %h counter %0d history %h, expected the lookup after the release (btb_hit 1, way 0, kind 0, index %h, counter 0, history 0)",
                           held, {bundle_log[i].pc, 1'b0}, pred[0], pred[2], pred[3], pred[5:4], pred[18:6],
                           pred[20:19], pred[33:21], held[12:0]));
          wrong++;
        end
      end
    if (wrong > 1)
      fail($sformatf("%0d of the %0d bundles from block %h kept the prediction made in reset", wrong, checked, held));
    if (checked < 16)
      fail($sformatf("only %0d bundles from block %h", checked, held));
    logging = 0;
    latency_min = 1;
    latency_max = 3;
    exec_on = 1;
    model.end_change();
  endtask

  task automatic run_power();
    pc_t start;
    pc_t free;
    bit [31:0] status;
    builder.weight_call = 0;
    builder.weight_alternate = 10;
    start = builder.branchy(80);
    free = builder.region(0);
    builder.high_block = free[30:4] + 27'd40;
    bring_up(1);
    reset_at_cap(free[30:4] + 27'd6);
    latency_min = 1;
    latency_max = 3;
    stall_percent = 10;
    exec_on = 1;
    reinforce = 1;
    start_at(start);
    run_bundles(2000);

    // PRED_RESET held in traffic, with the clamps off: once a flush has passed,
    // every bundle comes from a lookup in reset
    train = 0;
    reinforce = 0;
    model.begin_change("PRED_RESET");
    ring_write(REG_CTRL, CTRL_LB_ENABLE | CTRL_PRED_RESET, CTRL_LB_ENABLE | CTRL_PRED_RESET);
    pred_reset_from = clk_edges + 4;
    run_bundles(400);
    pred_reset_from = -1;
    pred_reset_flushed = 0;
    ring_write(REG_CTRL, CTRL_LB_ENABLE, CTRL_LB_ENABLE);
    wait_clk(8);
    model.end_change();
    if (pred_reset_checked < 200)
      fail($sformatf("only %0d bundles checked with PRED_RESET held", pred_reset_checked));
    train = 1;
    reinforce = 1;
    run_bundles(1000);

    // power down: clamps on, fetch runs not-taken
    train = 0;
    reinforce = 0;
    set_control(CTRL_LB_ENABLE | CTRL_PRED_ISO | CTRL_STATUS_ISO);
    run_bundles(800);
    ring_read(REG_BIST_STATUS, status);
    if (status[5:3] != 3'b000 || status[14:11] != 4'h0)
      fail($sformatf("predictor BIST status %h through PRED_STATUS_ISO", status));

    // power up
    ring_write(REG_CTRL, CTRL_LB_ENABLE | CTRL_PRED_ISO | CTRL_STATUS_ISO | CTRL_PRED_RESET);
    run_bundles(50);
    ring_write(REG_CTRL, CTRL_LB_ENABLE | CTRL_PRED_ISO | CTRL_STATUS_ISO);
    ring_write(REG_CTRL, CTRL_LB_ENABLE | CTRL_PRED_ISO);
    bist_in_traffic(0, 1, start);
    run_bundles(200);
    train = 1;
    reinforce = 1;
    set_control(CTRL_LB_ENABLE);
    correct_taken = 0;
    run_bundles(3000);
    if (correct_taken < 100)
      fail($sformatf("only %0d taken branches predicted after power-up", correct_taken));
  endtask

  task automatic run_badcut();
    pc_t start;
    pc_t landing;
    pc_t pc;
    pc_t jumps[$];
    plant_t wrong[$];
    landing = builder.region(0);
    for (int i = 0; i < 3; i++)
      void'(builder.bundle(CONTROL_NONE, PATTERN_ALWAYS, 2, 4));
    jumps.push_back(builder.closing_jump('0));
    start = builder.region(0);

    // A: cut inside an op of the second bundle of a block
    pc = image.cursor;
    void'(image.emit_bundle(3, 6));
    image.emit_op(1, 0, 0, 11);
    image.emit_op(2, 0, 1, 12);
    image.emit_op(1, 0, 2, 13);
    image.emit_op(0, 1, 3, 14);
    wrong.push_back('{block: pc[30:4], end_parcel: 4'd8, target: landing, kind: 2'd1});
    while (image.cursor[3:0] != 0)
      void'(image.emit_bundle(1, 1));

    // B: cut where an op ends without the end bit
    pc = image.cursor;
    void'(image.emit_bundle(2, 5));
    image.emit_op(1, 0, 4, 21);
    image.emit_op(1, 0, 5, 22);
    image.emit_op(0, 1, 6, 23);
    wrong.push_back('{block: pc[30:4], end_parcel: 4'd6, target: landing, kind: 2'd1});
    while (image.cursor[3:0] != 12)
      void'(image.emit_bundle(1, 1));

    // C: a bundle from the block before runs into the block whose entry cuts it
    image.emit_op(1, 0, 0, 31);
    image.emit_op(1, 0, 1, 32);
    image.emit_op(2, 0, 2, 33);
    image.emit_op(0, 1, 3, 34);
    pc = image.cursor;
    wrong.push_back('{block: pc[30:4], end_parcel: 4'd0, target: landing, kind: 2'd1});
    while (image.cursor[3:0] != 0)
      void'(image.emit_bundle(1, 1));

    // D: the entry ends at a real bundle end but the bundle is no branch
    pc = image.cursor;
    void'(image.emit_bundle(2, 4));
    wrong.push_back('{block: pc[30:4], end_parcel: 4'd3, target: landing, kind: 2'd1});
    void'(image.emit_bundle(3, 6));

    // E: a 3-parcel op that starts at the cut and crosses the block boundary
    while (image.cursor[3:0] != 0)
      void'(image.emit_bundle(1, 1));
    while (image.cursor[3:0] != 14)
      void'(image.emit_bundle(1, 1));
    image.emit_op(2, 1, 7, 41);
    pc = image.cursor;
    wrong.push_back('{block: pc[30:4] - 27'd1, end_parcel: 4'd14, target: landing, kind: 2'd1});
    void'(image.emit_bundle(2, 4));
    builder.note_cursor();
    jumps.push_back(builder.closing_jump(start));
    image.set_target(jumps[0], start);

    bring_up(1);
    latency_min = 1;
    latency_max = 3;
    exec_on = 1;
    reinforce = 1;
    for (int round = 0; round < 12; round++) begin
      delay_percent = (round % 2) ? 100 : 0;
      stall_percent = (round >= 2) ? 20 : 0;
      plant_all(wrong);
      if (round == 0)
        start_at(start);
      run_bundles(150);
    end
    if (faults_seen[FAULT_CUT] < 12)
      fail($sformatf("only %0d BAD_CUT bundles", faults_seen[FAULT_CUT]));
  endtask

  // Judges the BIST_STATUS reads of the stream from entry first on, for the
  // engines in started (bit 0 top, bit 1 predictor) of a run started at clk
  // edge start_clk whose own result is want.
  function automatic void judge_restart(bit [1:0] started, longint start_clk, bit [14:0] want, ref int first,
                                        ref bit [1:0] busy_seen, ref bit [1:0] done_seen);
    // March C- makes ten accesses to every word, so no run ends sooner
    int shortest[2] = '{640, 1280};
    string name[2] = '{"top", "predictor"};
    while (first < status_log.size()) begin
      bit [14:0] value;
      longint at_clk;
      value = status_log[first];
      at_clk = status_log_clk[first];
      first++;
      for (int e = 0; e < 2; e++) begin
        bit busy;
        bit done;
        bit [5:0] result;
        bit [5:0] result_want;
        if (!started[e])
          continue;
        busy = e ? value[3] : value[0];
        done = e ? value[4] : value[1];
        result = e ? {value[5], 1'b0, value[14:11]} : {value[2], value[10:6]};
        result_want = e ? {want[5], 1'b0, want[14:11]} : {want[2], want[10:6]};
        if (done && !done_seen[e] && at_clk - start_clk < shortest[e])
          fail($sformatf("BIST_STATUS %h read %0d clk cycles after the %s engine was started again shows the done bit of its earlier run",
                         value, at_clk - start_clk, name[e]));
        if (!done && result != '0)
          fail($sformatf("BIST_STATUS %h shows %s fail bits before the new run is done, from the earlier run",
                         value, name[e]));
        if (done && busy)
          fail($sformatf("BIST_STATUS %h: %s done while busy", value, name[e]));
        if (done && result != result_want)
          fail($sformatf("BIST_STATUS %h: %s done without the run's final fail bits %h", value, name[e],
                         result_want));
        if (busy_seen[e] && !busy && !done)
          fail($sformatf("BIST_STATUS %h: %s busy fell before done", value, name[e]));
        if (busy)
          busy_seen[e] = 1;
        if (done)
          done_seen[e] = 1;
      end
    end
  endfunction

  // The first stream read sampled at the ninth ring_clk edge after the clk
  // edge at which an engine showed done, or later, must show it.
  function automatic void check_status_latency(int engine, longint change_edge);
    string name;
    longint ring_before;
    longint first_done;
    name = "top";
    if (engine)
      name = "predictor";
    ring_before = ring_edges_at_clk[change_edge % EDGE_HISTORY];
    first_done = -1;
    foreach (status_log[i]) begin
      bit done;
      done = engine ? status_log[i][4] : status_log[i][1];
      if (done && first_done < 0 && status_log_edge[i] > ring_before)
        first_done = status_log_edge[i] - ring_before;
      if (status_log_edge[i] >= ring_before + 9 && !done) begin
        fail($sformatf("BIST_STATUS %h sampled at ring_clk edge %0d after clk edge %0d does not show the %s engine's done of that edge",
                       status_log[i], status_log_edge[i] - ring_before, change_edge, name));
        break;
      end
    end
    $display("bist %s done read from ring_clk edge %0d after it", name, first_done);
  endfunction

  // An engine started while its done bit, and for the predictor its fail
  // bits, still show an earlier run, read back to back from the start on.
  // No read may show the earlier result or an inconsistent word, and the
  // redirect sent once done has been seen must be followed by a request. With
  // final_fault, gshare macro 1 gives one bad read at the last read of the
  // run, in the final up (r0) element, so done and fail change at one edge.
  task automatic restart_bist(bit top, bit pred, block_t target, bit [3:0] pred_fail_map = '0,
                              bit final_fault = 0);
    bit [31:0] status;
    bit [14:0] want;
    bit [14:0] mask;
    bit [1:0] started;
    bit [1:0] busy_seen;
    bit [1:0] done_seen;
    realtime write_edge;
    longint start_clk;
    longint pred_done_edge;
    int upsets_then;
    int first;
    int guard;
    int requests_then;
    bit armed;
    redirect_t r;
    started = {pred, top};
    want = '0;
    want[1] = top;
    want[4] = pred;
    want[5] = pred && pred_fail_map != '0;
    want[14:11] = pred ? pred_fail_map : 4'h0;
    mask = {pred ? 4'hf : 4'h0, top ? 5'h1f : 5'h00, {3{pred}}, {3{top}}};
    ring_read(REG_BIST_STATUS, status);
    if ((top && !status[1]) || (pred && !status[4]))
      fail($sformatf("BIST_STATUS %h before the restart shows no earlier result", status));

    bist_first_read = -1;
    bist_last_read = -1;
    upsets_then = fakeregfile_128x64_hooks::upset_reads;
    pred_done_edge = -1;
    armed = 0;
    status_log.delete();
    status_log_edge.delete();
    status_log_clk.delete();
    ring_write_sampled(REG_BIST_CTRL, {30'h0, pred, top}, write_edge);
    start_clk = clk_edges;
    ring_stream_on(REG_BIST_STATUS);
    busy_seen = '0;
    done_seen = '0;
    first = 0;
    guard = 0;
    while ((done_seen & started) != started && guard < 4000) begin
      @(posedge clk);
      #(1ps);
      guard++;
      // armed in the fourth element, after the last zeros before it are written to row 127
      if (final_fault && !armed && clk_edges >= start_clk + 770) begin
        plant_read_upsets('{"g_gshare[1]."}, 127, $urandom_range(63));
        armed = 1;
      end
      if (final_fault && pred_done_edge < 0 && fakeregfile_128x64_hooks::upset_reads != upsets_then)
        pred_done_edge = clk_edges + 1;
      judge_restart(started, start_clk, want, first, busy_seen, done_seen);
    end
    ring_stream = 0;
    wait_ring(3);
    judge_restart(started, start_clk, want, first, busy_seen, done_seen);
    if ((done_seen & started) != started)
      fail($sformatf("BIST restart (top %0d predictor %0d) never read done", top, pred));
    if (top)
      check_status_latency(0, bist_last_read + 1);
    if (final_fault) begin
      if (fakeregfile_128x64_hooks::upset_reads != upsets_then + 1)
        fail($sformatf("%0d bad reads in the final element, expected 1",
                       fakeregfile_128x64_hooks::upset_reads - upsets_then));
      else
        check_status_latency(1, pred_done_edge);
    end

    ring_read(REG_BIST_STATUS, status);
    if ((status[14:0] & mask) != want)
      fail($sformatf("BIST_STATUS %h after the restart (top %0d predictor %0d), expected %h", status, top, pred,
                     want));
    ring_write(REG_BIST_CTRL, 32'h0);
    requests_then = requests;
    r = '0;
    r.valid = 1;
    r.pc = {target, 4'd0};
    force_redirect(r);
    wait_clk(40);
    if (requests == requests_then) begin
      fail($sformatf("no request after the redirect that followed the done bit of the restarted BIST (top %0d predictor %0d): the run was still going",
                     top, pred));
      wait_clk(3000);
      force_redirect(r);
      wait_clk(40);
    end
  endtask

  // A start bit written back to 0 in the next ring cycle, with BIST_STATUS
  // read back to back after it. Each started engine's done, with the run's
  // fail bits, must be read by the ninth ring_clk edge after the latest end
  // that the run limit allows, counting three clk edges for the start. The
  // status handshake takes a word at every third ring_clk edge in zero-delay
  // simulation, and a start cleared at once meets it differently at each, so
  // round_edge places the write at one of the three, counted from the ring
  // reset. With final_fault, BTB way 0 gives one bad read at the last read of
  // the predictor's run, so that done and fail change at one edge.
  task automatic cleared_start(bit top, bit pred, int round_edge, bit final_fault = 0);
    bit [31:0] status;
    bit [14:0] want;
    bit [14:0] mask;
    bit [1:0] started;
    bit [1:0] busy_seen;
    bit [1:0] done_seen;
    longint write_edge;
    longint deadline;
    longint start_clk;
    string names;
    int write_id;
    int limit;
    int errors_then;
    int first;
    bit armed;
    started = {pred, top};
    want = '0;
    want[1] = top;
    want[4] = pred;
    want[5] = pred && final_fault;
    want[13] = pred && final_fault;
    mask = {pred ? 4'hf : 4'h0, top ? 5'h1f : 5'h00, {3{pred}}, {3{top}}};
    names = top ? (pred ? "both engines'" : "top engine's") : "predictor engine's";
    limit = pred ? 2800 : 1500;
    armed = 0;

    status_log.delete();
    status_log_edge.delete();
    status_log_clk.delete();
    bist_first_read = -1;
    bist_last_read = -1;
    do begin
      @(posedge ring_clk);
      #(1ps);
    end while ((ring_edges + 1 - ring_release_edge) % 3 != round_edge);
    write_edge = ring_edges + 1;
    write_id = ring_next_id;
    ring_pending.push_back('{write: 1, address: REG_BIST_CTRL, data: {30'h0, pred, top}, id: write_id,
                             respond: 1});
    ring_pending.push_back('{write: 1, address: REG_BIST_CTRL, data: 32'h0, id: write_id + 1, respond: 1});
    ring_next_id += 2;
    ring_stream_on(REG_BIST_STATUS);
    start_clk = clk_edges;
    deadline = write_edge + (longint'(3 + limit) * clk_half_ps + ring_half_ps - 1) / ring_half_ps + 8;

    // judged up to the first error, then only watched for done
    busy_seen = '0;
    done_seen = '0;
    first = 0;
    errors_then = errors;
    while ((done_seen & started) != started &&
           !(status_log_edge.size() > 0 && status_log_edge[status_log_edge.size() - 1] >= deadline)) begin
      @(posedge clk);
      #(1ps);
      if (final_fault && !armed && clk_edges >= start_clk + 775) begin
        plant_read_upsets('{"g_btb[0]."}, 127, $urandom_range(63));
        armed = 1;
      end
      if (errors == errors_then) begin
        judge_restart(started, start_clk, want, first, busy_seen, done_seen);
      end else begin
        for (; first < status_log.size(); first++)
          done_seen |= {status_log[first][4], status_log[first][1]};
      end
    end
    ring_stream = 0;
    wait_ring(3);
    if (errors == errors_then)
      judge_restart(started, start_clk, want, first, busy_seen, done_seen);
    ring_result.delete(write_id);
    ring_result.delete(write_id + 1);
    if ((done_seen & started) != started) begin
      fail($sformatf("no done read for the %s run by ring_clk edge %0d after BIST_CTRL %0d was written back to 0 in the next ring cycle: the start bit cleared at once hid the result, last BIST_STATUS %h",
                     names, deadline - write_edge, {pred, top}, status_log[status_log.size() - 1]));
    end else begin
      for (int e = 0; e < 2; e++) begin
        string engine;
        engine = e ? "predictor" : "top";
        if (started[e])
          foreach (status_log[i])
            if (status_log[i][e ? 4 : 1]) begin
              $display("bist start %0d cleared at once: %s done read from ring_clk edge %0d after the write",
                       {pred, top}, engine, status_log_edge[i] - write_edge);
              break;
            end
      end
      if (top)
        check_status_latency(0, bist_last_read + 1);
      ring_read(REG_BIST_STATUS, status);
      if ((status[14:0] & mask) != want)
        fail($sformatf("BIST_STATUS %h after a run whose start bit was cleared at once (BIST_CTRL %0d), expected %h",
                       status, {pred, top}, want));
    end
    if (final_fault && (!armed || fakeregfile_128x64_hooks::upset_reads != 1))
      fail($sformatf("%0d bad reads in the final element, expected 1",
                     armed ? fakeregfile_128x64_hooks::upset_reads : 0));
    if (pred)
      model.clear_tables(clk_edges);
  endtask

  // The request for block s + 2 waits for ic_req_ready through a whole BIST
  // run, after a redirect to s whose first two requests were accepted. Ready
  // returns ten cycles after BIST_CTRL is written back to 0 and stays high.
  // The waiting request is then accepted and its response dropped, and
  // nothing more may be requested until the next redirect, which is the one
  // that starts the following case.
  task automatic held_through_bist(bit top, bit pred, block_t s);
    redirect_t r;
    longint release_edge;
    string blocks;
    int guard;
    ready_budget = 2;
    clear_logs();
    logging = 1;
    r = '0;
    r.valid = 1;
    r.pc = {s, 4'd0};
    force_redirect(r);
    guard = 0;
    while (!(held_valid && held_block == s + 27'd2) && guard < 100) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 100)
      fail($sformatf("no request for block %h held by ic_req_ready", s + 27'd2));
    wait_clk(40);
    check_followed(s);

    model.active = 0;
    bist_window = 1;
    run_bist(top, pred);
    bist_window = 0;
    if (!held_valid || held_block != s + 27'd2)
      fail($sformatf("request for block %h no longer waiting for ic_req_ready when the BIST ended", s + 27'd2));
    model.restart(1, s + 27'd2);
    clear_logs();
    wait_clk(10);
    release_edge = clk_edges;
    ready_budget = -1;
    wait_clk(110);

    blocks = "";
    foreach (request_log[i])
      blocks = {blocks, $sformatf(" %h", request_log[i])};
    if (request_log.size() != 1 || request_log[0] != s + 27'd2 || request_log_edge[0] > release_edge + 3)
      fail($sformatf("requests for%s in the 110 cycles after ic_req_ready returned, expected only block %h, which waited through the BIST (top %0d predictor %0d): fetch went on after the run with no redirect",
                     blocks, s + 27'd2, top, pred));
    if (bundle_log.size() > 0)
      fail($sformatf("bundle at %h issued after a BIST with no redirect", {bundle_log[0].pc, 1'b0}));
    if (in_flight != 0)
      fail($sformatf("%0d requests in flight 100 cycles after a BIST", in_flight));
    logging = 0;
  endtask

  // after a redirect to s: s and s + 1 requested once each and issued from s on
  function automatic void check_followed(block_t s);
    if (requests_for(s) != 1 || requests_for(s + 27'd1) != 1 || bundle_log.size() == 0 ||
        bundle_log[0].pc != {s, 4'd0})
      fail($sformatf("redirect to %h not followed: blocks %h and %h requested %0d and %0d times, %0d bundles",
                     {s, 5'd0}, s, s + 27'd1, requests_for(s), requests_for(s + 27'd1), bundle_log.size()));
  endfunction

  task automatic run_ring();
    pc_t start;
    pc_t x;
    redirect_t r;
    builder.make_functions(3);
    start = builder.prologue(builder.branchy(50));
    power_on();

    // register map
    ring_write(REG_ID, 32'h12345678, ID_VALUE);
    ring_expect(REG_ID, ID_VALUE);
    ring_write(REG_BIST_STATUS, 32'hffffffff);
    ring_expect(REG_BIST_STATUS, 32'h0);
    ring_write(8'h10, 32'h5a5a5a5a, 32'h0);
    ring_expect(8'h10, 32'h0);
    ring_expect(8'hfc, 32'h0);
    ring_write(REG_CTRL, 32'h5, 32'h5);
    ring_expect(REG_CTRL, 32'h5);
    ring_write(REG_CTRL, 32'ha, 32'ha);
    ring_expect(REG_CTRL, 32'ha);
    ring_write(REG_BIST_CTRL, 32'h0, 32'h0);
    // back-to-back accesses
    for (int i = 0; i < 4; i++)
      ring_pending.push_back('{write: 1, address: REG_CTRL, data: 32'(i), id: ring_next_id + i, respond: 1});
    ring_next_id += 4;
    wait_ring(8);
    for (int i = 0; i < 4; i++)
      if (!ring_result.exists(ring_next_id - 4 + i) || ring_result[ring_next_id - 4 + i] != 32'(i))
        fail($sformatf("back-to-back ring write %0d answered wrongly", i));
    ring_result.delete();

    // BIST: each engine, both, and the predictor's status behind its clamp
    ring_write(REG_CTRL, CTRL_LB_ENABLE | CTRL_PRED_ISO);
    run_bist(1, 0);
    run_bist(0, 1);
    run_bist(1, 1);
    ring_expect(REG_BIST_STATUS, 32'h12, 32'h3f);
    ring_write(REG_CTRL, CTRL_LB_ENABLE | CTRL_PRED_ISO | CTRL_STATUS_ISO);
    wait_ring(4);
    ring_expect(REG_BIST_STATUS, 32'h02, 32'h7fff);
    run_bist(0, 1, 0);
    ring_write(REG_CTRL, CTRL_LB_ENABLE | CTRL_PRED_ISO);
    wait_ring(4);
    ring_expect(REG_BIST_STATUS, 32'h10, 32'h38);

    // BIST started while fetching; what execute sends meanwhile is ignored
    model.active = 1;
    model.iso = 1;
    ring_write(REG_CTRL, CTRL_LB_ENABLE);
    wait_clk(8);
    model.iso = 0;
    latency_min = 1;
    latency_max = 4;
    stall_percent = 10;
    exec_on = 1;
    reinforce = 1;
    plant_all(builder.plants);
    start_at(start);
    run_bundles(400);
    x = builder.region(0);
    void'(builder.bundle(CONTROL_NONE, PATTERN_ALWAYS, 4, 16));
    void'(builder.bundle(CONTROL_NONE, PATTERN_ALWAYS, 4, 16));
    void'(builder.closing_jump(start));
    exec_on = 0;
    traffic_expected = 0;
    model.active = 0;
    wait_clk(4);
    bist_window = 1;
    updates_ignored = 1;
    fork
      run_bist(1, 0);
      begin
        wait_clk(150);
        quiet_from = clk_edges;
        test_redirect = '0;
        test_redirect.valid = 1;
        test_redirect.pc = start;
        test_redirect_request = 1;
        wait_clk(3);
        update_queue.push_back(plant_update(x[30:4], 4'd9, start, 2'd1));
        wait_clk(3);
      end
    join
    wait_clk(40);
    if (ic_req_valid)
      fail("fetch started without a redirect after BIST");
    quiet_from = -1;
    bist_window = 0;
    updates_ignored = 0;
    model.restart();
    exec_on = 1;
    start_at(x);
    run_bundles(300);
    bist_in_traffic(1, 1, start);
    run_bundles(400);

    // engines started again over an earlier result, fetch stopped
    exec_on = 0;
    model.active = 0;
    traffic_expected = 0;
    stall_percent = 0;
    bist_window = 1;
    x = builder.region(0);
    restart_bist(1, 0, x[30:4]);
    restart_bist(0, 1, x[30:4] + 27'd8, 4'b0010, 1);
    restart_bist(1, 1, x[30:4] + 27'd16);

    // start bits written back to 0 in the next ring cycle
    for (int round_edge = 0; round_edge < 3; round_edge++) begin
      cleared_start(1, 0, round_edge);
      cleared_start(0, 1, round_edge, round_edge == 1);
      cleared_start(1, 1, round_edge);
    end
    bist_window = 0;

    // requests held through a whole run, each case ended by the next redirect
    x = builder.region(0);
    model.restart();
    held_through_bist(1, 0, x[30:4]);
    held_through_bist(0, 1, x[30:4] + 27'd16);
    held_through_bist(1, 1, x[30:4] + 27'd32);
    clear_logs();
    logging = 1;
    r = '0;
    r.valid = 1;
    r.pc = {x[30:4] + 27'd48, 4'd0};
    force_redirect(r);
    wait_clk(60);
    check_followed(x[30:4] + 27'd48);
    logging = 0;
  endtask

  task automatic run_errors();
    pc_t start;
    pc_t pc;
    start = builder.region(0);
    for (int round = 0; round < 6; round++) begin
      int slots[8];
      void'(builder.bundle(CONTROL_NONE));
      // illegal length code
      image.emit_op(0, 0, 2, 101);
      image.emit_op(1, 0, 4, 102);
      image.emit_op(3, 0, 6, 103);
      void'(builder.bundle(CONTROL_NONE));
      // ten one-parcel ops with the end bit on the tenth
      for (int i = 0; i < 8; i++)
        slots[i] = i;
      for (int i = 7; i > 0; i--) begin
        int j;
        int swap;
        j = $urandom_range(i);
        swap = slots[i];
        slots[i] = slots[j];
        slots[j] = swap;
      end
      for (int i = 0; i < 8; i++)
        image.emit_op(0, 0, slots[i], 110 + i);
      image.emit_op(0, 0, 1, 118);
      image.emit_op(0, 1, 5, 119);
      void'(builder.bundle(CONTROL_NONE));
      // six 3-parcel ops: five go out, the sixth alone
      for (int i = 0; i < 6; i++)
        image.emit_op(2, i == 5, i, 120 + i);
      // seven ops filling 16 parcels with no end bit
      image.emit_op(2, 0, 0, 130);
      image.emit_op(2, 0, 1, 131);
      for (int i = 2; i < 7; i++)
        image.emit_op(1, 0, i, 130 + i);
      image.emit_op(0, 1, 7, 137);
      void'(builder.bundle(CONTROL_NONE));
      // two ops for one slot
      image.emit_op(1, 0, 3, 140);
      image.emit_op(0, 0, 6, 141);
      image.emit_op(2, 0, 3, 142);
      image.emit_op(0, 1, 0, 143);
      void'(builder.bundle(CONTROL_NONE));
      // a cache error on a block that a bundle runs into
      pc = builder.bundle(CONTROL_NONE, PATTERN_ALWAYS, 6, 14);
      block_error_once[pc[30:4] + 27'd1] = 3;
      void'(builder.bundle(CONTROL_NONE));
      void'(builder.bundle(CONTROL_NONE));
    end
    builder.note_cursor();
    pc = builder.closing_jump('0);
    image.set_target(pc, builder.shapes(2500, start));
    bring_up(1);
    latency_min = 1;
    latency_max = 3;
    exec_on = 1;
    reinforce = 1;
    start_at(start);
    run_bundles(2000);
    stall_percent = 25;
    delay_percent = 50;
    error_percent = 8;
    run_bundles(3000);
    stall_percent = 0;
    delay_percent = 0;
    error_percent = 0;
    run_bundles(8000);
    foreach (faults_seen[f])
      if (faults_seen[f] == 0 && f != FAULT_CUT)
        fail($sformatf("fault bit %0d never seen", f));
  endtask

  initial begin
    block_t base;
    rst_n = 1;
    ring_rst_n = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    ring_in_valid = 0;
    ring_in_data = '0;
    iss_stall = 0;
    ic_req_ready = 0;
    ic_rsp_valid = 0;
    ic_rsp_data = '0;
    ic_rsp_error = 0;
    drive_execute_idle();
    for (int f = 0; f < 5; f++)
      faults_seen[f] = 0;
    poison_redirect = '0;
    poison_redirect.valid = 1;
    poison_redirect.pc = 31'h55d6e57f;
    poison_redirect.history = 13'h1555;
    poison_redirect.ras_ptr = 4'h9;
    poison_redirect.loop_count = 16'h00ff;
    poison_redirect.loop_valid = 1;
    poison_redirect.loop_start = 31'h55d6e57f;
    poison_redirect.loop_end = 31'h55d6e5ff;
    poison_redirect.loop_set_count = 16'h00ff;
    poison_update = plant_update(27'h0, 4'hf, 31'h55d6e57f, 2'd1, 1, 0);
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    image = new();
    model = new(image);
    model.trace = trace;
    base = first_block(test_name);
    builder = new(image, base);
    $display("run %s, clk half period %0d ps", test_name, clk_half_ps);
    case (test_name)
      "workload": run_workload();
      "stream": run_stream();
      "redirects": run_redirects();
      "loops": run_loops();
      "ready": run_ready();
      "updates": run_updates();
      "resets": run_resets();
      "cold": run_cold();
      "power": run_power();
      "badcut": run_badcut();
      "ring": run_ring();
      "errors": run_errors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
