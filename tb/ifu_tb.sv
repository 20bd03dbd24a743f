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
  longint poison_edge = -1;
  redirect_t poison_redirect;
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
  int ring_next_id = 0;
  int ring_latency = -1;
  int ring_accesses = 0;
  longint ring_release_edge = 0;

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

  always @(posedge clk)
    clk_edges <= clk_edges + 1;

  always @(posedge ring_clk)
    ring_edges <= ring_edges + 1;

  always @(negedge clk)
    if (bench_ready)
      clock_cycle();

  always @(negedge ring_clk)
    if (bench_ready)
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

  function automatic void drive_redirect(redirect_t r);
    ex_redirect_valid = 1;
    ex_redirect_pc = r.pc;
    ex_redirect_history = r.history;
    ex_redirect_ras_ptr = r.ras_ptr;
    ex_redirect_loop_count = r.loop_count;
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
      if (arch_loop_active && seen.pc >= arch_loop_start && seen.pc <= arch_loop_end) begin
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
    if (clk_edges > max_edges) begin
      fail("watchdog: run did not finish");
      finish_run();
    end

    // reset: the cache drops what is in flight, execute waits
    if (!rst_n) begin
      drive_execute_idle();
      ic_rsp_valid = 0;
      ic_rsp_error = 0;
      ic_req_ready = 1'($urandom_range(1));
      iss_stall = stall_forced ? 1'b1 : 1'($urandom_range(1));
      cache_queue.delete();
      response_offered = 0;
      in_flight = 0;
      held_valid = 0;
      present_last = 0;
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

    // interface rules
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
        if (model.active)
          model.check_bundle(seen, e);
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
    if (e == poison_edge) begin
      drive_redirect(poison_redirect);
      redirecting = 0;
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
      void'(cache_queue.pop_front());
      response_offered = 0;
      response_sequence++;
      in_flight--;
    end
    if (e == flush_edge) begin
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
      return;
    end
    if (ring_out_valid) begin
      if (ring_sent.size() == 0) begin
        fail("ring response with no access");
      end else begin
        ring_access_t a;
        int latency;
        a = ring_sent.pop_front();
        latency = int'(ring_edges - ring_sent_edge.pop_front());
        ring_latency = latency;
        if (latency != 0)
          fail($sformatf("ring response %0d cycles late", latency));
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
      // done bits of an earlier run stay until this one shows busy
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
    traffic_expected = 0;
    if (hold_stall)
      stall_forced = 1;
    rst_n = 0;
    reset_checks_from = clk_edges + 1;
    #(1ps);
    if (ic_req_valid !== 1'b0 || ic_rsp_ready !== 1'b0 || iss_valid !== 8'h00)
      fail($sformatf("outputs not low as rst_n falls: ic_req_valid %b ic_rsp_ready %b iss_valid %b",
                     ic_req_valid, ic_rsp_ready, iss_valid));
    repeat (edges) @(posedge clk);
    #(clk_half_ps * 0.5ps);
    rst_n = 1;
    clk_release_edge = clk_edges;
  endtask

  task automatic pulse_ring_reset(int edges);
    @(posedge ring_clk);
    #(($urandom_range(5, 45)) * 100ps);
    ring_rst_n = 0;
    ring_release_edge = ring_edges + 1;
    repeat (edges) @(posedge ring_clk);
    #(2ns);
    ring_rst_n = 1;
    ring_release_edge = ring_edges;
  endtask

  // an access at the second edge after ring reset is ignored, one at the third is answered
  task automatic ring_first_access();
    bit [31:0] result;
    @(posedge ring_clk);
    #(1ns);
    if (ring_edges != ring_release_edge + 1)
      fail("ring reset release out of step");
    ring_pending.push_back('{write: 1, address: REG_CTRL, data: 32'h0, id: -1, respond: 0});
    ring_access(0, REG_CTRL, '0, result);
    if (result != CTRL_RESET)
      fail($sformatf("first ring access after reset read CTRL %h", result));
  endtask

  function automatic void finish_run();
    int minimum;
    minimum = 200;
    if (test_name == "resets" || test_name == "ring" || test_name == "errors" || test_name == "badcut")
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
  // it up again with an error on the second block. After a redirect back to the
  // loop start that block is a buffer fetch of an unwritten line.
  task automatic unwritten_line(loop_info_t info);
    redirect_t again;
    int guard;
    int errors_then;
    errors_then = faults_seen[FAULT_FETCH];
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
    flush_error[info.start[30:4] + 27'd1] = 1;
    send_redirect(held_setup);
    wait_clk(40);
    again = held_setup;
    again.loop_valid = 0;
    send_redirect(again);
    stall_forced = 0;
    run_bundles(100);
    if (faults_seen[FAULT_FETCH] == errors_then)
      fail("no FETCH_ERROR from a loop line left unwritten by an error response");
  endtask

  task automatic run_loops();
    pc_t start;
    int blocks[$];
    int counts[$];
    bit skips[$];
    loop_info_t info;
    blocks = '{1, 1, 2, 2, 3, 4, 1, 4, 8, 3, 3};
    counts = '{0, 1, 2, 100, 1, 2, 100, 3, 3, 4, 5};
    skips = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1};
    start = builder.loop_sequence(blocks, counts, skips);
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
    start_at(start);
    run_bundles(1500);
    unwritten_line(builder.loops[5]);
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

  task automatic run_resets();
    pc_t start;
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

    // rst_n alone, shortest length, the first accepted edge after it
    pulse_clk_reset(8);
    poison_redirect = '0;
    poison_redirect.pc = start + pc_t'(64);
    poison_edge = clk_release_edge + 2;
    start_at(start);
    if (clk_edges > clk_release_edge + 4)
      fail("redirect after rst_n not accepted at the third edge");
    run_bundles(300);

    // rst_n alone with the stall held through it
    pulse_clk_reset(8, 1);
    wait_clk(6);
    if (iss_valid !== 8'h00)
      fail("bundle on the issue outputs after a reset with the stall held");
    start_at(start);
    wait_clk(30);
    stall_forced = 0;
    run_bundles(300);

    // ring_rst_n alone: the clamps come back on, fetch carries on
    model.begin_change("ring reset");
    pulse_ring_reset(4);
    ring_first_access();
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
      wait_clk(10);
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
    ring_write(REG_BIST_CTRL, 32'h0);

    // ring_rst_n in each cycle of a CTRL change crossing into clk
    for (int k = 0; k < 3; k++) begin
      model.begin_change("ring reset in a crossing");
      ring_write(REG_CTRL, CTRL_LB_ENABLE);
      ring_pending.push_back('{write: 1, address: REG_CTRL, data: 32'h0, id: ring_next_id++, respond: 1});
      @(posedge ring_clk);
      while (ring_pending.size() > 0)
        @(posedge ring_clk);
      repeat (k) @(posedge ring_clk);
      pulse_ring_reset(4);
      ring_first_access();
      wait_clk(8);
      model.set_iso(1);
      model.lb_enable = 1;
      model.end_change();
      run_bundles(100);
    end
    set_control(CTRL_LB_ENABLE);
    run_bundles(200);
  endtask

  task automatic run_power();
    pc_t start;
    bit [31:0] status;
    builder.weight_call = 0;
    builder.weight_alternate = 10;
    start = builder.branchy(80);
    bring_up(1);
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

  task automatic run_ring();
    pc_t start;
    pc_t x;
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
      "power": run_power();
      "badcut": run_badcut();
      "ring": run_ring();
      "errors": run_errors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
