// ---------------------------------------------------------------
// sgt_top.sv  segment tracker top level
// ---------------------------------------------------------------

module sgt_top
  import sgt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         mf_valid,
  input  logic [63:0]  mf_data,
  output logic         mf_ready,

  output logic         lf_valid,
  output logic [39:0]  lf_data,
  input  logic         lf_ready,

  input  logic         lmi_valid,
  input  logic [127:0] lmi_data,
  output logic         lmi_ready,

  output logic         lmo_valid,
  output logic [127:0] lmo_data,
  input  logic         lmo_ready,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Output queue sizes and the credits that cover them, the output register included
  localparam int LF_DEPTH    = 32;
  localparam int LMO_DEPTH   = 2;
  localparam int LF_CREDITS  = LF_DEPTH + 1;
  localparam int LMO_CREDITS = LMO_DEPTH + 1;

  // The chains are stitched after placement, which rewires these outputs.
  assign scan_out = '0;

  // ===============================================================
  // Resets
  // ===============================================================
  logic rst_port;
  logic rst;
  logic prst_port;
  logic prst;
  logic prst_core_port;
  logic prst_core;

  sgt_reset_sync u_reset_core (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst_port  (rst_port),
    .rst       (rst)
  );

  sgt_reset_sync u_reset_apb (
    .clk       (pclk),
    .rst_n_pin (presetn),
    .rst_port  (prst_port),
    .rst       (prst)
  );

  // The APB reset as the core sees it, which clears only the START acknowledge
  sgt_reset_sync u_reset_apb_core (
    .clk       (clk),
    .rst_n_pin (presetn),
    .rst_port  (prst_core_port),
    .rst       (prst_core)
  );

  // ===============================================================
  // Field input and block delay line
  // ===============================================================
  config_t cfg;
  config_t pass_cfg;
  logic    streams_open;
  logic    seq_ready;
  logic    cand_ready;
  logic    lf_free;
  logic    lmo_ok;
  logic    pass_start;
  logic    pass_pass;
  logic    pass_dir;
  events_t events;

  block_t  blk_s       [STAGE_DECIDED+1];
  logic    blk_valid_s [STAGE_DECIDED+1];

  sgt_field_in #(
    .LF_CREDITS  (LF_CREDITS),
    .LMO_CREDITS (LMO_CREDITS)
  ) u_field_in (
    .clk           (clk),
    .rst_port      (rst_port),
    .rst           (rst),
    .mf_valid      (mf_valid),
    .mf_data       (mf_data),
    .mf_ready      (mf_ready),
    .cfg           (cfg),
    .streams_open  (streams_open),
    .seq_ready     (seq_ready),
    .cand_ready    (cand_ready),
    .lf_free       (lf_free),
    .lmo_ok        (lmo_ok),
    .blk_valid     (blk_valid_s[0]),
    .blk           (blk_s[0]),
    .pass_cfg      (pass_cfg),
    .pass_start    (pass_start),
    .pass_pass     (pass_pass),
    .pass_dir      (pass_dir),
    .ev_sof_error  (events.sof_error),
    .ev_unreliable (events.unreliable)
  );

  // Central delay line
  for (genvar k = 1; k <= STAGE_DECIDED; k++) begin : g_stage
    always_ff @(posedge clk) begin
      blk_s[k] <= blk_s[k-1];
      if (rst) begin
        blk_valid_s[k] <= 1'b0;
      end else begin
        blk_valid_s[k] <= blk_valid_s[k-1];
      end
    end
  end

  // ===============================================================
  // Registers
  // ===============================================================
  logic       sweep_done;
  logic       sweeping;
  logic       refitting;
  logic [8:0] live_count;

  sgt_apb_regs u_apb_regs (
    .pclk          (pclk),
    .prst_port     (prst_port),
    .prst          (prst),
    .clk           (clk),
    .rst           (rst),
    .prst_core     (prst_core),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .events        (events),
    .live_count    (live_count),
    .sweeping      (sweeping),
    .refitting     (refitting),
    .pass          (pass_pass),
    .dir           (pass_dir),
    .sweep_done    (sweep_done),
    .core_in_reset (rst),
    .cfg           (cfg),
    .streams_open  (streams_open)
  );

  // ===============================================================
  // Sequencer
  // ===============================================================
  logic                  pass_end;
  logic                  proj_idle;
  logic                  proj_start;
  logic                  hist_free;
  logic                  seq_en       [LANES];
  logic                  seq_we;
  logic [7:0]            seq_addr     [LANES];
  model_t                seq_wdata    [LANES];
  model_t                seq_rdata    [LANES];
  logic                  seq_mom_en;
  logic                  seq_mom_we;
  logic [7:0]            seq_mom_addr;
  logic [511:0]          seq_mom_rdata0;
  logic [511:0]          seq_mom_rdata1;
  logic                  hist_en;
  logic                  hist_we;
  logic                  hist_sel;
  logic [7:0]            hist_addr;
  model_t                hist_wdata;
  model_t                hist_rdata;
  logic                  sweep_we;
  logic [7:0]            sweep_addr;
  logic [LABEL_BITS-1:0] free_list    [NEW_ENTRIES];
  logic [3:0]            free_count;
  split_pair_t           split_table  [SPLIT_PAIRS];
  merge_pair_t           merge_table  [MERGE_PAIRS];

  sgt_sequencer u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .pass_pass      (pass_pass),
    .pass_dir       (pass_dir),
    .pass_cfg       (pass_cfg),
    .pass_end       (pass_end),
    .proj_idle      (proj_idle),
    .seq_ready      (seq_ready),
    .sweep_done     (sweep_done),
    .sweeping       (sweeping),
    .refitting      (refitting),
    .proj_start     (proj_start),
    .hist_free      (hist_free),
    .seq_en         (seq_en),
    .seq_we         (seq_we),
    .seq_addr       (seq_addr),
    .seq_wdata      (seq_wdata),
    .seq_rdata      (seq_rdata),
    .seq_mom_en     (seq_mom_en),
    .seq_mom_we     (seq_mom_we),
    .seq_mom_addr   (seq_mom_addr),
    .seq_mom_rdata0 (seq_mom_rdata0),
    .seq_mom_rdata1 (seq_mom_rdata1),
    .hist_en        (hist_en),
    .hist_we        (hist_we),
    .hist_sel       (hist_sel),
    .hist_addr      (hist_addr),
    .hist_wdata     (hist_wdata),
    .hist_rdata     (hist_rdata),
    .sweep_we       (sweep_we),
    .sweep_addr     (sweep_addr),
    .free_list      (free_list),
    .free_count     (free_count),
    .split_table    (split_table),
    .merge_table    (merge_table),
    .ev_split       (events.split),
    .ev_merge       (events.merge),
    .ev_pass_done   (events.pass_done),
    .live_count     (live_count)
  );

  // ===============================================================
  // Projector and window
  // ===============================================================
  logic         cand_rd_en   [4];
  logic [7:0]   cand_rd_addr [4];
  logic [127:0] cand_rd_data [4];
  logic [8:0]   cand_fetch_row;
  logic         drow_we;
  logic [8:0]   drow_row;
  logic [4:0]   drow_word;
  logic [127:0] drow_data;
  logic [8:0]   drow_written_row;
  logic [4:0]   drow_written_words;
  logic         proj_req;
  logic         proj_we;
  logic [1:0]   proj_bank;
  logic [7:0]   proj_addr;
  logic [127:0] proj_wdata;
  logic         proj_grant;
  logic [127:0] proj_rdata;
  logic [8:0]   proj_rows_done;
  logic         proj_done;

  sgt_projector u_projector (
    .clk            (clk),
    .rst_port       (rst_port),
    .rst            (rst),
    .lmi_valid      (lmi_valid),
    .lmi_data       (lmi_data),
    .lmi_ready      (lmi_ready),
    .pass_cfg       (pass_cfg),
    .pass_start     (pass_start),
    .proj_start     (proj_start),
    .hist_free      (hist_free),
    .pass           (pass_pass),
    .dir            (pass_dir),
    .merge_table    (merge_table),
    .cand_fetch_row (cand_fetch_row),
    .proj_req       (proj_req),
    .proj_we        (proj_we),
    .proj_bank      (proj_bank),
    .proj_addr      (proj_addr),
    .proj_wdata     (proj_wdata),
    .proj_grant     (proj_grant),
    .proj_rdata     (proj_rdata),
    .hist_en        (hist_en),
    .hist_we        (hist_we),
    .hist_sel       (hist_sel),
    .hist_addr      (hist_addr),
    .hist_wdata     (hist_wdata),
    .hist_rdata     (hist_rdata),
    .proj_rows_done (proj_rows_done),
    .proj_done      (proj_done),
    .proj_idle      (proj_idle),
    .ev_dropped     (events.dropped)
  );

  sgt_window u_window (
    .clk                (clk),
    .rst                (rst),
    .pass_start         (pass_start),
    .cand_rd_en         (cand_rd_en),
    .cand_rd_addr       (cand_rd_addr),
    .cand_rd_data       (cand_rd_data),
    .drow_we            (drow_we),
    .drow_row           (drow_row),
    .drow_word          (drow_word),
    .drow_data          (drow_data),
    .drow_written_row   (drow_written_row),
    .drow_written_words (drow_written_words),
    .proj_req           (proj_req),
    .proj_we            (proj_we),
    .proj_bank          (proj_bank),
    .proj_addr          (proj_addr),
    .proj_wdata         (proj_wdata),
    .proj_grant         (proj_grant),
    .proj_rdata         (proj_rdata),
    .sweep_we           (sweep_we),
    .sweep_addr         (sweep_addr)
  );

  // ===============================================================
  // Candidates
  // ===============================================================
  logic                  cand_valid_s3 [LANES];
  logic [LABEL_BITS-1:0] cand_label_s3 [LANES];

  sgt_candidates u_candidates (
    .clk                (clk),
    .rst                (rst),
    .pass_start         (pass_start),
    .blk_valid          (blk_valid_s[0]),
    .blk                (blk_s[0]),
    .pass_cfg           (pass_cfg),
    .pass               (pass_pass),
    .split_table        (split_table),
    .cand_rd_en         (cand_rd_en),
    .cand_rd_addr       (cand_rd_addr),
    .cand_rd_data       (cand_rd_data),
    .drow_written_row   (drow_written_row),
    .drow_written_words (drow_written_words),
    .proj_rows_done     (proj_rows_done),
    .proj_done          (proj_done),
    .cand_fetch_row     (cand_fetch_row),
    .cand_valid         (cand_valid_s3),
    .cand_label         (cand_label_s3),
    .cand_ready         (cand_ready)
  );

  // ===============================================================
  // Lanes
  // ===============================================================
  // Two transport stages carry the labels from the candidate unit to the lanes, and one carries the scores
  // back to the selection point.
  logic [LANES-1:0]                 cand_valid_s4;
  logic [LANES-1:0][LABEL_BITS-1:0] cand_label_s4;
  logic [LANES-1:0]                 cand_valid_s5;
  logic [LANES-1:0][LABEL_BITS-1:0] cand_label_s5;
  new_entry_t                       new_entries   [NEW_ENTRIES];
  logic                             entry_visible [NEW_ENTRIES];
  score_t                           score_s10     [LANES];
  score_t                           score_s11     [LANES];

  // The sequencer's requests are registered once more beside each lane, so that every model macro input
  // comes from a register next to it. Only the spare bits of a model word are always zero, and they get no
  // register. The sequencer reads back from lane 0 alone, and that read data is registered beside the lane.
  logic [LANES-1:0]                 lane_seq_en;
  logic [LANES-1:0]                 lane_seq_we;
  logic [LANES-1:0][7:0]            lane_seq_addr;
  logic [LANES-1:0][112:0]          lane_seq_wdata;
  model_t                           lane_seq_rdata [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    always_ff @(posedge clk) begin
      cand_label_s4[i] <= cand_label_s3[i];
      cand_label_s5[i] <= cand_label_s4[i];
      score_s11[i]     <= score_s10[i];
      if (rst) begin
        cand_valid_s4[i]   <= 1'b0;
        cand_valid_s5[i]   <= 1'b0;
        score_s11[i].valid <= 1'b0;
      end else begin
        cand_valid_s4[i] <= cand_valid_s3[i];
        cand_valid_s5[i] <= cand_valid_s4[i];
      end
    end

    // Sequencer port
    always_ff @(posedge clk) begin
      lane_seq_we[i]    <= seq_we;
      lane_seq_addr[i]  <= seq_addr[i];
      lane_seq_wdata[i] <= seq_wdata[i][112:0];
      if (rst) begin
        lane_seq_en[i] <= 1'b0;
      end else begin
        lane_seq_en[i] <= seq_en[i];
      end
    end

    sgt_lane u_lane (
      .clk           (clk),
      .rst           (rst),
      .cand_valid    (cand_valid_s5[i]),
      .cand_label    (cand_label_s5[i]),
      .blk           (blk_s[STAGE_LANE_IN]),
      .new_entries   (new_entries),
      .entry_visible (entry_visible),
      .seq_en        (lane_seq_en[i]),
      .seq_we        (lane_seq_we[i]),
      .seq_addr      (lane_seq_addr[i]),
      .seq_wdata     (model_t'({15'd0, lane_seq_wdata[i]})),
      .seq_rdata     (lane_seq_rdata[i]),
      .score         (score_s10[i])
    );

    if (i == 0) begin : g_read_back
      always_ff @(posedge clk) begin
        seq_rdata[i] <= lane_seq_rdata[i];
      end
    end else begin : g_no_read_back
      assign seq_rdata[i] = lane_seq_rdata[i];
    end
  end

  // ===============================================================
  // Selection, decision and new labels
  // ===============================================================
  score_t     best_s14;
  score_t     second_s14;
  decision_t  decision_s16;
  logic       alloc_valid;
  logic [2:0] alloc_index;
  logic [LABEL_BITS-1:0]      alloc_label;
  logic signed [VEC_BITS-1:0] alloc_vx;
  logic signed [VEC_BITS-1:0] alloc_vy;

  sgt_select u_select (
    .clk        (clk),
    .rst        (rst),
    .lane_score (score_s11),
    .best       (best_s14),
    .second     (second_s14)
  );

  sgt_neighbor u_neighbor (
    .clk          (clk),
    .rst          (rst),
    .best         (best_s14),
    .second       (second_s14),
    .blk_valid    (blk_valid_s[STAGE_SEL_OUT]),
    .blk          (blk_s[STAGE_SEL_OUT]),
    .pass_cfg     (pass_cfg),
    .free_list    (free_list),
    .free_count   (free_count),
    .pass_start   (pass_start),
    .decision     (decision_s16),
    .alloc_valid  (alloc_valid),
    .alloc_index  (alloc_index),
    .alloc_label  (alloc_label),
    .alloc_vx     (alloc_vx),
    .alloc_vy     (alloc_vy),
    .ev_allocated (events.allocated),
    .ev_continued (events.continued),
    .ev_refused   (events.refused),
    .ev_unlabeled (events.unlabeled)
  );

  sgt_new_models u_new_models (
    .clk           (clk),
    .rst           (rst),
    .clear         (pass_start),
    .alloc_valid   (alloc_valid),
    .alloc_index   (alloc_index),
    .alloc_label   (alloc_label),
    .alloc_vx      (alloc_vx),
    .alloc_vy      (alloc_vy),
    .blk_s16       (blk_s[STAGE_DECIDED]),
    .blk_valid_s4  (blk_valid_s[STAGE_LANE_IN-1]),
    .blk_s4        (blk_s[STAGE_LANE_IN-1]),
    .new_entries   (new_entries),
    .entry_visible (entry_visible)
  );

  // ===============================================================
  // Moments and field output
  // ===============================================================
  sgt_moments u_moments (
    .clk            (clk),
    .rst            (rst),
    .blk_s14        (blk_s[STAGE_SEL_OUT]),
    .blk_valid_s14  (blk_valid_s[STAGE_SEL_OUT]),
    .decision       (decision_s16),
    .blk_s16        (blk_s[STAGE_DECIDED]),
    .seq_mom_en     (seq_mom_en),
    .seq_mom_we     (seq_mom_we),
    .seq_mom_addr   (seq_mom_addr),
    .seq_mom_rdata0 (seq_mom_rdata0),
    .seq_mom_rdata1 (seq_mom_rdata1),
    .pass_end       (pass_end)
  );

  sgt_field_out #(
    .LF_DEPTH  (LF_DEPTH),
    .LMO_DEPTH (LMO_DEPTH)
  ) u_field_out (
    .clk       (clk),
    .rst       (rst),
    .decision  (decision_s16),
    .blk_s16   (blk_s[STAGE_DECIDED]),
    .pass_cfg  (pass_cfg),
    .lf_valid  (lf_valid),
    .lf_data   (lf_data),
    .lf_ready  (lf_ready),
    .lmo_valid (lmo_valid),
    .lmo_data  (lmo_data),
    .lmo_ready (lmo_ready),
    .lf_free   (lf_free),
    .lmo_ok    (lmo_ok),
    .drow_we   (drow_we),
    .drow_row  (drow_row),
    .drow_word (drow_word),
    .drow_data (drow_data)
  );

endmodule
