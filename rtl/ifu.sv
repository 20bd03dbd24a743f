// Violetear IFU top level
module ifu
  import ifu_pkg::*;
#(
  parameter int QUEUE_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // instruction cache
  output logic         ic_req_valid,
  input  logic         ic_req_ready,
  output logic [31:5]  ic_req_addr,
  input  logic         ic_rsp_valid,
  output logic         ic_rsp_ready,
  input  logic [255:0] ic_rsp_data,
  input  logic         ic_rsp_error,

  // issue slots
  output logic [7:0]   iss_valid,
  output logic [383:0] iss_op,
  output logic [31:1]  iss_pc,
  output logic [31:1]  iss_next_pc,
  output logic [64:0]  iss_pred,
  output logic [15:0]  iss_loop_count,
  output logic [4:0]   iss_fault,
  input  logic         iss_stall,

  // redirect from execute
  input  logic         ex_redirect_valid,
  input  logic [31:1]  ex_redirect_pc,
  input  logic [12:0]  ex_redirect_history,
  input  logic [3:0]   ex_redirect_ras_ptr,
  input  logic [15:0]  ex_redirect_loop_count,

  // predictor update from execute
  input  logic         ex_update_valid,
  input  logic [31:5]  ex_update_block,
  input  logic         ex_update_counter_en,
  input  logic [12:0]  ex_update_index,
  input  logic [1:0]   ex_update_counter,
  input  logic         ex_update_taken,
  input  logic         ex_update_btb_en,
  input  logic         ex_update_btb_way,
  input  logic         ex_update_btb_valid,
  input  logic [31:1]  ex_update_target,
  input  logic [3:0]   ex_update_end,
  input  logic [1:0]   ex_update_kind,

  // loop setup from execute
  input  logic         ex_loop_valid,
  input  logic [31:1]  ex_loop_start,
  input  logic [31:1]  ex_loop_end,
  input  logic [15:0]  ex_loop_count,

  // ring
  input  logic         ring_in_valid,
  input  logic [40:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic reset;
  logic ring_reset;

  ifu_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (reset)
  );

  ifu_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .reset_out  (ring_reset)
  );

  // ring node and control bits
  logic       pred_iso;
  logic       pred_status_iso;
  logic       pred_reset_request;
  logic       lb_enable;
  logic       top_bist_start;
  logic       pred_bist_start;
  logic       top_bist_busy;
  logic       top_bist_done;
  logic       top_bist_fail;
  logic [4:0] top_bist_fail_map;
  logic       pred_bist_busy;
  logic       pred_bist_done;
  logic       pred_bist_fail;
  logic [3:0] pred_bist_fail_map;

  ifu_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .clk                (clk),
    .reset              (reset),
    .pred_iso           (pred_iso),
    .pred_status_iso    (pred_status_iso),
    .pred_reset         (pred_reset_request),
    .lb_enable          (lb_enable),
    .top_bist_start     (top_bist_start),
    .pred_bist_start    (pred_bist_start),
    .top_bist_busy      (top_bist_busy),
    .top_bist_done      (top_bist_done),
    .top_bist_fail      (top_bist_fail),
    .top_bist_fail_map  (top_bist_fail_map),
    .pred_bist_busy     (pred_bist_busy),
    .pred_bist_done     (pred_bist_done),
    .pred_bist_fail     (pred_bist_fail),
    .pred_bist_fail_map (pred_bist_fail_map)
  );

  // stage clock gates
  // iss_stall passes one gate on its way to the enables, and the other terms
  // come straight from registers, because the gates sit a whole tree ahead of
  // the stage registers.
  logic flush;
  logic stage_forced;
  logic stage_enable;
  logic clk_boundary;
  logic clk_aligner;
  logic clk_router;

  assign stage_forced = flush | reset;
  assign stage_enable = ~iss_stall | stage_forced;

  ifu_clock_gate u_gate_boundary (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_boundary)
  );

  ifu_clock_gate u_gate_aligner (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_aligner)
  );

  ifu_clock_gate u_gate_router (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_router)
  );

  // predictor reset
  logic pred_reset_q;

  always_ff @(posedge clk) begin
    pred_reset_q <= reset | pred_reset_request;
  end

  // predictor and clamps
  logic        lookup_en;
  logic [26:0] lookup_block;
  logic [3:0]  lookup_start;
  logic        fetch_accept;
  logic        fetch_used;
  logic        restore_valid;
  logic [12:0] restore_history;
  logic [3:0]  restore_ras_ptr;
  logic        update_valid;
  logic        update_counter_en;
  logic [12:0] update_index;
  logic [1:0]  update_counter;
  logic        update_taken;
  logic        update_btb_en;
  logic        update_btb_way;
  logic        update_btb_valid;
  logic [26:0] update_block;
  logic [30:0] update_target;
  logic [3:0]  update_end;
  logic [1:0]  update_kind;

  logic        raw_pred_hit;
  logic        raw_pred_taken;
  logic        raw_pred_way;
  logic [1:0]  raw_pred_kind;
  logic [3:0]  raw_pred_end;
  logic [30:0] raw_pred_target;
  logic [12:0] raw_pred_index;
  logic [1:0]  raw_pred_counter;
  logic [12:0] raw_pred_history;
  logic [3:0]  raw_pred_ras_ptr;
  logic [1:0]  raw_scan_out;
  logic        raw_bist_busy;
  logic        raw_bist_done;
  logic        raw_bist_fail;
  logic [3:0]  raw_bist_fail_map;

  logic        pred_hit;
  logic        pred_taken;
  logic        pred_way;
  logic [1:0]  pred_kind;
  logic [3:0]  pred_end;
  logic [30:0] pred_target;
  logic [12:0] pred_index;
  logic [1:0]  pred_counter;
  logic [12:0] pred_history;
  logic [3:0]  pred_ras_ptr;
  logic [1:0]  pred_scan_out;

  ifu_predictor u_predictor (
    .clk               (clk),
    .reset             (pred_reset_q),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:6]),
    .scan_out          (raw_scan_out),
    .lookup_en         (lookup_en),
    .lookup_block      (lookup_block),
    .lookup_start      (lookup_start),
    .fetch_accept      (fetch_accept),
    .fetch_used        (fetch_used),
    .pred_hit          (raw_pred_hit),
    .pred_taken        (raw_pred_taken),
    .pred_way          (raw_pred_way),
    .pred_kind         (raw_pred_kind),
    .pred_end          (raw_pred_end),
    .pred_target       (raw_pred_target),
    .pred_index        (raw_pred_index),
    .pred_counter      (raw_pred_counter),
    .pred_history      (raw_pred_history),
    .pred_ras_ptr      (raw_pred_ras_ptr),
    .restore_valid     (restore_valid),
    .restore_history   (restore_history),
    .restore_ras_ptr   (restore_ras_ptr),
    .update_valid      (update_valid),
    .update_counter_en (update_counter_en),
    .update_index      (update_index),
    .update_counter    (update_counter),
    .update_taken      (update_taken),
    .update_btb_en     (update_btb_en),
    .update_btb_way    (update_btb_way),
    .update_btb_valid  (update_btb_valid),
    .update_block      (update_block),
    .update_target     (update_target),
    .update_end        (update_end),
    .update_kind       (update_kind),
    .bist_start        (pred_bist_start),
    .bist_busy         (raw_bist_busy),
    .bist_done         (raw_bist_done),
    .bist_fail         (raw_bist_fail),
    .bist_fail_map     (raw_bist_fail_map)
  );

  ifu_pred_clamp u_pred_clamp (
    .pred_iso          (pred_iso),
    .status_iso        (pred_status_iso),
    .raw_pred_hit      (raw_pred_hit),
    .raw_pred_taken    (raw_pred_taken),
    .raw_pred_way      (raw_pred_way),
    .raw_pred_kind     (raw_pred_kind),
    .raw_pred_end      (raw_pred_end),
    .raw_pred_target   (raw_pred_target),
    .raw_pred_index    (raw_pred_index),
    .raw_pred_counter  (raw_pred_counter),
    .raw_pred_history  (raw_pred_history),
    .raw_pred_ras_ptr  (raw_pred_ras_ptr),
    .raw_scan_out      (raw_scan_out),
    .raw_bist_busy     (raw_bist_busy),
    .raw_bist_done     (raw_bist_done),
    .raw_bist_fail     (raw_bist_fail),
    .raw_bist_fail_map (raw_bist_fail_map),
    .pred_hit          (pred_hit),
    .pred_taken        (pred_taken),
    .pred_way          (pred_way),
    .pred_kind         (pred_kind),
    .pred_end          (pred_end),
    .pred_target       (pred_target),
    .pred_index        (pred_index),
    .pred_counter      (pred_counter),
    .pred_history      (pred_history),
    .pred_ras_ptr      (pred_ras_ptr),
    .scan_out          (pred_scan_out),
    .bist_busy         (pred_bist_busy),
    .bist_done         (pred_bist_done),
    .bist_fail         (pred_bist_fail),
    .bist_fail_map     (pred_bist_fail_map)
  );

  // fetch
  // A predictor start that the status clamp hides does not stop fetch, since
  // its end could never be seen.
  logic         fetch_bist_start;
  logic         fetch_bist_busy;
  logic         req_valid;
  logic         rsp_ready;
  logic         queue_write_valid;
  logic [255:0] queue_write_data;
  entry_meta_t  queue_write_meta;
  logic         queue_will_have_space;
  logic         lb_clear;
  logic         lb_request_valid;
  logic [5:0]   lb_request_line;
  logic         lb_fill_valid;
  logic         lb_fill_error;
  logic [26:0]  lb_fill_block;
  logic         lb_read_valid;
  logic [5:0]   lb_read_line;
  logic [26:0]  lb_check_block;
  logic [63:0]  lb_requested;
  logic [255:0] lb_read_data;
  logic         lb_read_error;

  assign fetch_bist_start = top_bist_start | (pred_bist_start & ~pred_status_iso);
  assign fetch_bist_busy = top_bist_busy | pred_bist_busy;

  ifu_fetch u_fetch (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .ex_redirect_valid      (ex_redirect_valid),
    .ex_redirect_pc         (ex_redirect_pc),
    .ex_redirect_history    (ex_redirect_history),
    .ex_redirect_ras_ptr    (ex_redirect_ras_ptr),
    .ex_redirect_loop_count (ex_redirect_loop_count),
    .ex_update_valid        (ex_update_valid),
    .ex_update_block        (ex_update_block),
    .ex_update_counter_en   (ex_update_counter_en),
    .ex_update_index        (ex_update_index),
    .ex_update_counter      (ex_update_counter),
    .ex_update_taken        (ex_update_taken),
    .ex_update_btb_en       (ex_update_btb_en),
    .ex_update_btb_way      (ex_update_btb_way),
    .ex_update_btb_valid    (ex_update_btb_valid),
    .ex_update_target       (ex_update_target),
    .ex_update_end          (ex_update_end),
    .ex_update_kind         (ex_update_kind),
    .ex_loop_valid          (ex_loop_valid),
    .ex_loop_start          (ex_loop_start),
    .ex_loop_end            (ex_loop_end),
    .ex_loop_count          (ex_loop_count),
    .ic_req_valid           (req_valid),
    .ic_req_ready           (ic_req_ready),
    .ic_req_addr            (ic_req_addr),
    .ic_rsp_valid           (ic_rsp_valid),
    .ic_rsp_ready           (rsp_ready),
    .ic_rsp_data            (ic_rsp_data),
    .ic_rsp_error           (ic_rsp_error),
    .flush                  (flush),
    .queue_write_valid      (queue_write_valid),
    .queue_write_data       (queue_write_data),
    .queue_write_meta       (queue_write_meta),
    .queue_will_have_space  (queue_will_have_space),
    .lookup_en              (lookup_en),
    .lookup_block           (lookup_block),
    .lookup_start           (lookup_start),
    .fetch_accept           (fetch_accept),
    .fetch_used             (fetch_used),
    .pred_hit               (pred_hit),
    .pred_taken             (pred_taken),
    .pred_way               (pred_way),
    .pred_kind              (pred_kind),
    .pred_end               (pred_end),
    .pred_target            (pred_target),
    .pred_index             (pred_index),
    .pred_counter           (pred_counter),
    .pred_history           (pred_history),
    .pred_ras_ptr           (pred_ras_ptr),
    .restore_valid          (restore_valid),
    .restore_history        (restore_history),
    .restore_ras_ptr        (restore_ras_ptr),
    .update_valid           (update_valid),
    .update_counter_en      (update_counter_en),
    .update_index           (update_index),
    .update_counter         (update_counter),
    .update_taken           (update_taken),
    .update_btb_en          (update_btb_en),
    .update_btb_way         (update_btb_way),
    .update_btb_valid       (update_btb_valid),
    .update_block           (update_block),
    .update_target          (update_target),
    .update_end             (update_end),
    .update_kind            (update_kind),
    .lb_enable              (lb_enable),
    .lb_clear               (lb_clear),
    .lb_request_valid       (lb_request_valid),
    .lb_request_line        (lb_request_line),
    .lb_fill_valid          (lb_fill_valid),
    .lb_fill_error          (lb_fill_error),
    .lb_fill_block          (lb_fill_block),
    .lb_read_valid          (lb_read_valid),
    .lb_read_line           (lb_read_line),
    .lb_check_block         (lb_check_block),
    .lb_requested           (lb_requested),
    .lb_read_data           (lb_read_data),
    .lb_read_error          (lb_read_error),
    .bist_start             (fetch_bist_start),
    .bist_busy              (fetch_bist_busy),
    .pred_reset             (pred_reset_q)
  );

  // These three outputs drop as soon as rst_n falls.
  assign ic_req_valid = req_valid & ~reset;
  assign ic_rsp_ready = rsp_ready & ~reset;

  // loop buffer and top BIST
  ifu_loop_buffer u_loop_buffer (
    .clk           (clk),
    .reset         (reset),
    .clear         (lb_clear),
    .request_valid (lb_request_valid),
    .request_line  (lb_request_line),
    .requested     (lb_requested),
    .fill_valid    (lb_fill_valid),
    .fill_error    (lb_fill_error),
    .fill_block    (lb_fill_block),
    .fill_data     (ic_rsp_data),
    .read_valid    (lb_read_valid),
    .read_line     (lb_read_line),
    .check_block   (lb_check_block),
    .read_data     (lb_read_data),
    .read_error    (lb_read_error),
    .bist_start    (top_bist_start),
    .bist_busy     (top_bist_busy),
    .bist_done     (top_bist_done),
    .bist_fail     (top_bist_fail),
    .bist_fail_map (top_bist_fail_map)
  );

  // prefetch queue
  logic              head_pop;
  logic              next_pop;
  logic              head_valid;
  logic [255:0]      head_data;
  entry_meta_t       head_meta;
  logic [15:0][3:1]  head_go;
  logic [15:0][3:1]  head_done;
  logic [15:0]       head_at_cut;
  logic              next_valid;
  logic [255:0]      next_data;
  entry_meta_t       next_meta;
  logic [15:0][3:1]  next_go;
  logic [15:0][3:1]  next_done;
  logic [15:0]       next_at_cut;

  ifu_prefetch_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk             (clk),
    .reset           (reset),
    .flush           (flush),
    .scan_en         (scan_en),
    .write_valid     (queue_write_valid),
    .write_data      (queue_write_data),
    .write_meta      (queue_write_meta),
    .will_have_space (queue_will_have_space),
    .head_pop        (head_pop),
    .next_pop        (next_pop),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_meta       (head_meta),
    .head_go         (head_go),
    .head_done       (head_done),
    .head_at_cut     (head_at_cut),
    .next_valid      (next_valid),
    .next_data       (next_data),
    .next_meta       (next_meta),
    .next_go         (next_go),
    .next_done       (next_done),
    .next_at_cut     (next_at_cut)
  );

  // B, A and S stages
  bundle_t           bundle_q;
  logic [31:0][15:0] window_q;
  aligned_t          aligned_q;

  ifu_boundary u_boundary (
    .clk         (clk),
    .clk_stage   (clk_boundary),
    .reset       (reset),
    .flush       (flush),
    .stall       (iss_stall),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_meta   (head_meta),
    .head_go     (head_go),
    .head_done   (head_done),
    .head_at_cut (head_at_cut),
    .next_valid  (next_valid),
    .next_data   (next_data),
    .next_meta   (next_meta),
    .next_go     (next_go),
    .next_done   (next_done),
    .next_at_cut (next_at_cut),
    .head_pop    (head_pop),
    .next_pop    (next_pop),
    .bundle_q    (bundle_q),
    .window_q    (window_q)
  );

  ifu_aligner u_aligner (
    .clk_stage (clk_aligner),
    .reset     (reset),
    .flush     (flush),
    .bundle_q  (bundle_q),
    .window_q  (window_q),
    .aligned_q (aligned_q)
  );

  logic [7:0] router_valid;

  ifu_slot_router u_slot_router (
    .clk_stage      (clk_router),
    .reset          (reset),
    .flush          (flush),
    .aligned_q      (aligned_q),
    .iss_valid      (router_valid),
    .iss_op         (iss_op),
    .iss_pc         (iss_pc),
    .iss_next_pc    (iss_next_pc),
    .iss_pred       (iss_pred),
    .iss_loop_count (iss_loop_count),
    .iss_fault      (iss_fault)
  );

  assign iss_valid = router_valid & ~{8{reset}};

  // Chains 0 to 5 are stitched by the flow, so their outputs are tied low
  // here, and chains 6 and 7 are the predictor's, through the clamps.
  assign scan_out = {pred_scan_out, 6'd0};

endmodule
