// Unit check of the BIST status crossing with jittered synchronizers
`timescale 1ps / 1ps

// 1R1W macros of one engine, with faults set between runs
module status_crossing_memory #(
  parameter int MACROS = 4,
  parameter int ADDR_BITS = 7
) (
  input  logic                    clk,
  input  logic [MACROS-1:0]       stuck,
  input  logic [MACROS-1:0]       coupled,
  input  logic [ADDR_BITS-1:0]    fault_row,
  input  logic [5:0]              fault_bit,
  input  logic                    read_en,
  input  logic [ADDR_BITS-1:0]    read_addr,
  input  logic                    write_en,
  input  logic [ADDR_BITS-1:0]    write_addr,
  input  logic [63:0]             write_data,
  output logic [MACROS-1:0][63:0] read_data
);

  localparam logic [ADDR_BITS-1:0] TOP_ROW = '1;

  logic [63:0] rows [MACROS][2**ADDR_BITS];

  // A stuck macro reads fault_bit of fault_row as 1, which the first read
  // element finds. A coupled macro sets fault_bit of the top row whenever a
  // write takes that bit of row 0 from 1 to 0. The top row still holds ones
  // when up (r1, w0) does that, so only the last w0 of down (r1, w0) leaves
  // a wrong bit, and only the very last read of up (r0) sees it.
  always @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (read_en) begin
        logic [63:0] word;
        word = rows[m][read_addr];
        if (stuck[m] && (read_addr == fault_row)) begin
          word[fault_bit] = 1'b1;
        end
        read_data[m] <= word;
      end
      if (write_en) begin
        rows[m][write_addr] <= write_data;
        if (coupled[m] && (write_addr == '0) && rows[m][0][fault_bit] && !write_data[fault_bit]) begin
          rows[m][TOP_ROW][fault_bit] <= 1'b1;
        end
      end
    end
  end

endmodule

module status_crossing_tb;

  localparam longint CLK_HALF = 588;
  localparam longint RING_PERIOD = 10000;
  localparam longint RING_HALF = 5000;
  // A change of status must be read by an access sampled at the ninth
  // ring_clk edge after it, so a replaced word may be read up to the eighth.
  localparam int OLD_WORD_EDGES = 8;
  localparam logic [7:0] ADDRESS_BIST_CTRL = 8'h08;
  localparam logic [7:0] ADDRESS_BIST_STATUS = 8'h0C;
  localparam int REPORT_LIMIT = 20;

  // options
  bit          test_pred = 1'b0;
  string       engine_name = "top";
  int          trials = 100;
  int unsigned seed = 1;
  longint      ring_phase = 3137;
  bit [31:0]   random_state;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic reset = 1'b1;
  logic ring_rst_n = 1'b0;
  logic ring_reset;

  ifu_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .reset_out  (ring_reset)
  );

  // ring port
  logic        ring_in_valid = 1'b0;
  logic [40:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;

  // engines
  logic        top_start;
  logic        top_busy;
  logic        top_done;
  logic        top_fail;
  logic [4:0]  top_fail_map;
  logic        pred_start;
  logic        pred_busy;
  logic        pred_done;
  logic        pred_fail;
  logic [3:0]  pred_fail_map;

  // faults
  logic [4:0]  top_stuck = '0;
  logic [4:0]  top_coupled = '0;
  logic [5:0]  top_fault_row = '0;
  logic [3:0]  pred_stuck = '0;
  logic [3:0]  pred_coupled = '0;
  logic [6:0]  pred_fault_row = '0;
  logic [5:0]  fault_bit = '0;

  // ring node
  // The engine that is not under test is held idle.
  ifu_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .clk                (clk),
    .reset              (reset),
    .pred_iso           (),
    .pred_status_iso    (),
    .pred_reset         (),
    .lb_enable          (),
    .top_bist_start     (top_start),
    .pred_bist_start    (pred_start),
    .top_bist_busy      (top_busy & !test_pred),
    .top_bist_done      (top_done & !test_pred),
    .top_bist_fail      (top_fail & !test_pred),
    .top_bist_fail_map  (top_fail_map & {5{!test_pred}}),
    .pred_bist_busy     (pred_busy & test_pred),
    .pred_bist_done     (pred_done & test_pred),
    .pred_bist_fail     (pred_fail & test_pred),
    .pred_bist_fail_map (pred_fail_map & {4{test_pred}})
  );

  // top engine, as in the loop buffer
  logic                top_read_en;
  logic [5:0]          top_read_addr;
  logic                top_write_en;
  logic [5:0]          top_write_addr;
  logic [63:0]         top_write_data;
  logic [4:0][63:0]    top_read_data;

  ifu_mbist #(
    .MACROS    (5),
    .ADDR_BITS (6)
  ) u_top_mbist (
    .clk            (clk),
    .reset          (reset),
    .start          (top_start & !test_pred),
    .busy           (top_busy),
    .done           (top_done),
    .fail           (top_fail),
    .fail_map       (top_fail_map),
    .mem_read_en    (top_read_en),
    .mem_read_addr  (top_read_addr),
    .mem_write_en   (top_write_en),
    .mem_write_addr (top_write_addr),
    .mem_write_data (top_write_data),
    .mem_read_data  (top_read_data)
  );

  status_crossing_memory #(
    .MACROS    (5),
    .ADDR_BITS (6)
  ) u_top_memory (
    .clk        (clk),
    .stuck      (top_stuck),
    .coupled    (top_coupled),
    .fault_row  (top_fault_row),
    .fault_bit  (fault_bit),
    .read_en    (top_read_en),
    .read_addr  (top_read_addr),
    .write_en   (top_write_en),
    .write_addr (top_write_addr),
    .write_data (top_write_data),
    .read_data  (top_read_data)
  );

  // predictor engine
  logic                pred_read_en;
  logic [6:0]          pred_read_addr;
  logic                pred_write_en;
  logic [6:0]          pred_write_addr;
  logic [63:0]         pred_write_data;
  logic [3:0][63:0]    pred_read_data;

  ifu_mbist #(
    .MACROS    (4),
    .ADDR_BITS (7)
  ) u_pred_mbist (
    .clk            (clk),
    .reset          (reset),
    .start          (pred_start & test_pred),
    .busy           (pred_busy),
    .done           (pred_done),
    .fail           (pred_fail),
    .fail_map       (pred_fail_map),
    .mem_read_en    (pred_read_en),
    .mem_read_addr  (pred_read_addr),
    .mem_write_en   (pred_write_en),
    .mem_write_addr (pred_write_addr),
    .mem_write_data (pred_write_data),
    .mem_read_data  (pred_read_data)
  );

  status_crossing_memory #(
    .MACROS    (4),
    .ADDR_BITS (7)
  ) u_pred_memory (
    .clk        (clk),
    .stuck      (pred_stuck),
    .coupled    (pred_coupled),
    .fault_row  (pred_fault_row),
    .fault_bit  (fault_bit),
    .read_en    (pred_read_en),
    .read_addr  (pred_read_addr),
    .write_en   (pred_write_en),
    .write_addr (pred_write_addr),
    .write_data (pred_write_data),
    .read_data  (pred_read_data)
  );

  // fields of the engine under test in BIST_STATUS
  int          busy_bit;
  int          done_bit;
  int          fail_bit;
  int          map_shift;
  int          macros;
  int          run_edges;
  logic [14:0] own_mask;
  logic [14:0] result_mask;

  function automatic logic [4:0] map_of(logic [14:0] word);
    return 5'((word >> map_shift) & ((15'd1 << macros) - 15'd1));
  endfunction

  function automatic logic [14:0] engine_word();
    if (test_pred) begin
      return {pred_fail_map, 5'd0, pred_fail, pred_done, pred_busy, 3'd0};
    end
    return {4'd0, top_fail_map, 3'd0, top_fail, top_done, top_busy};
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  // engine events, from the clk side
  // Times are those of the clk edge at which the engine changed. Every word
  // that the engine shows is kept with the edges that begin and end it, so a
  // read can be matched against the words shown at one clk edge. An engine
  // start must follow an accepted 0-to-1 write of its start bit within two
  // ring_clk cycles, and each write starts it once.
  longint      start_write_edge = -1;
  bit          start_write_used = 1'b1;
  longint      start_edge = -1;
  longint      done_edge = -1;
  logic        done_previous = 1'b0;
  logic [14:0] shown_word[$];
  longint      shown_from[$];
  longint      shown_until[$];

  always @(negedge clk) begin
    longint      edge_time;
    logic [14:0] word;
    logic        engine_start;
    logic        engine_done;

    edge_time = $time - CLK_HALF;
    word = engine_word();
    engine_start = test_pred ? pred_start : top_start;
    engine_done = test_pred ? pred_done : top_done;

    if (engine_start && !reset) begin
      start_edge = $time + CLK_HALF;
      if ((start_write_edge < 0) || start_write_used || (start_edge - start_write_edge > 2 * RING_PERIOD)) begin
        report("engine started without an accepted start write");
      end
      start_write_used = 1'b1;
    end
    if (engine_done && !done_previous) begin
      done_edge = edge_time;
    end
    done_previous = engine_done;

    if ((shown_word.size() == 0) || (word != shown_word[shown_word.size() - 1])) begin
      if (shown_until.size() > 0) begin
        shown_until[shown_until.size() - 1] = edge_time;
      end
      shown_word.push_back(word);
      shown_from.push_back(edge_time);
      shown_until.push_back(-1);
    end
    while ((shown_until.size() > 1) && (shown_until[0] < edge_time - 40 * RING_PERIOD)) begin
      void'(shown_word.pop_front());
      void'(shown_from.pop_front());
      void'(shown_until.pop_front());
    end
  end

  // run bookkeeping, from the ring side
  int          run_number = 0;
  string       run_faults = "";
  logic [4:0]  expected_map = '0;
  string       next_faults = "";
  logic [4:0]  next_map = '0;
  bit          start_bit = 1'b0;
  bit          shown_busy = 1'b0;
  bit          seen_done = 1'b0;
  logic [14:0] final_word = '0;
  int          reads = 0;
  int          done_reads = 0;
  int          run_ends = 0;
  int          reset_cuts = 0;
  bit          after_reset = 1'b0;
  int          errors = 0;
  int          problems[string];

  // ring resets
  // ring_reset_from is when ring_rst_n falls, ring_release when it rises and
  // ring_accept_from the third ring_clk edge after that, the first at which
  // the node takes an access. They are set when the reset is scheduled, so an
  // access knows at its drive time whether the reset will swallow it.
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  longint      ring_reset_from = -1;
  longint      ring_release = -1;
  longint      ring_accept_from = 0;
  int          ring_cuts = 0;
  int          ring_cut_starts = 0;
  int          ring_hidden_edges = 0;

  function automatic bit ring_accepts(longint sample_edge);
    return (sample_edge < ring_reset_from) || (sample_edge >= ring_accept_from);
  endfunction

  // Outside ring_rst_n a word that the engine has replaced may still be read
  // up to the eighth ring_clk edge after the change, and not later. Both
  // acknowledge crossings of a round trip can resolve one edge late, so the
  // new word can first reach the reads at the ninth edge. The reset holds the
  // status requests, so for a change that was not yet due when it fell, or
  // one made during it, we count the edges from the rise of ring_rst_n.
  int          oldest_read_edges = 0;

  function automatic int edges_since(longint change, longint sample_edge);
    return int'((sample_edge - change + RING_PERIOD - 1) / RING_PERIOD);
  endfunction

  function automatic int word_age(longint replaced, longint sample_edge);
    longint change;

    if ((replaced < 0) || (replaced >= sample_edge)) begin
      return 0;
    end
    change = replaced;
    if ((ring_reset_from >= 0) && (ring_release > ring_reset_from) && (sample_edge > ring_release)
        && (change < ring_release) && (ring_reset_from - change < (OLD_WORD_EDGES + 1) * RING_PERIOD)) begin
      change = ring_release;
    end
    return edges_since(change, sample_edge);
  endfunction

  // After a start write the result bits may read 0 until the started run's
  // first word has crossed. After ring_rst_n both engines' result bits may
  // read 0 until a word requested after the reset has crossed, which must
  // happen by the ninth edge after ring_rst_n rises.
  function automatic bit after_start_window(longint sample_edge);
    return (start_write_edge >= 0) && (sample_edge > start_write_edge)
           && ((start_edge <= start_write_edge) || (edges_since(start_edge, sample_edge) <= OLD_WORD_EDGES));
  endfunction

  function automatic bit after_ring_window(longint sample_edge);
    return (ring_reset_from >= 0) && (ring_release > ring_reset_from) && (sample_edge > ring_release)
           && (edges_since(ring_release, sample_edge) <= OLD_WORD_EDGES);
  endfunction

  function automatic string match_shown(logic [14:0] word, longint sample_edge);
    bit masked_allowed;
    int age;
    int plain;
    int masked;
    int youngest;

    masked_allowed = after_start_window(sample_edge) || after_ring_window(sample_edge);
    plain = -1;
    masked = -1;
    for (int i = 0; i < shown_word.size(); i++) begin
      if (shown_from[i] >= sample_edge) begin
        continue;
      end
      age = word_age(shown_until[i], sample_edge);
      if (shown_word[i] == word) begin
        if ((plain < 0) || (age < plain)) begin
          plain = age;
        end
      end else if (masked_allowed && ((shown_word[i] & ~result_mask) == word)) begin
        if ((masked < 0) || (age < masked)) begin
          masked = age;
        end
      end
    end
    if ((plain < 0) && (masked < 0)) begin
      return "word that the engine never showed at one clk edge";
    end
    youngest = ((plain < 0) || ((masked >= 0) && (masked < plain))) ? masked : plain;
    if (youngest > OLD_WORD_EDGES) begin
      return $sformatf("stale word, replaced %0d ring_clk edges before the read", youngest);
    end
    if (youngest > oldest_read_edges) begin
      oldest_read_edges = youngest;
    end
    if (((plain < 0) || (plain > OLD_WORD_EDGES)) && after_ring_window(sample_edge)
        && !after_start_window(sample_edge)) begin
      if (edges_since(ring_release, sample_edge) > ring_hidden_edges) begin
        ring_hidden_edges = edges_since(ring_release, sample_edge);
      end
    end
    return "";
  endfunction

  function automatic void check_status(logic [31:0] value, longint sample_edge);
    logic [14:0] word;
    logic        busy;
    logic        done;
    logic        fail;
    logic [4:0]  map;
    bit          stale;
    string       problem;

    word = value[14:0];
    busy = word[busy_bit];
    done = word[done_bit];
    fail = word[fail_bit];
    map = map_of(word);
    stale = (start_write_edge >= 0) && (sample_edge > start_write_edge)
            && !((start_edge > start_write_edge) && (done_edge > start_edge) && (done_edge < sample_edge));
    reads++;

    problem = "";
    if ((value[31:15] != '0) || ((word & ~own_mask) != '0)) begin
      problem = "bits of the idle engine or unused bits set";
    end else if (busy && done) begin
      problem = "busy and done together";
    end else if (fail != (map != '0)) begin
      problem = "fail bit disagrees with the failing-macro bits";
    end else if (done && stale) begin
      problem = "done from the previous run after the start write";
    end else if (done && (map != expected_map)) begin
      problem = "done without the run's final fail bits";
    end else if (!busy && !done && shown_busy && !after_reset && !after_ring_window(sample_edge)) begin
      problem = "idle without done after the run showed busy";
    end else if (seen_done && (word != final_word)
                 && !(after_ring_window(sample_edge) && (word == (final_word & ~result_mask)))) begin
      problem = "result changed after done was read";
    end else begin
      problem = match_shown(word, sample_edge);
    end

    // Busy counts as this run's only once a word shown after its start must
    // have crossed.
    if (busy && (start_edge > start_write_edge) && (edges_since(start_edge, sample_edge) > OLD_WORD_EDGES)) begin
      shown_busy = 1'b1;
    end
    if (done) begin
      done_reads++;
    end
    if (done && (problem == "")) begin
      seen_done = 1'b1;
      final_word = word;
    end

    if (problem != "") begin
      errors++;
      if (problems.exists(problem)) begin
        problems[problem]++;
      end else begin
        problems[problem] = 1;
      end
      if (errors <= REPORT_LIMIT) begin
        $display("ERROR %s run %0d (%s, expected map %b) read at %0d ps: BIST_STATUS 0x%04h (busy %b done %b fail %b map %b): %s",
                 engine_name, run_number, run_faults, expected_map, sample_edge, word, busy, done, fail, map,
                 problem);
      end
    end
  endfunction

  function automatic void report(string message);
    errors++;
    if (problems.exists(message)) begin
      problems[message]++;
    end else begin
      problems[message] = 1;
    end
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR %s run %0d (%s) at %0d ps: %s", engine_name, run_number, run_faults, $time, message);
    end
  endfunction

  // ring master
  // One access per ring_clk cycle, driven at the falling edge. Its answer is
  // checked at the next falling edge, with the time of the edge that sampled
  // it. An access sampled during a ring reset, or at one of the two edges
  // after it, gets no answer and changes nothing, and a reset that falls
  // between the sampling edge and the check drops the answer.
  bit          answer_due = 1'b0;
  bit          answer_status = 1'b0;
  logic [31:0] answer_value = '0;
  longint      answer_edge = 0;
  bit          access_taken = 1'b0;

  // The simulator inlines a task at every call, so the sequence hands each
  // access to one driver process and the checks are built once.
  bit          access_pending = 1'b0;
  bit          access_valid = 1'b0;
  bit          access_write = 1'b0;
  logic [7:0]  access_address = '0;
  logic [31:0] access_data = '0;

  task automatic ring_access(bit valid, bit write, logic [7:0] address, logic [31:0] data);
    access_valid = valid;
    access_write = write;
    access_address = address;
    access_data = data;
    access_pending = 1'b1;
    wait (!access_pending);
  endtask

  initial begin
    forever begin
      wait (access_pending);
      drive_access();
      access_pending = 1'b0;
    end
  end

  task automatic drive_access();
    bit          valid;
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    longint      sample_edge;

    valid = access_valid;
    write = access_write;
    address = access_address;
    data = access_data;
    @(negedge ring_clk);
    if (answer_due) begin
      if (ring_out_valid !== 1'b1) begin
        report("no answer to a ring access");
      end else if (answer_status) begin
        check_status(ring_out_data, answer_edge);
      end else if (ring_out_data !== answer_value) begin
        report($sformatf("BIST_CTRL write answered 0x%08h, expected 0x%08h", ring_out_data, answer_value));
      end
    end else if (ring_out_valid !== 1'b0) begin
      report("ring answer without an access");
    end

    sample_edge = $time + RING_HALF;
    access_taken = valid && ring_accepts(sample_edge);
    ring_in_valid = valid;
    ring_in_data = {write, address, data};
    answer_due = access_taken && !((ring_reset_from > sample_edge) && (ring_reset_from < sample_edge + RING_HALF));
    answer_status = !write && (address == ADDRESS_BIST_STATUS);
    answer_value = {30'd0, data[1:0]};
    answer_edge = sample_edge;

    // BIST_CTRL reads 0 after the reset.
    if (!ring_accepts(sample_edge)) begin
      start_bit = 1'b0;
    end
    if (access_taken && write && (address == ADDRESS_BIST_CTRL)) begin
      if (data[int'(test_pred)] && !start_bit) begin
        start_write_edge = sample_edge;
        start_write_used = 1'b0;
        run_faults = next_faults;
        expected_map = next_map;
        shown_busy = 1'b0;
        seen_done = 1'b0;
        after_reset = 1'b0;
        run_number++;
      end
      start_bit = data[int'(test_pred)];
    end

    if (!start_write_used && !after_reset && (sample_edge > start_write_edge + 2 * RING_PERIOD)) begin
      report("accepted start write never started the engine");
      start_write_used = 1'b1;
    end
  endtask

  task automatic read_status();
    ring_access(1'b1, 1'b0, ADDRESS_BIST_STATUS, '0);
  endtask

  task automatic write_start(bit value);
    ring_access(1'b1, 1'b1, ADDRESS_BIST_CTRL, 32'(value) << int'(test_pred));
  endtask

  // faults of one run
  function automatic void choose_faults();
    logic [4:0] stuck;
    logic [4:0] coupled;
    logic [4:0] all;
    int         kind;

    all = 5'((1 << macros) - 1);
    stuck = '0;
    coupled = '0;
    kind = int'(random_below(4));
    case (kind)
      0: next_faults = "no fault";
      1: begin
        coupled = 5'(random_below(all) + 1);
        next_faults = "late fault";
      end
      2: begin
        stuck = 5'(random_below(all) + 1);
        next_faults = "early fault";
      end
      default: begin
        stuck = 5'(random_below(all) + 1);
        coupled = 5'(random_below(all) + 1) & ~stuck;
        if (coupled == '0) begin
          coupled = all & ~stuck;
        end
        next_faults = (coupled == '0) ? "early fault" : "early and late faults";
      end
    endcase
    fault_bit = 6'(random_below(64));
    top_stuck = stuck;
    top_coupled = coupled;
    top_fault_row = 6'(random_below(64));
    pred_stuck = stuck[3:0];
    pred_coupled = coupled[3:0];
    pred_fault_row = 7'(random_below(128));
    next_map = stuck | coupled;
  endfunction

  // Polls back to back until a few reads after the engine finished.
  task automatic poll_to_end();
    int guard;
    int extra;

    guard = 0;
    while (!((start_edge > start_write_edge) && (done_edge > start_edge))) begin
      read_status();
      guard++;
      if (guard > 3 * (run_edges / 8 + 20)) begin
        report("engine never finished");
        return;
      end
    end
    run_ends++;
    extra = 10 + int'(random_below(20));
    for (int i = 0; i < extra; i++) begin
      read_status();
    end
    if (!seen_done) begin
      report("no read showed done with the run's result");
    end
  endtask

  // rst_n in mid-run, from the minimum of 8 clk edges up to 27
  int reset_length = 8;

  task automatic pulse_reset();
    reset_length = 8 + int'(random_below(20));
    reset_cuts++;
    after_reset = 1'b1;
    fork
      begin
        @(negedge clk);
        reset = 1'b1;
        repeat (reset_length) @(negedge clk);
        reset = 1'b0;
      end
    join_none
  endtask

  // ring_rst_n for 4 to 8 ring_clk edges. It falls at any time in the two
  // cycles after the next access is driven, so it can swallow that access or
  // drop its answer, and rises between two edges.
  int     ring_low_edges = 4;
  longint ring_rise_delay = 1;

  task automatic schedule_ring_reset();
    longint next_drive;
    longint delay;

    next_drive = $time + RING_PERIOD - (($time - ring_phase) % RING_PERIOD);
    do begin
      delay = 1 + longint'(random_below(2 * RING_PERIOD - 1));
    end while ((delay % RING_HALF) == 0);
    ring_low_edges = 4 + int'(random_below(5));
    do begin
      ring_rise_delay = 1 + longint'(random_below(RING_PERIOD - 1));
    end while (ring_rise_delay == RING_HALF);
    ring_reset_from = next_drive + delay;
    ring_release = -1;
    ring_accept_from = NEVER;
    ring_cuts++;
    fork
      begin
        #(ring_reset_from - $time);
        ring_rst_n = 1'b0;
        repeat (ring_low_edges) @(posedge ring_clk);
        #(ring_rise_delay);
        ring_rst_n = 1'b1;
        ring_release = $time;
        ring_accept_from = $time - ring_rise_delay + 3 * RING_PERIOD;
      end
    join_none
  endtask

  // Accesses go on through the reset, a quarter of them start writes that
  // the node must ignore, up to the first edge that takes an access again.
  task automatic ride_out_ring_reset();
    while ((ring_release < 0) || ($time + RING_PERIOD + RING_HALF < ring_accept_from)) begin
      if (random_below(4) == 0) begin
        write_start(1'b1);
      end else begin
        read_status();
      end
    end
  endtask

  // One run: a start, sometimes a restart in mid-run, then polls across the
  // end of the run or across an rst_n pulse that abandons it. A ring reset
  // can fall right after the start write, in mid-run, near the end of the
  // run, after it or together with rst_n. It leaves the run going, and the
  // next start needs a new 0-to-1 write because BIST_CTRL resets to 0.
  task automatic run_once();
    int placement;
    int run_cycles;

    choose_faults();
    placement = int'(random_below(10));
    run_cycles = int'(longint'(run_edges) * 2 * CLK_HALF / RING_PERIOD);

    // ring reset right after the start write
    if (placement == 0) begin
      bit taken;
      schedule_ring_reset();
      write_start(1'b1);
      taken = access_taken;
      ride_out_ring_reset();
      if (!taken) begin
        ring_cut_starts++;
        write_start(1'b1);
      end
      poll_to_end();
      write_start(1'b0);
      return;
    end

    write_start(1'b1);
    if (random_below(5) == 0) begin
      int reads_before;
      reads_before = 1 + int'(random_below(run_edges / 12));
      for (int i = 0; i < reads_before; i++) begin
        read_status();
      end
      write_start(1'b0);
      for (int i = random_below(4); i > 0; i--) begin
        read_status();
      end
      write_start(1'b1);
    end

    // rst_n, sometimes with a ring reset
    if (random_below(6) == 0) begin
      bit together;
      together = (random_below(3) == 0);
      for (int i = random_below(run_edges / 10); i > 0; i--) begin
        read_status();
      end
      if (together) begin
        schedule_ring_reset();
      end
      pulse_reset();
      if (together) begin
        ride_out_ring_reset();
      end
      for (int i = 0; i < 30; i++) begin
        read_status();
      end
    end else begin
      case (placement)
        1: begin
          for (int i = 1 + int'(random_below(run_cycles * 2 / 3)); i > 0; i--) begin
            read_status();
          end
          schedule_ring_reset();
          ride_out_ring_reset();
          poll_to_end();
        end
        2: begin
          for (int i = run_cycles - 8 + int'(random_below(12)); i > 0; i--) begin
            read_status();
          end
          schedule_ring_reset();
          ride_out_ring_reset();
          poll_to_end();
        end
        3: begin
          poll_to_end();
          schedule_ring_reset();
          ride_out_ring_reset();
          for (int i = 12 + int'(random_below(10)); i > 0; i--) begin
            read_status();
          end
        end
        default: begin
          poll_to_end();
        end
      endcase
    end
    write_start(1'b0);
    for (int i = random_below(5); i > 0; i--) begin
      read_status();
    end
  endtask

  initial begin
    void'($value$plusargs("engine=%s", engine_name));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ring_phase_ps=%d", ring_phase));
    if ((engine_name != "top") && (engine_name != "pred")) begin
      $display("ERROR unknown engine %s", engine_name);
      $display("FAIL");
      leave(1'b0);
    end
    test_pred = (engine_name == "pred");
    random_state = (seed * 32'h2545f491) ^ 32'h5bd1e995;
    if (random_state == 0) begin
      random_state = 1;
    end
    if (test_pred) begin
      busy_bit = 3;
      done_bit = 4;
      fail_bit = 5;
      map_shift = 11;
      macros = 4;
      run_edges = 10 * 128 + 1;
    end else begin
      busy_bit = 0;
      done_bit = 1;
      fail_bit = 2;
      map_shift = 6;
      macros = 5;
      run_edges = 10 * 64 + 1;
    end
    own_mask = (15'd1 << busy_bit) | (15'd1 << done_bit) | (15'd1 << fail_bit)
               | 15'(((1 << macros) - 1) << map_shift);
    result_mask = own_mask & ~(15'd1 << busy_bit);
    $display("status crossing: %s engine, seed %0d, ring_clk phase %0d ps, %0d runs", engine_name, seed,
             ring_phase, trials);

    // clocks
    // clk is 1.176 ns and ring_clk 10 ns, so the phase between them walks
    // through every value over about 150 ring_clk cycles.
    fork
      forever begin
        #(CLK_HALF);
        clk = ~clk;
      end
      begin
        #(ring_phase);
        forever begin
          #(RING_HALF);
          ring_clk = ~ring_clk;
        end
      end
    join_none

    // resets, then the first access at the third ring_clk edge after release
    ring_reset_from = 0;
    ring_accept_from = NEVER;
    repeat (20) @(negedge clk);
    reset = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release = $time;
    ring_accept_from = $time + RING_HALF + 2 * RING_PERIOD;
    repeat (2) @(posedge ring_clk);
    for (int i = 0; i < 10; i++) begin
      read_status();
    end

    for (int trial = 0; trial < trials; trial++) begin
      run_once();
    end
    read_status();
    ring_access(1'b0, 1'b0, '0, '0);

    $display("FIGURE status_reads %0d", reads);
    $display("FIGURE status_done_reads %0d", done_reads);
    $display("FIGURE status_run_ends %0d", run_ends);
    $display("FIGURE status_reset_cuts %0d", reset_cuts);
    $display("FIGURE status_old_word_edges %0d", oldest_read_edges);
    $display("FIGURE status_ring_cuts %0d", ring_cuts);
    $display("FIGURE status_ring_cut_starts %0d", ring_cut_starts);
    $display("FIGURE status_ring_hidden_edges %0d", ring_hidden_edges);
    foreach (problems[name]) begin
      $display("ERRORS %0d: %s", problems[name], name);
    end
    if ((errors == 0) && (run_ends + reset_cuts == trials)) begin
      $display("PASS");
      leave(1'b1);
    end
    $display("FAIL");
    leave(1'b0);
  end

  // The run leaves through exit(), because $finish and $fatal under Verilator
  // print their own lines after the result and $finish gives no exit code.
  task automatic leave(bit passed);
    if (passed) begin
      $c("std::exit(0);");
    end
    $c("std::exit(1);");
  endtask

endmodule
