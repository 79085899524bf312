// ---------------------------------------------------------------
// sgt_apb_regs.sv  APB registers, counters and clock crossings
// ---------------------------------------------------------------

module sgt_apb_regs
  import sgt_pkg::*;
(
  input  logic        pclk,
  input  logic        prst_port,
  input  logic        prst,
  input  logic        clk,
  input  logic        rst,
  input  logic        prst_core,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  events_t     events,
  input  logic [8:0]  live_count,
  input  logic        sweeping,
  input  logic        refitting,
  input  logic        pass,
  input  logic        dir,
  input  logic        sweep_done,
  input  logic        core_in_reset,

  output config_t     cfg,
  output logic        streams_open
);

  // Word offsets
  localparam logic [9:0] WORD_ID         = 10'h000;
  localparam logic [9:0] WORD_CONTROL    = 10'h001;
  localparam logic [9:0] WORD_STATUS     = 10'h002;
  localparam logic [9:0] WORD_FIELD_SIZE = 10'h003;
  localparam logic [9:0] WORD_LABEL      = 10'h004;
  localparam logic [9:0] WORD_CONFIDENCE = 10'h005;
  localparam logic [9:0] WORD_REFIT      = 10'h006;
  localparam logic [9:0] WORD_SPLIT      = 10'h007;
  localparam logic [9:0] WORD_MERGE      = 10'h008;
  localparam logic [9:0] WORD_PASSES     = 10'h010;
  localparam logic [9:0] WORD_LIVE       = 10'h01a;

  localparam logic [31:0] ID_VALUE = {16'h5347, 8'h01, 8'(LANES)};
  localparam int          COUNTERS = 10;

  localparam config_t CONFIG_RESET = '{
    width:          11'd1920,
    height:         11'd1080,
    accept:         8'd64,
    penalty:        8'd8,
    new_distance:   12'd16,
    match_limit:    8'd255,
    min_count:      16'd4,
    split_residual: 8'd255,
    split_count:    16'd64,
    merge_distance: 16'd0
  };

  // ===============================================================
  // Crossings into pclk
  // ===============================================================
  // These follow the core's state and need no reset of their own.
  logic core_ack;
  logic core_ack_seen;
  logic start_taken;
  logic start_taken_seen;
  logic core_reset_seen;
  logic running_seen;
  logic sweeping_seen;
  logic refitting_seen;
  logic pass_seen;
  logic dir_seen;

  sgt_sync u_sync_ack       (.clk(pclk), .rst(1'b0), .d(core_ack),      .q(core_ack_seen));
  sgt_sync u_sync_taken     (.clk(pclk), .rst(1'b0), .d(start_taken),   .q(start_taken_seen));
  sgt_sync u_sync_reset     (.clk(pclk), .rst(1'b0), .d(core_in_reset), .q(core_reset_seen));
  sgt_sync u_sync_running   (.clk(pclk), .rst(1'b0), .d(streams_open),  .q(running_seen));
  sgt_sync u_sync_sweeping  (.clk(pclk), .rst(1'b0), .d(sweeping),      .q(sweeping_seen));
  sgt_sync u_sync_refitting (.clk(pclk), .rst(1'b0), .d(refitting),     .q(refitting_seen));
  sgt_sync u_sync_pass      (.clk(pclk), .rst(1'b0), .d(pass),          .q(pass_seen));
  sgt_sync u_sync_dir       (.clk(pclk), .rst(1'b0), .d(dir),           .q(dir_seen));

  // ===============================================================
  // Address decode
  // ===============================================================
  logic [9:0] word;
  logic       is_config;
  logic       is_core;
  logic       is_known;
  logic       is_read_only;
  logic       size_ok;
  logic       refused;

  assign word         = apb_paddr[11:2];
  assign is_config    = (word >= WORD_FIELD_SIZE) & (word <= WORD_MERGE);
  assign is_core      = (word >= WORD_PASSES) & (word <= WORD_LIVE);
  assign is_known     = (word <= WORD_MERGE) | is_core;
  assign is_read_only = (word == WORD_ID) | (word == WORD_STATUS) | is_core;

  assign size_ok = (apb_pwdata[10:0] != 11'd0) & (apb_pwdata[10:0] <= 11'd1920) &
                   (apb_pwdata[26:16] != 11'd0) & (apb_pwdata[26:16] <= 11'd1080);

  assign refused = ~is_known | (apb_pwrite & is_read_only) |
                   (apb_pwrite & (word == WORD_FIELD_SIZE) & ~size_ok);

  // ===============================================================
  // Register file in pclk
  // ===============================================================
  config_t     regs;
  logic        start_request;
  logic        start_pending;
  logic        start_held;
  logic        cfg_strobe;
  logic        commit;
  logic [31:0] status;
  logic [31:0] local_data;

  assign commit = apb_psel & apb_penable & apb_pready & apb_pwrite & ~apb_pslverr;

  assign status = {25'd0, start_held, dir_seen, pass_seen, core_reset_seen, refitting_seen, sweeping_seen,
                   running_seen};

  always_comb begin
    case (word)
      WORD_ID:         local_data = ID_VALUE;
      WORD_STATUS:     local_data = status;
      WORD_FIELD_SIZE: local_data = {5'd0, regs.height, 5'd0, regs.width};
      WORD_LABEL:      local_data = {4'd0, regs.new_distance, regs.penalty, regs.accept};
      WORD_CONFIDENCE: local_data = {24'd0, regs.match_limit};
      WORD_REFIT:      local_data = {16'd0, regs.min_count};
      WORD_SPLIT:      local_data = {regs.split_count, 8'd0, regs.split_residual};
      WORD_MERGE:      local_data = {16'd0, regs.merge_distance};
      default:         local_data = 32'd0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      regs <= CONFIG_RESET;
    end else if (commit) begin
      case (word)
        WORD_FIELD_SIZE: begin
          regs.width  <= apb_pwdata[10:0];
          regs.height <= apb_pwdata[26:16];
        end
        WORD_LABEL: begin
          regs.accept       <= apb_pwdata[7:0];
          regs.penalty      <= apb_pwdata[15:8];
          regs.new_distance <= apb_pwdata[27:16];
        end
        WORD_CONFIDENCE: begin
          regs.match_limit <= apb_pwdata[7:0];
        end
        WORD_REFIT: begin
          regs.min_count <= apb_pwdata[15:0];
        end
        WORD_SPLIT: begin
          regs.split_residual <= apb_pwdata[7:0];
          regs.split_count    <= apb_pwdata[31:16];
        end
        WORD_MERGE: begin
          regs.merge_distance <= apb_pwdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // START request and strobe
  // A START toggles the request, and it stays pending until the core's own toggle, which only the core
  // changes when it takes a START, comes back equal. A START written while one is pending is the same START.
  // STATUS shows a pending START only while the streams are closed, where it waits for the sweep; with the
  // streams open the core takes it and nothing changes.
  assign start_pending = start_request ^ start_taken_seen;
  assign start_held    = start_pending & ~running_seen;

  always_ff @(posedge pclk) begin
    if (prst) begin
      start_request <= 1'b0;
      cfg_strobe    <= 1'b0;
    end else begin
      cfg_strobe <= commit & is_config;
      if (commit & (word == WORD_CONTROL) & apb_pwdata[0] & ~start_pending) begin
        start_request <= ~start_request;
      end
    end
  end

  // ===============================================================
  // Transfer control
  // ===============================================================
  typedef enum logic [2:0] {
    IDLE,
    CORE_WAIT,
    CORE_RELEASE,
    FLUSH
  } apb_state_t;

  apb_state_t state;
  logic       core_req;
  logic [3:0] core_sel;
  logic [1:0] flush_count;
  logic [31:0] core_data;
  logic       start;
  logic       core_fetch;
  logic       core_answer;
  logic       respond;

  assign start       = apb_psel & ~apb_pready & (state == IDLE);
  assign core_fetch  = start & is_core & ~apb_pwrite & ~core_reset_seen;
  assign core_answer = (state == CORE_WAIT) & (core_ack_seen | core_reset_seen);
  assign respond     = (start & ~core_fetch) | core_answer;

  // After an abort or an APB reset the acknowledge may still rise once from the old request, so the slave
  // waits three cycles before it trusts a low acknowledge again.
  always_ff @(posedge pclk) begin
    if (prst) begin
      state       <= FLUSH;
      core_req    <= 1'b0;
      flush_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (core_fetch) begin
            state    <= CORE_WAIT;
            core_req <= 1'b1;
          end
        end
        CORE_WAIT: begin
          if (core_ack_seen) begin
            state    <= CORE_RELEASE;
            core_req <= 1'b0;
          end else if (core_reset_seen) begin
            state       <= FLUSH;
            core_req    <= 1'b0;
            flush_count <= 2'd0;
          end
        end
        CORE_RELEASE: begin
          if (!core_ack_seen) begin
            state <= IDLE;
          end
        end
        default: begin
          flush_count <= flush_count + 2'd1;
          if (flush_count == 2'd2) begin
            state <= CORE_RELEASE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (core_fetch) begin
      core_sel <= word[3:0];
    end
  end

  // Response registers
  always_ff @(posedge pclk) begin
    if (prst_port) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= respond;
      if (respond) begin
        apb_pslverr <= core_answer ? ~core_ack_seen : refused | (is_core & core_reset_seen);
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (core_answer) begin
      apb_prdata <= core_ack_seen ? core_data : 32'd0;
    end else if (respond) begin
      apb_prdata <= (refused | apb_pwrite) ? 32'd0 : local_data;
    end
  end

  // ===============================================================
  // Crossings into clk
  // ===============================================================
  logic strobe_core;
  logic strobe_last;
  logic start_core;
  logic req_core;

  sgt_sync u_sync_strobe (.clk(clk), .rst(rst), .d(cfg_strobe),    .q(strobe_core));
  sgt_sync u_sync_start  (.clk(clk), .rst(1'b0), .d(start_request), .q(start_core));
  sgt_sync u_sync_req    (.clk(clk), .rst(rst), .d(core_req),      .q(req_core));

  // A strobe lasts one pclk cycle, so clk must run at least twice as fast as pclk to sample it. The
  // registers hold until the next write ends, after the copy. The copy also runs through the core reset,
  // so the core leaves reset with the registers as they are then.
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_last <= 1'b0;
    end else begin
      strobe_last <= strobe_core;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | (strobe_core & ~strobe_last)) begin
      cfg <= regs;
    end
  end

  // START taken by the core
  // The core takes a START only out of reset and after its sweep, and the core reset leaves the toggle
  // alone: a START taken before a core reset is not taken again, and one that meets the reset waits for
  // the sweep. Only the APB reset, seen in clk, clears it, as it clears the request. The request may still
  // read 1 after a short APB reset has ended here, so no START is taken until it has been seen at 0.
  logic start_new;
  logic start_take;
  logic request_stale;

  assign start_new  = start_core ^ start_taken;
  assign start_take = start_new & ~request_stale & ~prst_core & ~rst & sweep_done;

  always_ff @(posedge clk) begin
    if (prst_core) begin
      start_taken   <= 1'b0;
      request_stale <= 1'b1;
    end else begin
      if (start_take) begin
        start_taken <= start_core;
      end
      if (!start_core) begin
        request_stale <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      streams_open <= 1'b0;
    end else if (start_take) begin
      streams_open <= 1'b1;
    end
  end

  // ===============================================================
  // Event counters
  // ===============================================================
  logic [31:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] event_bits;

  assign event_bits = {events.sof_error, events.merge, events.split, events.dropped, events.unreliable,
                       events.unlabeled, events.refused, events.continued, events.allocated, events.pass_done};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        counter[i] <= 32'd0;
      end else if (event_bits[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // ===============================================================
  // Counter read in clk
  // ===============================================================
  logic       fetch;
  logic [3:0] fetch_sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch    <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      fetch <= req_core & ~core_ack & ~fetch;
      if (fetch) begin
        core_ack <= 1'b1;
      end else if (!req_core) begin
        core_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_core & ~core_ack & ~fetch) begin
      fetch_sel <= core_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      if (fetch_sel < 4'(COUNTERS)) begin
        core_data <= counter[fetch_sel];
      end else begin
        core_data <= {23'd0, live_count};
      end
    end
  end

endmodule
