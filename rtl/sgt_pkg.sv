// ---------------------------------------------------------------
// sgt_pkg.sv  shared widths and records of the tracker
// ---------------------------------------------------------------

package sgt_pkg;

  // Sizes
  localparam int LANES       = 8;
  localparam int LABEL_BITS  = 8;
  localparam int COORD_BITS  = 11;
  localparam int VEC_BITS    = 12;
  localparam int PARAM_BITS  = 16;
  localparam int TAG_BITS    = 21;
  localparam int MAX_WIDTH   = 1920;
  localparam int MAX_HEIGHT  = 1080;
  localparam int GRID_WORDS  = 30;
  localparam int NEW_ENTRIES = 8;
  localparam int SPLIT_PAIRS = 8;
  localparam int MERGE_PAIRS = 16;

  // Pipeline stages, counted from admission
  localparam int STAGE_CAND     = 3;
  localparam int STAGE_LANE_IN  = 5;
  localparam int STAGE_LANE_OUT = 10;
  localparam int STAGE_SEL_IN   = 11;
  localparam int STAGE_SEL_OUT  = 14;
  localparam int STAGE_DECIDED  = 16;

  // Decision kinds
  localparam logic [2:0] KIND_ACCEPT_BEST   = 3'd0;
  localparam logic [2:0] KIND_ACCEPT_SECOND = 3'd1;
  localparam logic [2:0] KIND_CONTINUED     = 3'd2;
  localparam logic [2:0] KIND_ALLOCATED     = 3'd3;
  localparam logic [2:0] KIND_REFUSED       = 3'd4;
  localparam logic [2:0] KIND_UNLABELED     = 3'd5;

  // Block record carried along the pipeline
  typedef struct packed {
    logic [20:0]                  index;
    logic [COORD_BITS-1:0]        bx;
    logic [COORD_BITS-1:0]        by;
    logic signed [COORD_BITS-1:0] x;
    logic signed [COORD_BITS-1:0] y;
    logic signed [VEC_BITS-1:0]   vx;
    logic signed [VEC_BITS-1:0]   vy;
    logic [7:0]                   match;
    logic                         reliable;
    logic [TAG_BITS-1:0]          tag;
    logic                         row_first;
    logic                         row_last;
    logic                         field_first;
    logic                         field_last;
    logic                         pass;
    logic                         dir;
  } block_t;

  // Model word of the lane, history and new-label stores
  typedef struct packed {
    logic [14:0]                  spare;
    logic                         live;
    logic [7:0]                   hist;
    logic [7:0]                   res;
    logic signed [PARAM_BITS-1:0] a5;
    logic signed [PARAM_BITS-1:0] a4;
    logic signed [PARAM_BITS-1:0] a3;
    logic signed [PARAM_BITS-1:0] a2;
    logic signed [PARAM_BITS-1:0] a1;
    logic signed [PARAM_BITS-1:0] a0;
  } model_t;

  localparam model_t NULL_MODEL = '{spare: '0, live: 1'b0, hist: 8'd0, res: 8'd255,
                                    a5: '0, a4: '0, a3: '0, a2: '0, a1: '0, a0: '0};

  // Lane result
  typedef struct packed {
    logic                  valid;
    logic [LABEL_BITS-1:0] label;
    logic [7:0]            cost;
    logic [7:0]            resid;
  } score_t;

  // Decision of the neighbor stage
  typedef struct packed {
    logic                  valid;
    logic [LABEL_BITS-1:0] label;
    logic [2:0]            kind;
    logic [7:0]            cost;
    logic [7:0]            resid;
    logic                  accumulate;
  } decision_t;

  // New-label entry
  typedef struct packed {
    logic                        valid;
    logic [20:0]                 visible_from;
    logic [LABEL_BITS-1:0]       label;
    logic signed [VEC_BITS-1:0]  vx;
    logic signed [VEC_BITS-1:0]  vy;
  } new_entry_t;

  // Split and merge table entries
  typedef struct packed {
    logic                  valid;
    logic [LABEL_BITS-1:0] parent;
    logic [LABEL_BITS-1:0] child;
  } split_pair_t;

  typedef struct packed {
    logic                  valid;
    logic [LABEL_BITS-1:0] from;
    logic [LABEL_BITS-1:0] into;
  } merge_pair_t;

  // Configuration copied into the core
  typedef struct packed {
    logic [10:0] width;
    logic [10:0] height;
    logic [7:0]  accept;
    logic [7:0]  penalty;
    logic [11:0] new_distance;
    logic [7:0]  match_limit;
    logic [15:0] min_count;
    logic [7:0]  split_residual;
    logic [15:0] split_count;
    logic [15:0] merge_distance;
  } config_t;

  // Core events counted by the register block
  typedef struct packed {
    logic pass_done;
    logic allocated;
    logic continued;
    logic refused;
    logic unlabeled;
    logic unreliable;
    logic dropped;
    logic split;
    logic merge;
    logic sof_error;
  } events_t;

  // Moment sums of one label in one pair, n in the lowest bits
  typedef struct packed {
    logic [35:0]        srr;
    logic [27:0]        sr;
    logic signed [41:0] syvy;
    logic signed [41:0] sxvy;
    logic signed [41:0] syvx;
    logic signed [41:0] sxvx;
    logic signed [31:0] svy;
    logic signed [31:0] svx;
    logic [38:0]        syy;
    logic signed [39:0] sxy;
    logic [39:0]        sxx;
    logic signed [30:0] sy;
    logic signed [30:0] sx;
    logic [20:0]        n;
  } moment_t;

endpackage
