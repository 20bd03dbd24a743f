// Workload and stalled windows of the testbench's workload run, for power
module idle_power_tb;

  // Settling time between the two windows, in clk cycles. It covers the
  // queue filling up and the requests in flight reaching their cap.
  localparam int SETTLE_CYCLES = 64;

  ifu_tb bench ();

  string stop;
  string saif;
  realtime workload_start;
  realtime workload_end;

  // The activity file always starts at time zero, and each run stops at one
  // window edge. The script takes a window's activity as the difference of
  // the runs that stop at its two edges, because a trace opened in mid-run
  // counts its time from zero.
  initial begin
    if (!$value$plusargs("stop=%s", stop) ||
        !(stop inside {"workload_start", "workload_end", "idle_start", "idle_end"})) begin
      $display("IDLE_POWER FAIL +stop=workload_start, workload_end, idle_start or idle_end is needed");
      $finish;
    end
    if (!$value$plusargs("saif=%s", saif)) begin
      $display("IDLE_POWER FAIL +saif=FILE is needed");
      $finish;
    end
    $dumpfile(saif);
    $dumpvars(0, bench.dut);
  end

  task automatic stop_here(string name);
    if (bench.errors != 0 || bench.model.errors != 0) begin
      $display("IDLE_POWER FAIL testbench errors %0d, model errors %0d before %s", bench.errors, bench.model.errors,
               name);
      $finish;
    end
    if (stop != name)
      return;
    $dumpflush;
    $display("FIGURE stop_ps %0d", longint'($realtime / 1ps));
    $display("FIGURE stop_cycles %0d", bench.clk_edges);
    $display("FIGURE stop_bundles %0d", bench.exec_bundles);
    $display("IDLE_POWER DONE %s", name);
    $finish;
  endtask

  initial begin
    // workload window, as the testbench's workload run marks it
    wait (bench.measure_bubbles == 1);
    workload_start = $realtime;
    stop_here("workload_start");
    wait (bench.measure_bubbles == 0);
    workload_end = $realtime;
    stop_here("workload_end");

    // Stall. The workload run goes on to its predictor checks here, which
    // set these fields again, so they are forced. Execute is stopped, and
    // its pending redirect, updates and field junk are dropped to keep every
    // input but the stall quiet. A redirect that the checks then ask for is
    // never sent, so they wait for bundles until the run ends.
    force bench.stall_forced = 1;
    force bench.stall_percent = 0;
    force bench.delay_percent = 0;
    force bench.exec_on = 0;
    force bench.scramble = 0;
    force bench.test_redirect_request = 0;
    force bench.wrong_path = 0;
    bench.update_queue.delete();

    // stalled window, as long as the workload window
    repeat (SETTLE_CYCLES) @(posedge bench.clk);
    stop_here("idle_start");
    #(workload_end - workload_start);
    if (bench.iss_stall !== 1'b1 || bench.ic_rsp_ready !== 1'b0 || bench.ic_req_valid !== 1'b0) begin
      $display("IDLE_POWER FAIL front end not stalled: iss_stall %b ic_req_valid %b ic_rsp_ready %b",
               bench.iss_stall, bench.ic_req_valid, bench.ic_rsp_ready);
      $finish;
    end
    stop_here("idle_end");
  end

endmodule
