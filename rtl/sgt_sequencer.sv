// ---------------------------------------------------------------
// sgt_sequencer.sv  sweep, refit, merge and split between passes
// ---------------------------------------------------------------

module sgt_sequencer
  import sgt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  pass_start,
  input  logic                  pass_pass,
  input  logic                  pass_dir,
  input  config_t               pass_cfg,
  input  logic                  pass_end,
  input  logic                  proj_idle,

  output logic                  seq_ready,
  output logic                  sweep_done,
  output logic                  sweeping,
  output logic                  refitting,
  output logic                  proj_start,
  output logic                  hist_free,

  output logic                  seq_en    [LANES],
  output logic                  seq_we,
  output logic [7:0]            seq_addr  [LANES],
  output model_t                seq_wdata [LANES],
  input  model_t                seq_rdata [LANES],

  output logic                  seq_mom_en,
  output logic                  seq_mom_we,
  output logic [7:0]            seq_mom_addr,
  input  logic [511:0]          seq_mom_rdata0,
  input  logic [511:0]          seq_mom_rdata1,

  output logic                  hist_en,
  output logic                  hist_we,
  output logic                  hist_sel,
  output logic [7:0]            hist_addr,
  output model_t                hist_wdata,
  input  model_t                hist_rdata,

  output logic                  sweep_we,
  output logic [7:0]            sweep_addr,

  output logic [LABEL_BITS-1:0] free_list   [NEW_ENTRIES],
  output logic [3:0]            free_count,
  output split_pair_t           split_table [SPLIT_PAIRS],
  output merge_pair_t           merge_table [MERGE_PAIRS],

  output logic                  ev_split,
  output logic                  ev_merge,
  output logic                  ev_pass_done,
  output logic [8:0]            live_count
);

  // ===============================================================
  // Widths
  // ===============================================================
  // The centred sums are n times the usual ones and stay within 64 bits, det below 2^122 and the slope
  // numerators below 2^124, for any field of 1920 x 1080.
  localparam int ACC_BITS     = 128;
  localparam int FIELD_BITS   = 44;
  localparam int OPERAND_BITS = 64;
  localparam int DIGIT_BITS   = 9;
  localparam int FACTOR_BITS  = 64;
  localparam int PRODUCT_BITS = OPERAND_BITS + DIGIT_BITS;
  localparam int DET_BITS     = 123;
  localparam int REMAIN_BITS  = 124;
  localparam int MEAN_BITS    = 13;

  // ===============================================================
  // Phases
  // ===============================================================
  typedef enum logic [3:0] {
    PH_SETTLE,
    PH_SWEEP,
    PH_IDLE,
    PH_COPY,
    PH_LIST,
    PH_START,
    PH_RUN,
    PH_WAIT,
    PH_REFIT,
    PH_MERGE,
    PH_SCAN,
    PH_CHILD
  } phase_t;

  phase_t     phase;
  phase_t     phase_next;
  logic [9:0] sweep_count;
  logic [1:0] settle_count;
  logic [8:0] copy_count;
  logic       pass_bit;
  logic       pass_direction;
  logic       datapath_on;

  // ===============================================================
  // Refit program
  // ===============================================================
  typedef enum logic [2:0] {
    OP_SPECIAL,
    OP_FETCH,
    OP_MAC,
    OP_MOVE,
    OP_DIVIDE,
    OP_SYNC
  } op_t;

  typedef enum logic [3:0] {
    F_N,
    F_SX,
    F_SY,
    F_SXX,
    F_SXY,
    F_SYY,
    F_SVX,
    F_SVY,
    F_SXVX,
    F_SYVX,
    F_SXVY,
    F_SYVY,
    F_SR,
    F_SRR
  } field_t;

  typedef enum logic [3:0] {
    A_SR,
    A_N,
    A_SUM,
    A_SX,
    A_SY,
    A_SVX,
    A_SVY,
    A_DXX,
    A_DXY,
    A_CXU,
    A_CYU,
    A_CXV,
    A_CYV
  } multiplicand_t;

  typedef enum logic [3:0] {
    B_SR,
    B_SR_SQUARE,
    B_N,
    B_SX,
    B_SY,
    B_SVX,
    B_SVY,
    B_DXX,
    B_DYY,
    B_DXY,
    B_A1,
    B_A2,
    B_A4,
    B_A5,
    B_SCALE
  } factor_t;

  typedef enum logic [3:0] {
    Q_MVX,
    Q_MVY,
    Q_RES,
    Q_A1,
    Q_A2,
    Q_A4,
    Q_A5,
    Q_A0,
    Q_A3
  } quotient_t;

  typedef struct packed {
    op_t           op;
    field_t        field;
    multiplicand_t multiplicand;
    factor_t       factor;
    logic [3:0]    digits;
    logic          first;
    logic          negate;
    quotient_t     quotient;
  } micro_t;

  typedef enum logic [6:0] {
    R_SQUARE,
    R_MOVE_SQUARE,
    R_FETCH_N,
    R_MOVE_N,
    R_CHECK,
    R_FETCH_RR,
    R_MAC_RR,
    R_TEST_SPLIT,
    R_FETCH_X,
    R_MOVE_X,
    R_FETCH_Y,
    R_MOVE_Y,
    R_FETCH_VX,
    R_DIVIDE_VX,
    R_FETCH_XX,
    R_SUM_XX,
    R_MAC_XX_N,
    R_MAC_XX_S,
    R_MOVE_XX,
    R_FETCH_VY,
    R_DIVIDE_VY,
    R_FETCH_YY,
    R_SUM_YY,
    R_MAC_YY_N,
    R_MAC_YY_S,
    R_MOVE_YY,
    R_FETCH_R,
    R_DIVIDE_R,
    R_FETCH_XY,
    R_SUM_XY,
    R_MAC_XY_N,
    R_MAC_XY_S,
    R_MOVE_XY,
    R_FETCH_XVX,
    R_SUM_XVX,
    R_MAC_XVX_N,
    R_MAC_XVX_S,
    R_MOVE_XVX,
    R_FETCH_YVX,
    R_SUM_YVX,
    R_MAC_YVX_N,
    R_MAC_YVX_S,
    R_MOVE_YVX,
    R_FETCH_XVY,
    R_SUM_XVY,
    R_MAC_XVY_N,
    R_MAC_XVY_S,
    R_MOVE_XVY,
    R_FETCH_YVY,
    R_SUM_YVY,
    R_MAC_YVY_N,
    R_MAC_YVY_S,
    R_MOVE_YVY,
    R_MAC_DET_P,
    R_MAC_DET_N,
    R_MOVE_DET,
    R_MAC_A1_P,
    R_MAC_A1_N,
    R_DIVIDE_A1,
    R_MAC_A2_P,
    R_MAC_A2_N,
    R_DIVIDE_A2,
    R_MAC_A4_P,
    R_MAC_A4_N,
    R_DIVIDE_A4,
    R_MAC_A5_P,
    R_MAC_A5_N,
    R_DIVIDE_A5,
    R_SYNC,
    R_MAC_A0_V,
    R_MAC_A0_X,
    R_MAC_A0_Y,
    R_DIVIDE_A0,
    R_MAC_A3_V,
    R_MAC_A3_X,
    R_MAC_A3_Y,
    R_DIVIDE_A3,
    R_SYNC_OFFSET,
    R_HIST_DIFF,
    R_HIST_SUM,
    R_WRITE
  } step_t;

  function automatic micro_t fetch(field_t field);
    fetch       = '0;
    fetch.op    = OP_FETCH;
    fetch.field = field;
  endfunction

  function automatic micro_t mac(multiplicand_t multiplicand, factor_t factor, logic [3:0] digits,
                                 logic first, logic negate);
    mac              = '0;
    mac.op           = OP_MAC;
    mac.multiplicand = multiplicand;
    mac.factor       = factor;
    mac.digits       = digits;
    mac.first        = first;
    mac.negate       = negate;
  endfunction

  function automatic micro_t divide(quotient_t quotient);
    divide          = '0;
    divide.op       = OP_DIVIDE;
    divide.quotient = quotient;
  endfunction

  function automatic micro_t plain(op_t op);
    plain    = '0;
    plain.op = op;
  endfunction

  // Program
  // A fetch and a multiply-accumulate reach the accumulator after the same four edges, so they may
  // follow each other freely. Divisions run beside them and are waited for only where used. Each
  // centred sum is formed exactly, as n times a sum less the product of two first sums, because a
  // truncated mean leaves an error that grows with the distance from the field's centre.
  step_t  step;
  micro_t micro;

  always_comb begin
    case (step)
      R_SQUARE      : micro = mac(A_SR, B_SR, 4'd2, 1'b1, 1'b0);
      R_MOVE_SQUARE : micro = plain(OP_MOVE);
      R_FETCH_N     : micro = fetch(F_N);
      R_MOVE_N      : micro = plain(OP_MOVE);
      R_FETCH_RR    : micro = fetch(F_SRR);
      R_MAC_RR      : micro = mac(A_N, B_SR_SQUARE, 4'd3, 1'b0, 1'b1);
      R_FETCH_X     : micro = fetch(F_SX);
      R_MOVE_X      : micro = plain(OP_MOVE);
      R_FETCH_Y     : micro = fetch(F_SY);
      R_MOVE_Y      : micro = plain(OP_MOVE);
      R_FETCH_VX    : micro = fetch(F_SVX);
      R_DIVIDE_VX   : micro = divide(Q_MVX);
      R_FETCH_XX    : micro = fetch(F_SXX);
      R_SUM_XX      : micro = plain(OP_MOVE);
      R_MAC_XX_N    : micro = mac(A_SUM, B_N, 4'd3, 1'b1, 1'b0);
      R_MAC_XX_S    : micro = mac(A_SX, B_SX, 4'd4, 1'b0, 1'b1);
      R_MOVE_XX     : micro = plain(OP_MOVE);
      R_FETCH_VY    : micro = fetch(F_SVY);
      R_DIVIDE_VY   : micro = divide(Q_MVY);
      R_FETCH_YY    : micro = fetch(F_SYY);
      R_SUM_YY      : micro = plain(OP_MOVE);
      R_MAC_YY_N    : micro = mac(A_SUM, B_N, 4'd3, 1'b1, 1'b0);
      R_MAC_YY_S    : micro = mac(A_SY, B_SY, 4'd4, 1'b0, 1'b1);
      R_MOVE_YY     : micro = plain(OP_MOVE);
      R_FETCH_R     : micro = fetch(F_SR);
      R_DIVIDE_R    : micro = divide(Q_RES);
      R_FETCH_XY    : micro = fetch(F_SXY);
      R_SUM_XY      : micro = plain(OP_MOVE);
      R_MAC_XY_N    : micro = mac(A_SUM, B_N, 4'd3, 1'b1, 1'b0);
      R_MAC_XY_S    : micro = mac(A_SX, B_SY, 4'd4, 1'b0, 1'b1);
      R_MOVE_XY     : micro = plain(OP_MOVE);
      R_FETCH_XVX   : micro = fetch(F_SXVX);
      R_SUM_XVX     : micro = plain(OP_MOVE);
      R_MAC_XVX_N   : micro = mac(A_SUM, B_N, 4'd3, 1'b1, 1'b0);
      R_MAC_XVX_S   : micro = mac(A_SX, B_SVX, 4'd5, 1'b0, 1'b1);
      R_MOVE_XVX    : micro = plain(OP_MOVE);
      R_FETCH_YVX   : micro = fetch(F_SYVX);
      R_SUM_YVX     : micro = plain(OP_MOVE);
      R_MAC_YVX_N   : micro = mac(A_SUM, B_N, 4'd3, 1'b1, 1'b0);
      R_MAC_YVX_S   : micro = mac(A_SY, B_SVX, 4'd5, 1'b0, 1'b1);
      R_MOVE_YVX    : micro = plain(OP_MOVE);
      R_FETCH_XVY   : micro = fetch(F_SXVY);
      R_SUM_XVY     : micro = plain(OP_MOVE);
      R_MAC_XVY_N   : micro = mac(A_SUM, B_N, 4'd3, 1'b1, 1'b0);
      R_MAC_XVY_S   : micro = mac(A_SX, B_SVY, 4'd5, 1'b0, 1'b1);
      R_MOVE_XVY    : micro = plain(OP_MOVE);
      R_FETCH_YVY   : micro = fetch(F_SYVY);
      R_SUM_YVY     : micro = plain(OP_MOVE);
      R_MAC_YVY_N   : micro = mac(A_SUM, B_N, 4'd3, 1'b1, 1'b0);
      R_MAC_YVY_S   : micro = mac(A_SY, B_SVY, 4'd5, 1'b0, 1'b1);
      R_MOVE_YVY    : micro = plain(OP_MOVE);
      R_MAC_DET_P   : micro = mac(A_DXX, B_DYY, 4'd8, 1'b1, 1'b0);
      R_MAC_DET_N   : micro = mac(A_DXY, B_DXY, 4'd8, 1'b0, 1'b1);
      R_MAC_A1_P    : micro = mac(A_CXU, B_DYY, 4'd8, 1'b1, 1'b0);
      R_MAC_A1_N    : micro = mac(A_CYU, B_DXY, 4'd8, 1'b0, 1'b1);
      R_DIVIDE_A1   : micro = divide(Q_A1);
      R_MAC_A2_P    : micro = mac(A_CYU, B_DXX, 4'd8, 1'b1, 1'b0);
      R_MAC_A2_N    : micro = mac(A_CXU, B_DXY, 4'd8, 1'b0, 1'b1);
      R_DIVIDE_A2   : micro = divide(Q_A2);
      R_MAC_A4_P    : micro = mac(A_CXV, B_DYY, 4'd8, 1'b1, 1'b0);
      R_MAC_A4_N    : micro = mac(A_CYV, B_DXY, 4'd8, 1'b0, 1'b1);
      R_DIVIDE_A4   : micro = divide(Q_A4);
      R_MAC_A5_P    : micro = mac(A_CYV, B_DXX, 4'd8, 1'b1, 1'b0);
      R_MAC_A5_N    : micro = mac(A_CXV, B_DXY, 4'd8, 1'b0, 1'b1);
      R_DIVIDE_A5   : micro = divide(Q_A5);
      R_SYNC        : micro = plain(OP_SYNC);
      R_MAC_A0_V    : micro = mac(A_SVX, B_SCALE, 4'd2, 1'b1, 1'b0);
      R_MAC_A0_X    : micro = mac(A_SX, B_A1, 4'd2, 1'b0, 1'b1);
      R_MAC_A0_Y    : micro = mac(A_SY, B_A2, 4'd2, 1'b0, 1'b1);
      R_DIVIDE_A0   : micro = divide(Q_A0);
      R_MAC_A3_V    : micro = mac(A_SVY, B_SCALE, 4'd2, 1'b1, 1'b0);
      R_MAC_A3_X    : micro = mac(A_SX, B_A4, 4'd2, 1'b0, 1'b1);
      R_MAC_A3_Y    : micro = mac(A_SY, B_A5, 4'd2, 1'b0, 1'b1);
      R_DIVIDE_A3   : micro = divide(Q_A3);
      R_SYNC_OFFSET : micro = plain(OP_SYNC);
      default       : micro = plain(OP_SPECIAL);
    endcase
  end

  // ===============================================================
  // Refit engine control
  // ===============================================================
  logic                         refit_active;
  logic [LABEL_BITS-1:0]        label;
  logic [2:0]                   beat;
  logic                         drained;
  logic                         execute;
  logic                         advance;
  logic                         issue_fetch;
  logic                         issue_mac;
  logic                         start_divide;
  logic                         label_done;
  step_t                        step_next;

  logic                         fetch_valid   [1:3];
  logic                         mac_valid     [1:3];
  logic                         history_valid [1:3];
  logic                         divider_busy;

  logic [20:0]                  n;
  logic signed [ACC_BITS-1:0]   accumulator;
  logic                         fit_live;
  logic                         split_hit;
  logic                         det_positive;
  logic [3:0]                   candidate_count;

  assign refit_active = (phase == PH_REFIT);
  assign drained      = !(fetch_valid[1] || fetch_valid[2] || fetch_valid[3]
                          || mac_valid[1] || mac_valid[2] || mac_valid[3]);
  assign det_positive = !accumulator[ACC_BITS-1] && (accumulator != '0);

  always_comb begin
    case (micro.op)
      OP_FETCH  : execute = 1'b1;
      OP_MAC    : execute = 1'b1;
      OP_MOVE   : execute = drained;
      OP_DIVIDE : execute = drained && !divider_busy;
      OP_SYNC   : execute = !divider_busy;
      default   : execute = drained;
    endcase
  end

  assign advance      = refit_active && execute && ((micro.op != OP_MAC) || ({1'b0, beat} == micro.digits - 4'd1));
  assign issue_fetch  = refit_active && (micro.op == OP_FETCH);
  assign issue_mac    = refit_active && (micro.op == OP_MAC);
  assign start_divide = refit_active && (micro.op == OP_DIVIDE) && execute;
  assign label_done   = advance && (step == R_WRITE);

  // Branches
  logic fit_check;
  logic split_check;
  logic count_fit;
  logic count_split;

  assign fit_check   = count_fit;
  assign split_check = !pass_bit && count_split && (candidate_count != 4'd8);

  always_comb begin
    case (step)
      R_CHECK      : step_next = split_check ? R_FETCH_RR : (fit_check ? R_FETCH_X : R_WRITE);
      R_TEST_SPLIT : step_next = fit_live ? R_FETCH_X : R_WRITE;
      R_MOVE_DET   : step_next = det_positive ? R_MAC_A1_P : R_SYNC;
      R_WRITE      : step_next = R_FETCH_N;
      default      : step_next = step_t'(step + 7'd1);
    endcase
  end

  always_ff @(posedge clk) begin
    if (phase == PH_WAIT) begin
      step  <= R_SQUARE;
      beat  <= 3'd0;
      label <= 8'd1;
    end else if (refit_active && execute) begin
      if (advance) begin
        step <= step_next;
        beat <= 3'd0;
      end else begin
        beat <= beat + 3'd1;
      end
      if (label_done) begin
        label <= label + 8'd1;
      end
    end
  end

  // Pipeline occupancy
  always_ff @(posedge clk) begin
    fetch_valid[1]   <= issue_fetch;
    fetch_valid[2]   <= fetch_valid[1];
    fetch_valid[3]   <= fetch_valid[2];
    mac_valid[1]     <= issue_mac;
    mac_valid[2]     <= mac_valid[1];
    mac_valid[3]     <= mac_valid[2];
    history_valid[1] <= issue_fetch && (step == R_FETCH_N);
    history_valid[2] <= history_valid[1];
    history_valid[3] <= history_valid[2];
    if (rst) begin
      for (int k = 1; k <= 3; k++) begin
        fetch_valid[k] <= 1'b0;
        mac_valid[k]   <= 1'b0;
      end
      for (int k = 1; k <= 3; k++) begin
        history_valid[k] <= 1'b0;
      end
    end
  end

  // ===============================================================
  // Datapath clock
  // ===============================================================
  // The refit, merge and scan registers hold no state across a pass, so their clock stops outside
  // those phases. They have no reset and are loaded before they are read.
  logic datapath_clk;

  sgt_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_on),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // ===============================================================
  // Moment fetch
  // ===============================================================
  field_t                         fetch_field [1:2];
  logic signed [FIELD_BITS-1:0]   fetch_pair0;
  logic signed [FIELD_BITS-1:0]   fetch_pair1;

  function automatic logic signed [FIELD_BITS-1:0] moment_field(logic [511:0] word, field_t field);
    moment_t sums;
    sums = moment_t'(word[$bits(moment_t)-1:0]);
    case (field)
      F_N     : moment_field = FIELD_BITS'({1'b0, sums.n});
      F_SX    : moment_field = FIELD_BITS'(sums.sx);
      F_SY    : moment_field = FIELD_BITS'(sums.sy);
      F_SXX   : moment_field = FIELD_BITS'({1'b0, sums.sxx});
      F_SXY   : moment_field = FIELD_BITS'(sums.sxy);
      F_SYY   : moment_field = FIELD_BITS'({1'b0, sums.syy});
      F_SVX   : moment_field = FIELD_BITS'(sums.svx);
      F_SVY   : moment_field = FIELD_BITS'(sums.svy);
      F_SXVX  : moment_field = FIELD_BITS'(sums.sxvx);
      F_SYVX  : moment_field = FIELD_BITS'(sums.syvx);
      F_SXVY  : moment_field = FIELD_BITS'(sums.sxvy);
      F_SYVY  : moment_field = FIELD_BITS'(sums.syvy);
      F_SR    : moment_field = FIELD_BITS'({1'b0, sums.sr});
      default : moment_field = FIELD_BITS'({1'b0, sums.srr});
    endcase
  endfunction

  always_ff @(posedge datapath_clk) begin
    fetch_field[1] <= micro.field;
    fetch_field[2] <= fetch_field[1];
    fetch_pair0    <= moment_field(seq_mom_rdata0, fetch_field[2]);
    fetch_pair1    <= moment_field(seq_mom_rdata1, fetch_field[2]);
  end

  // ===============================================================
  // History read data
  // ===============================================================
  // The history macros stand at the east end of the row, so their read data is registered before use,
  // one cycle after the port delivers it.
  logic [112:0] history_bits;
  model_t       history_read;

  always_ff @(posedge clk) begin
    history_bits <= hist_rdata[112:0];
  end

  assign history_read = model_t'({15'd0, history_bits});

  // ===============================================================
  // Refit registers
  // ===============================================================
  logic signed [31:0]             sx;
  logic signed [31:0]             sy;
  logic signed [32:0]             svx;
  logic signed [32:0]             svy;
  logic signed [FIELD_BITS:0]     moment_sum;
  logic signed [MEAN_BITS-1:0]    mvx;
  logic signed [MEAN_BITS-1:0]    mvy;
  logic signed [OPERAND_BITS-1:0] dxx;
  logic signed [OPERAND_BITS-1:0] dyy;
  logic signed [OPERAND_BITS-1:0] dxy;
  logic signed [OPERAND_BITS-1:0] cxu;
  logic signed [OPERAND_BITS-1:0] cyu;
  logic signed [OPERAND_BITS-1:0] cxv;
  logic signed [OPERAND_BITS-1:0] cyv;
  logic signed [DET_BITS-1:0]     det;
  logic signed [PARAM_BITS-1:0]   a0;
  logic signed [PARAM_BITS-1:0]   a1;
  logic signed [PARAM_BITS-1:0]   a2;
  logic signed [PARAM_BITS-1:0]   a3;
  logic signed [PARAM_BITS-1:0]   a4;
  logic signed [PARAM_BITS-1:0]   a5;
  logic [7:0]                     res;
  logic [7:0]                     hist;
  logic [15:0]                    sr_square;
  logic signed [PARAM_BITS-1:0]   history_a0;
  logic signed [PARAM_BITS-1:0]   history_a3;
  logic                           history_live;
  logic [16:0]                    hist_x;
  logic [16:0]                    hist_y;

  // ===============================================================
  // Multiply-accumulate
  // ===============================================================
  // The factor is taken one 8-bit digit a cycle from the low end, the top digit signed, and each
  // product is added at its digit's weight.
  logic signed [OPERAND_BITS-1:0] multiplicand_source;
  logic signed [FACTOR_BITS-1:0]  factor_source;
  logic [7:0]                     digit_bits;
  logic signed [DIGIT_BITS-1:0]   digit_source;

  always_comb begin
    case (micro.multiplicand)
      A_SR    : multiplicand_source = OPERAND_BITS'({1'b0, pass_cfg.split_residual});
      A_N     : multiplicand_source = OPERAND_BITS'({1'b0, n});
      A_SUM   : multiplicand_source = OPERAND_BITS'(moment_sum);
      A_SX    : multiplicand_source = OPERAND_BITS'(sx);
      A_SY    : multiplicand_source = OPERAND_BITS'(sy);
      A_SVX   : multiplicand_source = OPERAND_BITS'(svx);
      A_SVY   : multiplicand_source = OPERAND_BITS'(svy);
      A_DXX   : multiplicand_source = dxx;
      A_DXY   : multiplicand_source = dxy;
      A_CXU   : multiplicand_source = cxu;
      A_CYU   : multiplicand_source = cyu;
      A_CXV   : multiplicand_source = cxv;
      default : multiplicand_source = cyv;
    endcase
  end

  always_comb begin
    case (micro.factor)
      B_SR        : factor_source = FACTOR_BITS'({1'b0, pass_cfg.split_residual});
      B_SR_SQUARE : factor_source = FACTOR_BITS'({1'b0, sr_square});
      B_N         : factor_source = FACTOR_BITS'({1'b0, n});
      B_SX        : factor_source = FACTOR_BITS'(sx);
      B_SY        : factor_source = FACTOR_BITS'(sy);
      B_SVX       : factor_source = FACTOR_BITS'(svx);
      B_SVY       : factor_source = FACTOR_BITS'(svy);
      B_DXX       : factor_source = FACTOR_BITS'(dxx);
      B_DYY       : factor_source = FACTOR_BITS'(dyy);
      B_DXY       : factor_source = FACTOR_BITS'(dxy);
      B_A1        : factor_source = FACTOR_BITS'(a1);
      B_A2        : factor_source = FACTOR_BITS'(a2);
      B_A4        : factor_source = FACTOR_BITS'(a4);
      B_A5        : factor_source = FACTOR_BITS'(a5);
      default     : factor_source = FACTOR_BITS'(16384);
    endcase
  end

  always_comb begin
    case (beat)
      3'd0    : digit_bits = factor_source[7:0];
      3'd1    : digit_bits = factor_source[15:8];
      3'd2    : digit_bits = factor_source[23:16];
      3'd3    : digit_bits = factor_source[31:24];
      3'd4    : digit_bits = factor_source[39:32];
      3'd5    : digit_bits = factor_source[47:40];
      3'd6    : digit_bits = factor_source[55:48];
      default : digit_bits = factor_source[63:56];
    endcase
  end

  assign digit_source = ({1'b0, beat} == micro.digits - 4'd1) ? DIGIT_BITS'(signed'(digit_bits))
                                                               : DIGIT_BITS'({1'b0, digit_bits});

  logic signed [OPERAND_BITS-1:0] multiplicand;
  logic signed [DIGIT_BITS-1:0]   digit;
  logic signed [PRODUCT_BITS-1:0] product;
  logic signed [ACC_BITS-1:0]     addend;
  logic [2:0]                     weight [1:2];
  logic                           first  [1:3];

  always_ff @(posedge datapath_clk) begin
    multiplicand <= multiplicand_source;
    digit        <= micro.negate ? -digit_source : digit_source;
    weight[1]    <= beat;
    first[1]     <= micro.first && (beat == 3'd0);
    product      <= multiplicand * digit;
    weight[2]    <= weight[1];
    first[2]     <= first[1];
    addend       <= ACC_BITS'(product) <<< (8 * weight[2]);
    first[3]     <= first[2];
  end

  // Accumulator
  // The result is chosen after the adders, not their operands, and the upper half of the sum is formed for
  // both carries out of the lower half, so that the carry chain spans half the width.
  localparam int HALF_BITS = ACC_BITS / 2;

  logic [HALF_BITS:0]           low_sum;
  logic [HALF_BITS-1:0]         high_sum;
  logic [HALF_BITS-1:0]         high_sum_carry;
  logic signed [ACC_BITS-1:0]   mac_sum;
  logic signed [FIELD_BITS:0]   fetch_sum;

  assign low_sum        = {1'b0, accumulator[HALF_BITS-1:0]} + {1'b0, addend[HALF_BITS-1:0]};
  assign high_sum       = accumulator[ACC_BITS-1:HALF_BITS] + addend[ACC_BITS-1:HALF_BITS];
  assign high_sum_carry = accumulator[ACC_BITS-1:HALF_BITS] + addend[ACC_BITS-1:HALF_BITS] + 1'b1;
  assign mac_sum        = {low_sum[HALF_BITS] ? high_sum_carry : high_sum, low_sum[HALF_BITS-1:0]};
  assign fetch_sum      = (FIELD_BITS+1)'(fetch_pair0) + (FIELD_BITS+1)'(fetch_pair1);

  always_ff @(posedge datapath_clk) begin
    if (fetch_valid[3]) begin
      accumulator <= ACC_BITS'(fetch_sum);
    end else if (mac_valid[3]) begin
      accumulator <= first[3] ? addend : mac_sum;
    end
  end

  // ===============================================================
  // Divider
  // ===============================================================
  // Restoring division of |accumulator|, one quotient bit a cycle, after a first cycle that checks
  // for a quotient too wide for the result. Means take 12 bits. Slopes are scaled by 2^14 and divided
  // by det, offsets are divided by n after 14 bits are dropped, and both take 15 bits and saturate to 16.
  typedef enum logic [1:0] {
    D_MEAN,
    D_SLOPE,
    D_OFFSET
  } divide_mode_t;

  localparam logic [4:0] MEAN_STEPS  = 5'd12;
  localparam logic [4:0] SLOPE_STEPS = 5'd15;

  logic [ACC_BITS-1:0]    magnitude;
  divide_mode_t           mode_source;
  logic [4:0]             divider_count;
  divide_mode_t           divider_mode;
  quotient_t              divider_target;
  logic [REMAIN_BITS-1:0] remainder;
  logic [14:0]            dividend_low;
  logic [14:0]            quotient;
  logic                   quotient_negative;
  logic                   quotient_wide;
  logic [REMAIN_BITS-1:0] remainder_shifted;
  logic [REMAIN_BITS:0]   difference;
  logic [DET_BITS-1:0]    divisor;
  logic [4:0]             divider_steps;
  logic                   divider_check;
  logic                   divider_finish;

  assign magnitude = accumulator[ACC_BITS-1] ? ACC_BITS'(-accumulator) : ACC_BITS'(accumulator);

  always_comb begin
    case (micro.quotient)
      Q_A1, Q_A2, Q_A4, Q_A5 : mode_source = D_SLOPE;
      Q_A0, Q_A3             : mode_source = D_OFFSET;
      default                : mode_source = D_MEAN;
    endcase
  end

  assign divisor           = (divider_mode == D_SLOPE) ? DET_BITS'(det) : DET_BITS'(n);
  assign divider_check     = (divider_count == 5'd0);
  assign divider_steps     = (divider_mode == D_MEAN) ? MEAN_STEPS : SLOPE_STEPS;
  assign divider_finish    = (divider_count == divider_steps + 5'd1);
  assign remainder_shifted = divider_check ? remainder : {remainder[REMAIN_BITS-2:0], dividend_low[14]};
  assign difference        = {1'b0, remainder_shifted} - (REMAIN_BITS + 1)'(divisor);

  always_ff @(posedge clk) begin
    if (start_divide) begin
      divider_busy   <= 1'b1;
      divider_count  <= 5'd0;
      divider_mode   <= mode_source;
      divider_target <= micro.quotient;
    end else if (divider_busy) begin
      divider_count <= divider_count + 5'd1;
      if (divider_finish) begin
        divider_busy <= 1'b0;
      end
    end
    if (rst) begin
      divider_busy <= 1'b0;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (start_divide) begin
      case (mode_source)
        D_SLOPE: begin
          remainder    <= REMAIN_BITS'(magnitude >> 1);
          dividend_low <= {magnitude[0], 14'd0};
        end
        D_OFFSET: begin
          remainder    <= REMAIN_BITS'(magnitude >> 29);
          dividend_low <= magnitude[28:14];
        end
        default: begin
          remainder    <= REMAIN_BITS'(magnitude >> 12);
          dividend_low <= {magnitude[11:0], 3'd0};
        end
      endcase
      quotient          <= '0;
      quotient_negative <= accumulator[ACC_BITS-1];
    end else if (divider_busy && divider_check) begin
      quotient_wide <= !difference[REMAIN_BITS];
    end else if (divider_busy && !divider_finish) begin
      remainder    <= difference[REMAIN_BITS] ? remainder_shifted : difference[REMAIN_BITS-1:0];
      dividend_low <= dividend_low << 1;
      quotient     <= {quotient[13:0], !difference[REMAIN_BITS]};
    end
  end

  // Quotient results
  logic signed [15:0]          quotient_signed;
  logic signed [PARAM_BITS-1:0] slope_result;

  assign quotient_signed = quotient_negative ? -signed'({1'b0, quotient}) : signed'({1'b0, quotient});
  assign slope_result    = quotient_wide ? (quotient_negative ? -16'sd32768 : 16'sd32767) : quotient_signed;

  // ===============================================================
  // Refit steps
  // ===============================================================
  logic signed [17:0]          hist_sum;
  logic signed [16:0]          hist_dx;
  logic signed [16:0]          hist_dy;

  assign hist_dx     = 17'(a0) - 17'(history_a0);
  assign hist_dy     = 17'(a3) - 17'(history_a3);
  assign hist_sum    = 18'(hist_x) + 18'(hist_y);

  always_ff @(posedge datapath_clk) begin
    if (refit_active && execute) begin
      case (step)
        R_MOVE_SQUARE : sr_square <= accumulator[15:0];
        R_MOVE_N      : n         <= accumulator[20:0];
        R_CHECK       : fit_live  <= fit_check;
        R_MOVE_X      : sx        <= accumulator[31:0];
        R_MOVE_Y      : sy        <= accumulator[31:0];
        R_DIVIDE_VX   : svx       <= accumulator[32:0];
        R_DIVIDE_VY   : svy       <= accumulator[32:0];
        R_SUM_XX,
        R_SUM_YY,
        R_SUM_XY,
        R_SUM_XVX,
        R_SUM_YVX,
        R_SUM_XVY,
        R_SUM_YVY     : moment_sum <= accumulator[FIELD_BITS:0];
        R_MOVE_XX     : dxx       <= accumulator[OPERAND_BITS-1:0];
        R_MOVE_YY     : dyy       <= accumulator[OPERAND_BITS-1:0];
        R_MOVE_XY     : dxy       <= accumulator[OPERAND_BITS-1:0];
        R_MOVE_XVX    : cxu       <= accumulator[OPERAND_BITS-1:0];
        R_MOVE_YVX    : cyu       <= accumulator[OPERAND_BITS-1:0];
        R_MOVE_XVY    : cxv       <= accumulator[OPERAND_BITS-1:0];
        R_MOVE_YVY    : cyv       <= accumulator[OPERAND_BITS-1:0];
        R_MOVE_DET    : det       <= accumulator[DET_BITS-1:0];
        default       : ;
      endcase
      // The count is compared as it is loaded, so the branch that follows tests two flags.
      if (step == R_MOVE_N) begin
        count_fit   <= (accumulator[20:0] != '0) && (accumulator[20:0] >= 21'(pass_cfg.min_count));
        count_split <= (accumulator[20:0] != '0) && (accumulator[20:0] >= 21'(pass_cfg.split_count));
      end
      if (step == R_CHECK) begin
        split_hit <= 1'b0;
      end
      if (step == R_TEST_SPLIT) begin
        split_hit <= !accumulator[ACC_BITS-1];
      end
      if (step == R_HIST_DIFF) begin
        hist_x <= hist_dx[16] ? 17'(-hist_dx) : 17'(hist_dx);
        hist_y <= hist_dy[16] ? 17'(-hist_dy) : 17'(hist_dy);
      end
      if (step == R_HIST_SUM) begin
        hist <= !history_live ? 8'd0 : ((hist_sum[17:2] > 16'd255) ? 8'd255 : hist_sum[9:2]);
      end
      if (step == R_MOVE_DET && !det_positive) begin
        a1 <= '0;
        a2 <= '0;
        a4 <= '0;
        a5 <= '0;
      end
    end
    if (divider_busy && divider_finish) begin
      case (divider_target)
        Q_MVX   : mvx <= MEAN_BITS'(quotient_signed);
        Q_MVY   : mvy <= MEAN_BITS'(quotient_signed);
        Q_RES   : res <= (quotient > 15'd255) ? 8'd255 : quotient[7:0];
        Q_A1    : a1  <= slope_result;
        Q_A2    : a2  <= slope_result;
        Q_A4    : a4  <= slope_result;
        Q_A5    : a5  <= slope_result;
        Q_A0    : a0  <= slope_result;
        default : a3  <= slope_result;
      endcase
    end
    if (history_valid[3]) begin
      history_a0   <= history_read.a0;
      history_a3   <= history_read.a3;
      history_live <= history_read.live;
    end
  end

  // ===============================================================
  // Split candidates
  // ===============================================================
  logic                  candidate_pending [SPLIT_PAIRS];
  logic                  candidate_served  [SPLIT_PAIRS];
  logic [LABEL_BITS-1:0] candidate_label   [SPLIT_PAIRS];
  logic signed [MEAN_BITS-1:0] candidate_mvx [SPLIT_PAIRS];
  logic signed [MEAN_BITS-1:0] candidate_mvy [SPLIT_PAIRS];
  logic                  candidate_record;

  assign candidate_record = label_done && split_hit;

  always_ff @(posedge datapath_clk) begin
    if (candidate_record) begin
      candidate_label[candidate_count[2:0]] <= label;
      candidate_mvx[candidate_count[2:0]]   <= mvx;
      candidate_mvy[candidate_count[2:0]]   <= mvy;
    end
  end

  // ===============================================================
  // Lane reads for the merge and the scan
  // ===============================================================
  typedef struct packed {
    logic signed [PARAM_BITS-1:0] a5;
    logic signed [PARAM_BITS-1:0] a4;
    logic signed [PARAM_BITS-1:0] a3;
    logic signed [PARAM_BITS-1:0] a2;
    logic signed [PARAM_BITS-1:0] a1;
    logic signed [PARAM_BITS-1:0] a0;
  } parameters_t;

  typedef enum logic [1:0] {
    K_SCAN,
    K_MERGE_J,
    K_MERGE_I
  } read_kind_t;

  // A read passes the request register here and the one beside the lane before the macro, and its data
  // returns through a register beside lane 0, so it is taken at the fourth edge and used in the fifth cycle.
  localparam int READ_DEPTH = 5;

  logic                  read_issue;
  read_kind_t            read_issue_kind;
  logic [LABEL_BITS-1:0] read_issue_label;
  logic                  read_flush;
  logic                  read_valid [1:READ_DEPTH];
  read_kind_t            read_kind  [1:READ_DEPTH];
  logic [LABEL_BITS-1:0] read_label [1:READ_DEPTH];
  logic                  read_done;
  read_kind_t            done_kind;
  logic [LABEL_BITS-1:0] done_label;
  parameters_t           lane_data;
  logic                  lane_live;
  logic                  read_busy;

  always_ff @(posedge clk) begin
    read_valid[1] <= read_issue;
    read_kind[1]  <= read_issue_kind;
    read_label[1] <= read_issue_label;
    for (int k = 2; k <= READ_DEPTH; k++) begin
      read_valid[k] <= read_valid[k-1];
      read_kind[k]  <= read_kind[k-1];
      read_label[k] <= read_label[k-1];
    end
    if (rst || read_flush) begin
      for (int k = 1; k <= READ_DEPTH; k++) begin
        read_valid[k] <= 1'b0;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (read_valid[READ_DEPTH-1]) begin
      lane_data <= parameters_t'(seq_rdata[0][95:0]);
      lane_live <= seq_rdata[0].live;
    end
  end

  assign read_done  = read_valid[READ_DEPTH];
  assign done_kind  = read_kind[READ_DEPTH];
  assign done_label = read_label[READ_DEPTH];

  // ===============================================================
  // Merge distance
  // ===============================================================
  // A difference is kept as its ones' complement magnitude and sign, and the signs are added back
  // as carries in the sums that follow. The four slope terms are summed in two steps.
  localparam int DISTANCE_DEPTH = 4;

  typedef enum logic [1:0] {
    M_READ_J,
    M_WAIT_J,
    M_STREAM,
    M_DRAIN
  } merge_state_t;

  merge_state_t          merge_state;
  logic [LABEL_BITS-1:0] merge_j;
  logic [LABEL_BITS-1:0] merge_i;
  logic [4:0]            merge_count;
  logic                  merge_hit;
  logic                  merge_next;
  logic                  merge_done;
  parameters_t           model_j;

  logic                  distance_valid [1:DISTANCE_DEPTH];
  logic [LABEL_BITS-1:0] distance_label [1:DISTANCE_DEPTH];
  logic [15:0]           magnitude_part [6];
  logic [5:0]            magnitude_sign;
  logic                  distance_live  [1:DISTANCE_DEPTH-1];
  logic [16:0]           offset_part;
  logic [16:0]           slope_part     [2];
  logic [16:0]           offset_sum;
  logic [17:0]           slope_sum;
  logic                  distance_match;
  logic signed [16:0]    parameter_difference [6];

  assign parameter_difference[0] = 17'(lane_data.a0) - 17'(model_j.a0);
  assign parameter_difference[1] = 17'(lane_data.a1) - 17'(model_j.a1);
  assign parameter_difference[2] = 17'(lane_data.a2) - 17'(model_j.a2);
  assign parameter_difference[3] = 17'(lane_data.a3) - 17'(model_j.a3);
  assign parameter_difference[4] = 17'(lane_data.a4) - 17'(model_j.a4);
  assign parameter_difference[5] = 17'(lane_data.a5) - 17'(model_j.a5);

  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < 6; k++) begin
      magnitude_part[k] <= parameter_difference[k][15:0] ^ {16{parameter_difference[k][16]}};
      magnitude_sign[k] <= parameter_difference[k][16];
    end
    distance_live[1] <= lane_live;
    offset_part      <= 17'(magnitude_part[0]) + 17'(magnitude_part[3])
                        + 17'(magnitude_sign[0]) + 17'(magnitude_sign[3]);
    slope_part[0]    <= 17'(magnitude_part[1]) + 17'(magnitude_part[2])
                        + 17'(magnitude_sign[1]) + 17'(magnitude_sign[2]);
    slope_part[1]    <= 17'(magnitude_part[4]) + 17'(magnitude_part[5])
                        + 17'(magnitude_sign[4]) + 17'(magnitude_sign[5]);
    distance_live[2] <= distance_live[1];
    offset_sum       <= offset_part;
    slope_sum        <= 18'(slope_part[0]) + 18'(slope_part[1]);
    distance_live[3] <= distance_live[2];
    distance_match   <= distance_live[3]
                        && (19'(offset_sum) + 19'(slope_sum[17:4]) <= 19'(pass_cfg.merge_distance));
    if (merge_state == M_WAIT_J && read_done) begin
      model_j <= lane_data;
    end
  end

  always_ff @(posedge clk) begin
    distance_valid[1] <= read_done && (done_kind == K_MERGE_I);
    distance_label[1] <= done_label;
    for (int k = 2; k <= DISTANCE_DEPTH; k++) begin
      distance_valid[k] <= distance_valid[k-1];
      distance_label[k] <= distance_label[k-1];
    end
    if (rst || read_flush) begin
      for (int k = 1; k <= DISTANCE_DEPTH; k++) begin
        distance_valid[k] <= 1'b0;
      end
    end
  end

  // Merge control
  // j is taken in rising order and i streams from 1 to j - 1. The first match in stream order is
  // the lowest live i, and the reads behind it are dropped.
  assign merge_hit  = (phase == PH_MERGE) && distance_valid[DISTANCE_DEPTH] && distance_match;

  always_comb begin
    read_busy = 1'b0;
    for (int k = 1; k <= READ_DEPTH; k++) begin
      read_busy = read_busy || read_valid[k];
    end
    for (int k = 1; k <= DISTANCE_DEPTH; k++) begin
      read_busy = read_busy || distance_valid[k];
    end
  end
  assign merge_next = (phase == PH_MERGE)
                      && (merge_hit
                          || (merge_state == M_WAIT_J && read_done && !lane_live)
                          || (merge_state == M_DRAIN && !read_busy));
  assign merge_done = merge_next && ((merge_j == 8'd255) || (merge_hit && merge_count == 5'd15));
  assign read_flush = merge_hit;

  always_ff @(posedge clk) begin
    if (phase == PH_REFIT) begin
      merge_state <= M_READ_J;
      merge_j     <= 8'd2;
      merge_count <= 5'd0;
    end else if (phase == PH_MERGE) begin
      if (merge_next) begin
        merge_state <= M_READ_J;
        merge_j     <= merge_j + 8'd1;
      end else begin
        case (merge_state)
          M_READ_J : merge_state <= M_WAIT_J;
          M_WAIT_J : begin
            if (read_done) begin
              merge_state <= M_STREAM;
              merge_i     <= 8'd1;
            end
          end
          M_STREAM : begin
            merge_i <= merge_i + 8'd1;
            if (merge_i == merge_j - 8'd1) begin
              merge_state <= M_DRAIN;
            end
          end
          default  : ;
        endcase
      end
      if (merge_hit) begin
        merge_count <= merge_count + 5'd1;
      end
    end
  end

  // ===============================================================
  // Scan for free labels
  // ===============================================================
  // The lowest free labels go first to the children of live split candidates in their order and
  // then to the free list, so one rising scan serves both.
  logic [8:0]            scan_count;
  logic                  list_clear;
  logic                  scan_done;
  logic                  scan_spawn;
  logic                  scan_take;
  logic                  scan_child;
  logic [2:0]            pending_index;
  logic                  pending_any;
  logic [8:0]            live_seen;
  logic [3:0]            child_total;
  logic [3:0]            child_index;
  logic [3:0]            child_entry;
  logic                  take_child;
  logic                  take_free;
  logic [2:0]            take_parent;
  logic [LABEL_BITS-1:0] take_label;

  always_comb begin
    pending_any   = 1'b0;
    pending_index = 3'd0;
    for (int k = SPLIT_PAIRS - 1; k >= 0; k--) begin
      if (candidate_pending[k]) begin
        pending_any   = 1'b1;
        pending_index = 3'(k);
      end
    end
  end

  assign list_clear = (phase_next == PH_LIST || phase_next == PH_SCAN) && (phase != phase_next);
  assign scan_spawn = (phase == PH_SCAN) && !pass_bit;
  assign scan_take  = read_done && (done_kind == K_SCAN) && !lane_live;
  assign scan_child = scan_take && scan_spawn && pending_any;
  assign scan_done  = (scan_count == 9'd256) && !read_busy && !take_child && !take_free;

  // A free label is entered in the tables one cycle after it is read, so that the choice between a child and
  // the free list does not reach every table entry in the same cycle.
  always_ff @(posedge clk) begin
    take_child  <= scan_child;
    take_free   <= scan_take && !scan_child;
    take_parent <= pending_index;
    take_label  <= done_label;
    if (rst) begin
      take_child <= 1'b0;
      take_free  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (list_clear) begin
      scan_count  <= 9'd1;
      live_seen   <= 9'd0;
      child_total <= 4'd0;
    end else if (phase == PH_LIST || phase == PH_SCAN) begin
      if (scan_count != 9'd256) begin
        scan_count <= scan_count + 9'd1;
      end
      if (read_done && lane_live) begin
        live_seen <= live_seen + 9'd1;
      end
      if (take_child) begin
        child_total <= child_total + 4'd1;
      end
    end
  end

  // Children
  always_ff @(posedge clk) begin
    if (phase == PH_SCAN) begin
      child_index <= 4'd0;
      child_entry <= 4'd0;
    end else if (phase == PH_CHILD) begin
      child_index <= child_index + 4'd1;
      if (candidate_served[child_index[2:0]]) begin
        child_entry <= child_entry + 4'd1;
      end
    end
  end

  // ===============================================================
  // Tables
  // ===============================================================
  logic tables_clear;

  assign tables_clear = (phase == PH_IDLE && pass_start && !pass_pass)
                        || (phase == PH_REFIT && label_done && label == 8'd255 && pass_bit);

  always_ff @(posedge clk) begin
    if (tables_clear) begin
      for (int k = 0; k < SPLIT_PAIRS; k++) begin
        split_table[k].valid <= 1'b0;
      end
      for (int k = 0; k < MERGE_PAIRS; k++) begin
        merge_table[k].valid <= 1'b0;
      end
    end
    if (merge_hit) begin
      merge_table[merge_count[3:0]].valid <= 1'b1;
      merge_table[merge_count[3:0]].from  <= merge_j;
      merge_table[merge_count[3:0]].into  <= distance_label[DISTANCE_DEPTH];
    end
    if (take_child) begin
      split_table[child_total[2:0]].valid  <= 1'b1;
      split_table[child_total[2:0]].parent <= candidate_label[take_parent];
      split_table[child_total[2:0]].child  <= take_label;
    end
    if (list_clear) begin
      free_count <= 4'd0;
    end else if (take_free && free_count != 4'd8) begin
      free_list[free_count[2:0]] <= take_label;
      free_count                 <= free_count + 4'd1;
    end
    if (phase == PH_SCAN && scan_done) begin
      live_count <= live_seen + 9'(child_total);
    end
    if (rst) begin
      for (int k = 0; k < SPLIT_PAIRS; k++) begin
        split_table[k].valid <= 1'b0;
      end
      for (int k = 0; k < MERGE_PAIRS; k++) begin
        merge_table[k].valid <= 1'b0;
      end
      for (int k = 0; k < NEW_ENTRIES; k++) begin
        free_list[k] <= LABEL_BITS'(k + 1);
      end
      free_count <= 4'd8;
      live_count <= 9'd0;
    end
  end

  // Candidate flags
  always_ff @(posedge clk) begin
    if (rst || phase == PH_WAIT) begin
      candidate_count <= 4'd0;
      for (int k = 0; k < SPLIT_PAIRS; k++) begin
        candidate_pending[k] <= 1'b0;
        candidate_served[k]  <= 1'b0;
      end
    end else begin
      if (candidate_record) begin
        candidate_count                          <= candidate_count + 4'd1;
        candidate_pending[candidate_count[2:0]] <= fit_live;
      end
      for (int k = 0; k < SPLIT_PAIRS; k++) begin
        if (merge_hit && k < candidate_count && candidate_label[k] == merge_j) begin
          candidate_pending[k] <= 1'b0;
        end
      end
      if (scan_child) begin
        candidate_pending[pending_index] <= 1'b0;
        candidate_served[pending_index]  <= 1'b1;
      end
    end
  end

  // ===============================================================
  // Phase sequence
  // ===============================================================
  logic copy_step;

  assign copy_step = (copy_count != 9'd0) || proj_idle;

  always_comb begin
    phase_next = phase;
    case (phase)
      // The sweep starts three cycles after the reset, when the zero sums have reached the moment write data.
      PH_SETTLE : if (settle_count == 2'd3 && proj_idle) phase_next = PH_SWEEP;
      PH_SWEEP  : if (sweep_count == 10'd511) phase_next = PH_IDLE;
      PH_IDLE   : if (pass_start) phase_next = pass_pass ? PH_START : PH_COPY;
      PH_COPY   : if (copy_count == 9'd258) phase_next = PH_LIST;
      PH_LIST   : if (scan_done) phase_next = PH_START;
      PH_START  : phase_next = PH_RUN;
      PH_RUN    : if (pass_end) phase_next = PH_WAIT;
      PH_WAIT   : if (proj_idle) phase_next = PH_REFIT;
      PH_REFIT  : if (label_done && label == 8'd255) phase_next = pass_bit ? PH_SCAN : PH_MERGE;
      PH_MERGE  : if (merge_done) phase_next = PH_SCAN;
      PH_SCAN   : if (scan_done) phase_next = pass_bit ? PH_IDLE : PH_CHILD;
      PH_CHILD  : if (child_index == 4'd7) phase_next = PH_IDLE;
      default   : phase_next = PH_SETTLE;
    endcase
  end

  always_ff @(posedge clk) begin
    phase       <= phase_next;
    datapath_on <= (phase_next == PH_LIST) || (phase_next == PH_WAIT) || (phase_next == PH_REFIT)
                   || (phase_next == PH_MERGE) || (phase_next == PH_SCAN) || (phase_next == PH_CHILD);
    seq_ready   <= (phase_next == PH_IDLE);
    sweeping    <= (phase_next == PH_SETTLE) || (phase_next == PH_SWEEP);
    refitting   <= (phase_next == PH_WAIT) || (phase_next == PH_REFIT) || (phase_next == PH_MERGE)
                   || (phase_next == PH_SCAN) || (phase_next == PH_CHILD);
    proj_start  <= (phase == PH_START);
    // The last history word of the copy is on the port while hist_free is high, and the projector may
    // read the history from the next cycle on.
    hist_free   <= (phase == PH_COPY) && (copy_count == 9'd256);
    if (phase == PH_SETTLE && settle_count != 2'd3) begin
      settle_count <= settle_count + 2'd1;
    end
    if (phase == PH_SWEEP) begin
      sweep_count <= sweep_count + 10'd1;
    end
    if (phase == PH_SWEEP && phase_next == PH_IDLE) begin
      sweep_done <= 1'b1;
    end
    if (phase == PH_IDLE && pass_start) begin
      pass_bit       <= pass_pass;
      pass_direction <= pass_dir;
      copy_count     <= 9'd0;
    end else if (phase == PH_COPY && copy_step) begin
      copy_count <= copy_count + 9'd1;
    end
    if (rst) begin
      phase        <= PH_SETTLE;
      datapath_on  <= 1'b0;
      seq_ready    <= 1'b0;
      sweeping     <= 1'b0;
      refitting    <= 1'b0;
      proj_start   <= 1'b0;
      hist_free    <= 1'b0;
      settle_count <= 2'd0;
      sweep_count  <= 10'd0;
      sweep_done     <= 1'b0;
      pass_direction <= 1'b0;
    end
  end

  // ===============================================================
  // Memory requests
  // ===============================================================
  typedef enum logic [1:0] {
    W_NULL,
    W_HISTORY,
    W_FIT,
    W_CHILD
  } write_data_t;

  logic                  lane_write;
  logic [LABEL_BITS-1:0] lane_address;
  write_data_t           write_data;
  logic                  moment_request;
  logic                  moment_write;
  logic                  history_request;
  logic                  history_write;
  logic                  history_select;
  logic [LABEL_BITS-1:0] history_address;
  logic                  window_sweep;
  logic                  merge_stream;
  model_t                fit_model;
  model_t                child_model;
  model_t                write_model;

  assign merge_stream = (merge_state == M_STREAM) && !merge_hit;

  always_comb begin
    read_issue       = 1'b0;
    read_issue_kind  = K_SCAN;
    read_issue_label = scan_count[7:0];
    lane_write       = 1'b0;
    lane_address     = 8'd0;
    write_data       = W_NULL;
    moment_request   = 1'b0;
    moment_write     = 1'b0;
    history_request  = 1'b0;
    history_write    = 1'b0;
    history_select   = pass_direction;
    history_address  = 8'd0;
    window_sweep     = 1'b0;
    case (phase)
      // Both histories share one port, so they take 256 cycles each and the sweep lasts 512.
      PH_SWEEP : begin
        lane_write      = !sweep_count[8];
        lane_address    = sweep_count[7:0];
        moment_request  = !sweep_count[8];
        moment_write    = 1'b1;
        window_sweep    = !sweep_count[8];
        history_request = 1'b1;
        history_write   = 1'b1;
        history_select  = sweep_count[8];
        history_address = sweep_count[7:0];
      end
      PH_COPY : begin
        lane_write      = (copy_count >= 9'd3);
        lane_address    = 8'(copy_count - 9'd3);
        write_data      = W_HISTORY;
        history_request = !copy_count[8] && copy_step;
        history_address = copy_count[7:0];
      end
      PH_LIST, PH_SCAN : begin
        read_issue       = (scan_count != 9'd256);
        read_issue_label = scan_count[7:0];
        lane_address     = scan_count[7:0];
      end
      PH_MERGE : begin
        read_issue       = (merge_state == M_READ_J) || merge_stream;
        read_issue_kind  = (merge_state == M_READ_J) ? K_MERGE_J : K_MERGE_I;
        read_issue_label = (merge_state == M_READ_J) ? merge_j : merge_i;
        lane_write       = merge_hit;
        lane_address     = (merge_state == M_STREAM && !merge_hit) ? merge_i : merge_j;
      end
      PH_CHILD : begin
        lane_write   = candidate_served[child_index[2:0]];
        lane_address = split_table[child_entry[2:0]].child;
        write_data   = W_CHILD;
      end
      PH_REFIT : begin
        lane_write      = label_done;
        lane_address    = label;
        write_data      = W_FIT;
        moment_request  = issue_fetch || label_done;
        moment_write    = label_done;
        history_request = (issue_fetch && step == R_FETCH_N) || (label_done && pass_bit);
        history_write   = label_done;
        history_address = label;
      end
      default : ;
    endcase
  end

  always_comb begin
    fit_model      = NULL_MODEL;
    if (fit_live) begin
      fit_model.live = 1'b1;
      fit_model.hist = hist;
      fit_model.res  = res;
      fit_model.a0   = a0;
      fit_model.a1   = a1;
      fit_model.a2   = a2;
      fit_model.a3   = a3;
      fit_model.a4   = a4;
      fit_model.a5   = a5;
    end
    child_model      = '0;
    child_model.live = 1'b1;
    child_model.a0   = PARAM_BITS'(candidate_mvx[child_index[2:0]]);
    child_model.a3   = PARAM_BITS'(candidate_mvy[child_index[2:0]]);
    case (write_data)
      W_HISTORY : write_model = history_read;
      W_FIT     : write_model = fit_model;
      W_CHILD   : write_model = child_model;
      default   : write_model = NULL_MODEL;
    endcase
  end

  // Request registers
  // The write data spans the whole row, so the west lanes, the east lanes and the history macros each take
  // their own copy of it.
  logic                  lane_first_q;
  logic                  lane_write_q;
  logic [LABEL_BITS-1:0] lane_address_q;
  logic [112:0]          write_model_q [2];
  logic [112:0]          history_model_q;

  always_ff @(posedge clk) begin
    lane_first_q     <= read_issue || lane_write;
    lane_write_q     <= lane_write;
    lane_address_q   <= lane_address;
    write_model_q[0] <= write_model[112:0];
    write_model_q[1] <= write_model[112:0];
    history_model_q  <= write_model[112:0];
    seq_mom_en      <= moment_request;
    seq_mom_we      <= moment_write;
    hist_en         <= history_request;
    hist_we         <= history_write;
    hist_sel        <= history_select;
    hist_addr       <= history_address;
    sweep_we        <= window_sweep;
    if (rst) begin
      lane_first_q <= 1'b0;
      lane_write_q <= 1'b0;
      seq_mom_en   <= 1'b0;
      hist_en      <= 1'b0;
      sweep_we     <= 1'b0;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane_port
    assign seq_en[k]    = (k == 0) ? lane_first_q : lane_write_q;
    assign seq_addr[k]  = lane_address_q;
    assign seq_wdata[k] = model_t'({15'd0, write_model_q[k / (LANES / 2)]});
  end

  assign seq_we       = lane_write_q;
  assign hist_wdata   = model_t'({15'd0, history_model_q});
  assign seq_mom_addr = lane_address_q;
  assign sweep_addr   = lane_address_q;

  // ===============================================================
  // Events
  // ===============================================================
  always_ff @(posedge clk) begin
    ev_split     <= scan_child;
    ev_merge     <= merge_hit;
    ev_pass_done <= (phase == PH_RUN) && pass_end;
    if (rst) begin
      ev_split     <= 1'b0;
      ev_merge     <= 1'b0;
      ev_pass_done <= 1'b0;
    end
  end

  // ===============================================================
  // Assertions
  // ===============================================================
  a_start_when_idle : assert property (@(posedge clk) disable iff (rst !== 1'b0) pass_start |-> (phase == PH_IDLE));
  a_end_when_run    : assert property (@(posedge clk) disable iff (rst !== 1'b0) pass_end |-> (phase == PH_RUN));
  a_history_idle    : assert property (@(posedge clk) disable iff (rst !== 1'b0) hist_en |-> proj_idle);
  a_lane_single     : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_issue && lane_write));
  a_divider_done    : assert property (@(posedge clk) disable iff (rst !== 1'b0) label_done |-> !divider_busy);

endmodule
