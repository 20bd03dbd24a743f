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
  // The held word's path into ring_clk is timed by a maximum delay of one clk
  // period only, so no edge may take the word that soon after it changed.
  localparam longint CROSSING_DELAY = 1176;
  // A status round trip takes three or four ring_clk cycles.
  localparam longint SWEEP_SPAN = 4 * RING_PERIOD;
  localparam logic [7:0] ADDRESS_BIST_CTRL = 8'h08;
  localparam logic [7:0] ADDRESS_BIST_STATUS = 8'h0C;
  localparam int REPORT_LIMIT = 20;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // options
  string       engine_name = "top";
  logic [1:0]  enabled = 2'b01;
  int          trials = 100;
  int          sweep_phases = 0;
  int          power_up = 0;
  int unsigned seed = 1;
  longint      ring_phase = 3137;
  bit [31:0]   random_state;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic reset = 1'b1;
  logic ring_rst_n = 1'b1;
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
  logic [5:0]  top_fault_bit = '0;
  logic [3:0]  pred_stuck = '0;
  logic [3:0]  pred_coupled = '0;
  logic [6:0]  pred_fault_row = '0;
  logic [5:0]  pred_fault_bit = '0;

  // ring node
  // An engine that is not under test is held idle.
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
    .top_bist_busy      (top_busy & enabled[0]),
    .top_bist_done      (top_done & enabled[0]),
    .top_bist_fail      (top_fail & enabled[0]),
    .top_bist_fail_map  (top_fail_map & {5{enabled[0]}}),
    .pred_bist_busy     (pred_busy & enabled[1]),
    .pred_bist_done     (pred_done & enabled[1]),
    .pred_bist_fail     (pred_fail & enabled[1]),
    .pred_bist_fail_map (pred_fail_map & {4{enabled[1]}})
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
    .start          (top_start & enabled[0]),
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
    .fault_bit  (top_fault_bit),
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
    .start          (pred_start & enabled[1]),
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
    .fault_bit  (pred_fault_bit),
    .read_en    (pred_read_en),
    .read_addr  (pred_read_addr),
    .write_en   (pred_write_en),
    .write_addr (pred_write_addr),
    .write_data (pred_write_data),
    .read_data  (pred_read_data)
  );

  // fields of each engine in BIST_STATUS, top 0 and predictor 1
  int          busy_bit[2];
  int          done_bit[2];
  int          fail_bit[2];
  int          map_shift[2];
  int          macros[2];
  int          run_edges[2];
  logic [14:0] own_mask[2];
  logic [14:0] result_mask[2];
  logic [14:0] enabled_mask;

  function automatic string engine_of(int e);
    return (e == 0) ? "top" : "pred";
  endfunction

  function automatic string done_field(int e);
    return (e == 0) ? "TOP_DONE" : "PRED_DONE";
  endfunction

  function automatic logic [4:0] map_of(logic [14:0] word, int e);
    return 5'((word >> map_shift[e]) & ((15'd1 << macros[e]) - 15'd1));
  endfunction

  function automatic logic [14:0] engine_word();
    return {pred_fail_map & {4{enabled[1]}}, top_fail_map & {5{enabled[0]}}, pred_fail & enabled[1],
            pred_done & enabled[1], pred_busy & enabled[1], top_fail & enabled[0], top_done & enabled[0],
            top_busy & enabled[0]};
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  // engine events, from the clk side
  // Times are those of the clk edge at which the engine changed. Every word
  // that the engines show is kept with the edges that begin and end it, so a
  // read can be matched against the words shown at one clk edge. An engine
  // start must follow an accepted 0-to-1 write of its start bit within two
  // ring_clk cycles, and each write starts it once.
  longint      start_write_edge[2];
  bit [1:0]    start_write_used = 2'b11;
  longint      start_edge[2];
  longint      done_edge[2];
  logic [1:0]  done_previous = 2'b00;
  logic [14:0] shown_word[$];
  longint      shown_from[$];
  longint      shown_until[$];

  always @(negedge clk) begin
    longint      edge_time;
    logic [14:0] word;
    logic [1:0]  engine_start;
    logic [1:0]  engine_done;

    edge_time = $time - CLK_HALF;
    word = engine_word();
    engine_start = {pred_start, top_start} & enabled;
    engine_done = {pred_done, top_done} & enabled;

    for (int e = 0; e < 2; e++) begin
      if (engine_start[e] && !reset) begin
        start_edge[e] = $time + CLK_HALF;
        if ((start_write_edge[e] < 0) || start_write_used[e]
            || (start_edge[e] - start_write_edge[e] > 2 * RING_PERIOD)) begin
          report(e, "engine started without an accepted start write", "");
        end
        start_write_used[e] = 1'b1;
      end
      if (engine_done[e] && !done_previous[e]) begin
        done_edge[e] = edge_time;
        if ((start_edge[e] >= 0) && (done_edge[e] - start_edge[e] > longint'(run_edges[e] + 1) * 2 * CLK_HALF)) begin
          report(e, "run longer than the engine's run time",
                 $sformatf("%0d clk cycles", (done_edge[e] - start_edge[e]) / (2 * CLK_HALF)));
        end
      end
    end
    done_previous = engine_done;

    if ((shown_word.size() == 0) || (word !== shown_word[shown_word.size() - 1])) begin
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

  // held word crossing
  // Every change of u_ring.status_q is logged at the clk edge that made it.
  // A ring_clk edge that takes the word is checked half a cycle later, when
  // every change up to that edge has been logged.
  longint      change_times[$];
  logic [16:0] status_previous;
  longint      pending_take = -1;
  longint      closest_take = -1;
  int          takes = 0;
  event        word_taken;

  // sweep context for the reports
  int          sweep_pulses = 0;
  int          pulse_length = 0;
  longint      pulse_offset = 0;
  longint      pulse_first_edge = -1;

  always @(negedge clk) begin
    if (u_ring.status_q !== status_previous) begin
      change_times.push_back($time - CLK_HALF);
    end
    status_previous = u_ring.status_q;
    while ((change_times.size() > 1) && (change_times[0] < $time - 6 * RING_PERIOD)) begin
      void'(change_times.pop_front());
    end
  end

  always @(posedge ring_clk) begin
    if (u_ring.status_take === 1'b1) begin
      pending_take = $time;
      -> word_taken;
    end
  end

  always @(negedge ring_clk) begin
    longint change;
    longint gap;
    string  detail;

    if (pending_take >= 0) begin
      change = -1;
      foreach (change_times[i]) begin
        if (change_times[i] <= pending_take) begin
          change = change_times[i];
        end
      end
      takes++;
      if (change >= 0) begin
        gap = pending_take - change;
        if ((closest_take < 0) || (gap < closest_take)) begin
          closest_take = gap;
        end
        if (gap < CROSSING_DELAY) begin
          detail = $sformatf("take at %0d ps, %0d ps after the change at %0d ps", pending_take, gap, change);
          if (sweep_phases > 0) begin
            detail = $sformatf("%s (rst_n pulse %0d of %0d clk edges from %0d ps, offset %0d ps)", detail,
                               sweep_pulses, pulse_length, pulse_first_edge, pulse_offset);
          end
          report(-1, "ring_clk edge took u_ring.status_q within 1176 ps of a change", detail);
        end
      end
      pending_take = -1;
    end
  end

  // known values
  // From the first edge at which the ring node accepts an access after
  // power-up, the held word and the ring side's copy must never be unknown.
  // Only a four-state simulator can see this.
  longint      known_from = NEVER;
  bit          status_unknown = 1'b0;
  bit          word_unknown = 1'b0;
  int          known_checks = 0;

  always @(negedge clk) begin
    if (($time >= known_from - CLK_HALF) && !status_unknown) begin
      known_checks++;
      if ($isunknown(u_ring.status_q)) begin
        status_unknown = 1'b1;
        report(-1, "u_ring.status_q unknown after the first accepted access",
               $sformatf("status_q %b", u_ring.status_q));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (($time > known_from) && !word_unknown) begin
      known_checks++;
      if ($isunknown(u_ring.status_word_q)) begin
        word_unknown = 1'b1;
        report(-1, "u_ring.status_word_q unknown after the first accepted access",
               $sformatf("status_word_q %b", u_ring.status_word_q));
      end
    end
  end

  // run bookkeeping, from the ring side
  int          run_number = 0;
  logic [1:0]  started = 2'b01;
  string       run_faults[2];
  logic [4:0]  expected_map[2];
  string       next_faults[2];
  logic [4:0]  next_map[2];
  bit [1:0]    start_bit = 2'b00;
  bit [1:0]    shown_busy = 2'b00;
  bit [1:0]    seen_done = 2'b00;
  bit [1:0]    done_missed = 2'b00;
  logic [14:0] final_word[2];
  int          reads = 0;
  int          done_reads = 0;
  int          run_ends = 0;
  int          reset_cuts = 0;
  int          clear_runs = 0;
  int          done_latency = 0;
  bit [1:0]    after_reset = 2'b00;
  int          errors = 0;
  string       problem_names[$];
  int          problem_counts[$];

  // ring resets
  // ring_reset_from is when ring_rst_n falls, ring_release when it rises and
  // ring_accept_from the third ring_clk edge after that, the first at which
  // the node takes an access. They are set when the reset is scheduled, so an
  // access knows at its drive time whether the reset will swallow it.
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
  function automatic bit after_start_window(int e, longint sample_edge);
    return (start_write_edge[e] >= 0) && (sample_edge > start_write_edge[e])
           && ((start_edge[e] <= start_write_edge[e]) || (edges_since(start_edge[e], sample_edge) <= OLD_WORD_EDGES));
  endfunction

  function automatic bit after_ring_window(longint sample_edge);
    return (ring_reset_from >= 0) && (ring_release > ring_reset_from) && (sample_edge > ring_release)
           && (edges_since(ring_release, sample_edge) <= OLD_WORD_EDGES);
  endfunction

  // The run that the last start write began has ended. From the ninth
  // ring_clk edge after that, every read must show its done.
  function automatic bit run_finished(int e);
    return (start_write_edge[e] >= 0) && (start_edge[e] > start_write_edge[e]) && (done_edge[e] > start_edge[e]);
  endfunction

  function automatic bit done_due(int e, longint sample_edge);
    return run_finished(e) && !after_reset[e] && (done_edge[e] < sample_edge)
           && (word_age(done_edge[e], sample_edge) > OLD_WORD_EDGES) && !after_ring_window(sample_edge);
  endfunction

  string read_detail = "";

  function automatic string match_shown(logic [14:0] word, longint sample_edge);
    bit [1:0]    masked_allowed;
    bit          masked_match;
    bit          hidden_match;
    logic [14:0] shown_part;
    logic [14:0] read_part;
    int          age;
    int          plain;
    int          masked;
    int          hidden;
    int          youngest;

    for (int e = 0; e < 2; e++) begin
      masked_allowed[e] = after_start_window(e, sample_edge) || after_ring_window(sample_edge);
    end
    plain = -1;
    masked = -1;
    hidden = -1;
    for (int i = 0; i < shown_word.size(); i++) begin
      if (shown_from[i] >= sample_edge) begin
        continue;
      end
      age = word_age(shown_until[i], sample_edge);
      if (shown_word[i] === word) begin
        if ((plain < 0) || (age < plain)) begin
          plain = age;
        end
        continue;
      end
      masked_match = 1'b1;
      hidden_match = 1'b1;
      for (int e = 0; e < 2; e++) begin
        shown_part = shown_word[i] & own_mask[e];
        read_part = word & own_mask[e];
        if (!enabled[e] || (shown_part === read_part)) begin
          continue;
        end
        if ((shown_part & ~result_mask[e]) !== read_part) begin
          masked_match = 1'b0;
          hidden_match = 1'b0;
        end else if (!masked_allowed[e]) begin
          masked_match = 1'b0;
        end
      end
      if (masked_match) begin
        if ((masked < 0) || (age < masked)) begin
          masked = age;
        end
      end else if (hidden_match) begin
        if ((hidden < 0) || (age < hidden)) begin
          hidden = age;
        end
      end
    end
    if ((plain < 0) && (masked < 0)) begin
      if (hidden >= 0) begin
        return "result bits still hidden after a word of the started run must have crossed";
      end
      return "word that the engine never showed at one clk edge";
    end
    youngest = ((plain < 0) || ((masked >= 0) && (masked < plain))) ? masked : plain;
    if (youngest > OLD_WORD_EDGES) begin
      read_detail = $sformatf("%0d edges", youngest);
      return "stale word, replaced more than 8 ring_clk edges before the read";
    end
    if (youngest > oldest_read_edges) begin
      oldest_read_edges = youngest;
    end
    if (((plain < 0) || (plain > OLD_WORD_EDGES)) && after_ring_window(sample_edge)
        && !(enabled[0] && after_start_window(0, sample_edge)) && !(enabled[1] && after_start_window(1, sample_edge))) begin
      if (edges_since(ring_release, sample_edge) > ring_hidden_edges) begin
        ring_hidden_edges = edges_since(ring_release, sample_edge);
      end
    end
    return "";
  endfunction

  function automatic string faults_of(int e);
    if (run_faults[e] == "") begin
      return "no run yet";
    end
    return run_faults[e];
  endfunction

  function automatic string engine_fields(logic [14:0] word, int e);
    return $sformatf("%s busy %b done %b fail %b map %b, expected map %b (%s)", engine_of(e), word[busy_bit[e]],
                     word[done_bit[e]], word[fail_bit[e]], map_of(word, e), expected_map[e], faults_of(e));
  endfunction

  function automatic void check_status(logic [31:0] value, longint sample_edge);
    logic [14:0] word;
    logic        busy;
    logic        done;
    logic        fail;
    logic [4:0]  map;
    bit          stale;
    string       problem;
    string       fields;

    word = value[14:0];
    reads++;

    problem = "";
    read_detail = "";
    fields = "";
    for (int e = 0; e < 2; e++) begin
      if (enabled[e]) begin
        fields = with_detail(fields, engine_fields(word, e));
      end
    end
    if ($isunknown(value)) begin
      problem = "BIST_STATUS read with unknown bits";
    end else if ((value[31:15] != '0) || ((word & ~enabled_mask) != '0)) begin
      problem = "bits of the idle engine or unused bits set";
    end
    for (int e = 0; e < 2; e++) begin
      if (!enabled[e] || (problem != "")) begin
        continue;
      end
      busy = word[busy_bit[e]];
      done = word[done_bit[e]];
      fail = word[fail_bit[e]];
      map = map_of(word, e);
      stale = (start_write_edge[e] >= 0) && (sample_edge > start_write_edge[e])
              && !(run_finished(e) && (done_edge[e] < sample_edge));
      if (busy && done) begin
        problem = "busy and done together";
      end else if (fail != (map != '0)) begin
        problem = "fail bit disagrees with the failing-macro bits";
      end else if (done && stale) begin
        problem = "done from the previous run after the start write";
      end else if (done && (map != expected_map[e])) begin
        problem = "done without the run's final fail bits";
      end else if (!done && done_due(e, sample_edge)) begin
        // Reported once a run, and later reads of that run get the
        // whole-word match only.
        if (!done_missed[e]) begin
          done_missed[e] = 1'b1;
          problem = $sformatf("%s of the finished run not read by the ninth ring_clk edge after it rose",
                              done_field(e));
          read_detail = $sformatf("engine done at %0d ps", done_edge[e]);
        end
      end else if (!busy && !done && shown_busy[e] && !after_reset[e] && !after_ring_window(sample_edge)) begin
        problem = "idle without done after the run showed busy";
      end else if (seen_done[e] && !after_reset[e] && ((word & own_mask[e]) != final_word[e])
                   && !(after_ring_window(sample_edge) && ((word & own_mask[e]) == (final_word[e] & ~result_mask[e])))) begin
        problem = "result changed after done was read";
      end
    end
    if (problem == "") begin
      problem = match_shown(word, sample_edge);
    end

    // Busy counts as this run's only once a word shown after its start must
    // have crossed.
    for (int e = 0; e < 2; e++) begin
      if (!enabled[e] || $isunknown(value)) begin
        continue;
      end
      busy = word[busy_bit[e]];
      done = word[done_bit[e]];
      if (busy && (start_edge[e] > start_write_edge[e]) && (edges_since(start_edge[e], sample_edge) > OLD_WORD_EDGES)) begin
        shown_busy[e] = 1'b1;
      end
      if (done) begin
        done_reads++;
      end
      if (done && (problem == "")) begin
        if (!seen_done[e] && !after_reset[e] && run_finished(e) && (done_edge[e] < sample_edge)
            && (word_age(done_edge[e], sample_edge) > done_latency)) begin
          done_latency = word_age(done_edge[e], sample_edge);
        end
        seen_done[e] = 1'b1;
        final_word[e] = word & own_mask[e];
      end
    end

    if (problem != "") begin
      count_problem(problem);
      if (errors <= REPORT_LIMIT) begin
        $display("ERROR %s run %0d read at %0d ps: BIST_STATUS 0x%04h, %s: %s", engine_name, run_number,
                 sample_edge, word, fields, with_detail(problem, read_detail));
      end
    end
  endfunction

  function automatic void count_problem(string message);
    errors++;
    for (int i = 0; i < problem_names.size(); i++) begin
      if (problem_names[i] == message) begin
        problem_counts[i]++;
        return;
      end
    end
    problem_names.push_back(message);
    problem_counts.push_back(1);
  endfunction

  function automatic string with_detail(string message, string detail);
    if (detail == "") begin
      return message;
    end
    if (message == "") begin
      return detail;
    end
    return {message, ", ", detail};
  endfunction

  function automatic void report(int e, string message, string detail);
    count_problem(message);
    if (errors > REPORT_LIMIT) begin
      return;
    end
    if (e < 0) begin
      $display("ERROR %s run %0d at %0d ps: %s", engine_name, run_number, $time, with_detail(message, detail));
    end else begin
      $display("ERROR %s run %0d (%s) at %0d ps: %s", engine_of(e), run_number, faults_of(e), $time,
               with_detail(message, detail));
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
        report(-1, "no answer to a ring access", "");
      end else if (answer_status) begin
        check_status(ring_out_data, answer_edge);
      end else if (ring_out_data !== answer_value) begin
        report(-1, "BIST_CTRL write answered with another value",
               $sformatf("0x%08h, expected 0x%08h", ring_out_data, answer_value));
      end
    end else if (ring_out_valid !== 1'b0) begin
      report(-1, "ring answer without an access", "");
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
      start_bit = 2'b00;
    end
    if (access_taken && write && (address == ADDRESS_BIST_CTRL)) begin
      if ((data[1:0] & enabled & ~start_bit) != 2'b00) begin
        run_number++;
      end
      for (int e = 0; e < 2; e++) begin
        if (enabled[e] && data[e] && !start_bit[e]) begin
          start_write_edge[e] = sample_edge;
          start_write_used[e] = 1'b0;
          run_faults[e] = next_faults[e];
          expected_map[e] = next_map[e];
          shown_busy[e] = 1'b0;
          seen_done[e] = 1'b0;
          done_missed[e] = 1'b0;
          after_reset[e] = 1'b0;
        end
      end
      start_bit = data[1:0] & enabled;
    end

    for (int e = 0; e < 2; e++) begin
      if (enabled[e] && !start_write_used[e] && !after_reset[e] && (sample_edge > start_write_edge[e] + 2 * RING_PERIOD)) begin
        report(e, "accepted start write never started the engine", "");
        start_write_used[e] = 1'b1;
      end
    end
  endtask

  task automatic read_status();
    ring_access(1'b1, 1'b0, ADDRESS_BIST_STATUS, '0);
  endtask

  // A write of 1 sets the start bits of the engines that the run starts.
  task automatic write_start(bit value);
    ring_access(1'b1, 1'b1, ADDRESS_BIST_CTRL, value ? 32'(started) : 32'd0);
  endtask

  // faults of one engine's run
  function automatic void choose_faults(int e, bit single);
    logic [4:0] stuck;
    logic [4:0] coupled;
    logic [4:0] all;
    int         kind;

    all = 5'((1 << macros[e]) - 1);
    stuck = '0;
    coupled = '0;
    kind = single ? 2 : int'(random_below(4));
    case (kind)
      0: next_faults[e] = "no fault";
      1: begin
        coupled = 5'(random_below(all) + 1);
        next_faults[e] = "late fault";
      end
      2: begin
        stuck = single ? (5'd1 << random_below(macros[e])) : 5'(random_below(all) + 1);
        next_faults[e] = "early fault";
      end
      default: begin
        stuck = 5'(random_below(all) + 1);
        coupled = 5'(random_below(all) + 1) & ~stuck;
        if (coupled == '0) begin
          coupled = all & ~stuck;
        end
        next_faults[e] = (coupled == '0) ? "early fault" : "early and late faults";
      end
    endcase
    if (e == 0) begin
      top_fault_bit = 6'(random_below(64));
      top_stuck = stuck;
      top_coupled = coupled;
      top_fault_row = 6'(random_below(64));
    end else begin
      pred_fault_bit = 6'(random_below(64));
      pred_stuck = stuck[3:0];
      pred_coupled = coupled[3:0];
      pred_fault_row = 7'(random_below(128));
    end
    next_map[e] = stuck | coupled;
  endfunction

  function automatic bit all_finished();
    for (int e = 0; e < 2; e++) begin
      if (started[e] && !run_finished(e)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int longest_run();
    return started[1] ? run_edges[1] : run_edges[0];
  endfunction

  // Polls back to back until a few reads after the engines finished.
  task automatic poll_to_end();
    int guard;
    int extra;

    guard = 0;
    while (!all_finished()) begin
      read_status();
      guard++;
      if (guard > 3 * (longest_run() / 8 + 20)) begin
        report(-1, "engine never finished", "");
        return;
      end
    end
    run_ends++;
    extra = 10 + int'(random_below(20));
    for (int i = 0; i < extra; i++) begin
      read_status();
    end
    for (int e = 0; e < 2; e++) begin
      if (started[e] && !seen_done[e]) begin
        report(e, "no read showed done with the run's result", "");
      end
    end
  endtask

  // rst_n in mid-run, from the minimum of 8 clk edges up to 27
  int reset_length = 8;

  task automatic pulse_reset();
    reset_length = 8 + int'(random_below(20));
    reset_cuts++;
    after_reset = 2'b11;
    seen_done = 2'b00;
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

  function automatic longint next_sample_edge();
    return $time + RING_PERIOD - (($time - ring_phase) % RING_PERIOD) + RING_HALF;
  endfunction

  // Accesses go on through the reset, a quarter of them start writes that
  // the node must ignore, up to the first edge that takes an access again.
  // A start bit that is already 0 is written only where the reset swallows
  // the write, because a start taken under rst_n is ignored.
  task automatic ride_out_ring_reset();
    while ((ring_release < 0) || ($time + RING_PERIOD + RING_HALF < ring_accept_from)) begin
      if ((random_below(4) == 0) && ((start_bit == started) || !ring_accepts(next_sample_edge()))) begin
        write_start(1'b1);
      end else begin
        read_status();
      end
    end
  endtask

  // One run: a start of one engine or both, sometimes a restart in mid-run
  // or a start bit written back to 0 at once, then polls across the end of
  // the run or across an rst_n pulse that abandons it. A ring reset can fall
  // right after the start write, in mid-run, near the end of the run, after
  // it or together with rst_n. It leaves the run going, and the next start
  // needs a new 0-to-1 write because BIST_CTRL resets to 0.
  task automatic run_once();
    int placement;
    int run_cycles;
    int clear_gap;

    started = enabled;
    if (enabled == 2'b11) begin
      case (random_below(3))
        0: started = 2'b01;
        1: started = 2'b10;
        default: started = 2'b11;
      endcase
    end
    for (int e = 0; e < 2; e++) begin
      if (started[e]) begin
        choose_faults(e, 1'b0);
      end
    end
    placement = int'(random_below(10));
    run_cycles = int'(longint'(longest_run()) * 2 * CLK_HALF / RING_PERIOD);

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

    // The start bit goes back to 0 in the next ring_clk cycle, or a few
    // cycles later, in a third of the runs.
    clear_gap = -1;
    if (random_below(3) == 0) begin
      case (random_below(6))
        0, 1, 2: clear_gap = 0;
        3: clear_gap = 1;
        4: clear_gap = 2;
        default: clear_gap = 3 + int'(random_below(6));
      endcase
    end

    write_start(1'b1);
    if (clear_gap >= 0) begin
      clear_runs++;
      for (int i = 0; i < clear_gap; i++) begin
        read_status();
      end
      write_start(1'b0);
    end else if (random_below(5) == 0) begin
      int reads_before;
      reads_before = 1 + int'(random_below(longest_run() / 12));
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
      for (int i = random_below(longest_run() / 10); i > 0; i--) begin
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

  // rst_n sweep
  // Each pulse waits for an edge that takes the word and then puts its first
  // reset edge at the given offset after it, so the offsets of one run cover
  // a whole status round trip. The engines hold a finished run with one
  // failing macro (pulses of 12 and of 8 clk edges) or are in mid-run. The
  // handshake keeps running on its own and the reads go on back to back.
  bit pulse_over = 1'b0;

  task automatic sweep_pulse(longint offset, int length);
    pulse_over = 1'b0;
    pulse_offset = offset;
    pulse_length = length;
    after_reset = 2'b11;
    seen_done = 2'b00;
    sweep_pulses++;
    fork
      begin
        longint target;
        @(word_taken);
        target = $time + offset;
        if (target - CLK_HALF > $time) begin
          #(target - CLK_HALF - $time);
        end
        @(negedge clk);
        reset = 1'b1;
        pulse_first_edge = $time + CLK_HALF;
        repeat (length) @(negedge clk);
        reset = 1'b0;
        pulse_over = 1'b1;
      end
    join_none
    while (!pulse_over) begin
      read_status();
    end
    for (int i = 0; i < 30; i++) begin
      read_status();
    end
  endtask

  task automatic sweep_resets();
    longint offset;
    int     run_cycles;

    started = enabled;
    run_cycles = int'(longint'(longest_run()) * 2 * CLK_HALF / RING_PERIOD);
    for (int phase = 0; phase < sweep_phases; phase++) begin
      offset = longint'(phase) * SWEEP_SPAN / sweep_phases;
      for (int variant = 0; variant < 3; variant++) begin
        for (int e = 0; e < 2; e++) begin
          if (started[e]) begin
            choose_faults(e, 1'b1);
          end
        end
        write_start(1'b1);
        if (variant < 2) begin
          poll_to_end();
          write_start(1'b0);
          for (int i = random_below(5); i > 0; i--) begin
            read_status();
          end
          sweep_pulse(offset, (variant == 0) ? 12 : 8);
        end else begin
          for (int i = 1 + int'(random_below(run_cycles * 2 / 3)); i > 0; i--) begin
            read_status();
          end
          sweep_pulse(offset, phase[0] ? 8 : 12);
          write_start(1'b0);
        end
      end
    end
  endtask

  // Releases ring_rst_n between two edges and notes the first edge that
  // takes an access.
  task automatic release_ring_reset();
    longint rise_delay;

    do begin
      rise_delay = 1 + longint'(random_below(RING_PERIOD - 1));
    end while (rise_delay == RING_HALF);
    #(rise_delay);
    ring_rst_n = 1'b1;
    ring_release = $time;
    ring_accept_from = $time - rise_delay + 3 * RING_PERIOD;
  endtask

  initial begin
    for (int e = 0; e < 2; e++) begin
      start_write_edge[e] = -1;
      start_edge[e] = -1;
      done_edge[e] = -1;
      run_faults[e] = "";
      next_faults[e] = "";
      expected_map[e] = '0;
      next_map[e] = '0;
      final_word[e] = '0;
    end
    void'($value$plusargs("engine=%s", engine_name));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("sweep=%d", sweep_phases));
    void'($value$plusargs("power_up=%d", power_up));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ring_phase_ps=%d", ring_phase));
    if (engine_name == "top") begin
      enabled = 2'b01;
    end else if (engine_name == "pred") begin
      enabled = 2'b10;
    end else if (engine_name == "both") begin
      enabled = 2'b11;
    end else begin
      $display("ERROR unknown engine %s", engine_name);
      $display("FAIL");
      leave(1'b0);
    end
    random_state = (seed * 32'h2545f491) ^ 32'h5bd1e995;
    if (random_state == 0) begin
      random_state = 1;
    end
    busy_bit[0] = 0;
    done_bit[0] = 1;
    fail_bit[0] = 2;
    map_shift[0] = 6;
    macros[0] = 5;
    run_edges[0] = 10 * 64 + 1;
    busy_bit[1] = 3;
    done_bit[1] = 4;
    fail_bit[1] = 5;
    map_shift[1] = 11;
    macros[1] = 4;
    run_edges[1] = 10 * 128 + 1;
    enabled_mask = '0;
    for (int e = 0; e < 2; e++) begin
      own_mask[e] = (15'd1 << busy_bit[e]) | (15'd1 << done_bit[e]) | (15'd1 << fail_bit[e])
                    | 15'(((1 << macros[e]) - 1) << map_shift[e]);
      result_mask[e] = own_mask[e] & ~(15'd1 << busy_bit[e]);
      if (enabled[e]) begin
        enabled_mask = enabled_mask | own_mask[e];
      end
    end
    if (sweep_phases > 0) begin
      $display("status crossing: %s engine, seed %0d, ring_clk phase %0d ps, rst_n sweep of %0d offsets",
               engine_name, seed, ring_phase, sweep_phases);
    end else begin
      $display("status crossing: %s engine, seed %0d, ring_clk phase %0d ps, %0d runs, power-up %0d", engine_name,
               seed, ring_phase, trials, power_up);
    end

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

    // power-up, both resets asserted from an unknown state
    // ring_rst_n falls at 1 ps, ahead of every clock edge, so that its
    // asynchronous assertion reaches the reset synchronizer as on silicon.
    ring_reset_from = 0;
    ring_accept_from = NEVER;
    #1;
    ring_rst_n = 1'b0;
    case (power_up)
      // ring_rst_n released first, rst_n some cycles later
      1: begin
        fork
          begin
            repeat (70 + int'(random_below(40))) @(negedge clk);
            reset = 1'b0;
          end
        join_none
        repeat (4 + int'(random_below(3))) @(posedge ring_clk);
        release_ring_reset();
      end
      // both released within one clk cycle
      2: begin
        repeat (4 + int'(random_below(4))) @(posedge ring_clk);
        release_ring_reset();
        @(negedge clk);
        reset = 1'b0;
      end
      // rst_n released first, then ring_rst_n, the first access at the
      // third ring_clk edge after that
      default: begin
        repeat (20) @(negedge clk);
        reset = 1'b0;
        repeat (6) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_release = $time;
        ring_accept_from = $time + RING_HALF + 2 * RING_PERIOD;
      end
    endcase
    known_from = ring_accept_from;
    if (power_up == 0) begin
      repeat (2) @(posedge ring_clk);
    end else begin
      while (reset || ($time + RING_HALF < ring_accept_from)) begin
        read_status();
      end
    end
    for (int i = 0; i < 10; i++) begin
      read_status();
    end

    if (sweep_phases > 0) begin
      sweep_resets();
    end else begin
      for (int trial = 0; trial < trials; trial++) begin
        run_once();
      end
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
    $display("FIGURE status_clear_runs %0d", clear_runs);
    $display("FIGURE status_done_latency_edges %0d", done_latency);
    $display("FIGURE status_sweep_pulses %0d", sweep_pulses);
    $display("FIGURE status_takes %0d", takes);
    $display("FIGURE status_take_gap_ps %0d", closest_take);
    $display("FIGURE status_known_checks %0d", known_checks);
    foreach (problem_names[i]) begin
      $display("ERRORS %0d: %s", problem_counts[i], problem_names[i]);
    end
    if ((errors == 0) && ((sweep_phases > 0) ? (sweep_pulses == 3 * sweep_phases) : (run_ends + reset_cuts == trials))) begin
      $display("PASS");
      leave(1'b1);
    end
    $display("FAIL");
    leave(1'b0);
  end

  // Under Verilator the run leaves through exit(), because $finish and
  // $fatal print their own lines after the result and $finish gives no exit
  // code. Icarus gives exit code 1 after $fatal.
  task automatic leave(bit passed);
`ifdef VERILATOR
    if (passed) begin
      $c("std::exit(0);");
    end
    $c("std::exit(1);");
`else
    if (passed) begin
      $finish(0);
    end
    $fatal(0);
`endif
  endtask

endmodule
