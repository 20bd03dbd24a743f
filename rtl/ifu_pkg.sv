// Shared types of the IFU
package ifu_pkg;

  localparam int PARCELS = 16;
  localparam int SLOTS = 8;
  localparam int INFLIGHT_MAX = 6;

  // predecode tag of one parcel, read as if an op started there
  typedef struct packed {
    logic [1:0] length;
    logic       eob;
    logic [2:0] slot;
  } parcel_tag_t;

  // iss_pred layout, bit 0 is taken
  typedef struct packed {
    logic [26:0] cut_block;
    logic [3:0]  ras_ptr;
    logic [12:0] history;
    logic [1:0]  counter;
    logic [12:0] index;
    logic [1:0]  kind;
    logic        btb_way;
    logic        btb_hit;
    logic        loop_back;
    logic        taken;
  } pred_info_t;

  // one fetched block, as written into the prefetch queue
  typedef struct packed {
    logic [26:0] block;
    logic [3:0]  start;
    logic        cut;
    logic [3:0]  cut_end;
    logic [30:0] cut_target;
    logic        error;
    pred_info_t  pred;
    logic [15:0] loop_count;
  } entry_meta_t;

  // boundary tree result, registered at the B edge
  typedef struct packed {
    logic            valid;
    logic [3:0]      head;
    logic [3:0]      op_count;
    logic [7:0][4:0] op_start;
    logic [7:0][1:0] op_length;
    logic [4:0]      last;
    logic [4:0]      fault;
    logic [30:0]     pc;
    logic [30:0]     next_pc;
    pred_info_t      pred;
    logic [15:0]     loop_count;
  } bundle_t;

  // aligner result, registered at the A edge
  typedef struct packed {
    logic             valid;
    logic [7:0]       op_valid;
    logic [7:0][47:0] op;
    logic [4:0]       fault;
    logic [30:0]      pc;
    logic [30:0]      next_pc;
    pred_info_t       pred;
    logic [15:0]      loop_count;
  } aligned_t;

  localparam int FAULT_FETCH_ERROR = 0;
  localparam int FAULT_ILLEGAL_LENGTH = 1;
  localparam int FAULT_OVERSIZE = 2;
  localparam int FAULT_SLOT_CONFLICT = 3;
  localparam int FAULT_BAD_CUT = 4;

endpackage
