// ---------------------------------------------------------------
// sgt_tb.sv  self-checking top-level testbench of sgt_top
// ---------------------------------------------------------------

// ---------------------------------------------------------------
// Stream source with random gaps
// ---------------------------------------------------------------

module sgt_tb_source #(
  parameter int WIDTH  = 64,
  parameter int DEPTH  = 1024,
  parameter int PASSES = 64
) (
  input  logic             clk,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  input  logic             ready
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [WIDTH-1:0] words [DEPTH];

  // Inputs change on the falling edge and outputs of the design on the rising one, so every
  // sample taken here is stable. Values read by other processes are written nonblocking.
  logic             valid_q           = 1'b0;
  logic [WIDTH-1:0] data_q            = '0;
  logic             offered           = 1'b0;
  logic             ready_seen        = 1'b0;
  bit               running           = 1'b0;
  bit               restart_requested = 1'b0;
  int unsigned      count             = 0;
  int unsigned      sent              = 0;
  int unsigned      sent_words        = 0;
  int unsigned      gap_rate          = 0;
  int unsigned      long_rate         = 0;
  int unsigned      gap_left          = 0;
  int unsigned      pass_words        = 0;
  int unsigned      hold_at           = 0;
  int unsigned      hold_cycles       = 0;
  logic [31:0]      state             = 32'h1;
  longint unsigned  cycle             = 0;
  longint unsigned  first_cycle       = 0;

  // Transfer cycles of the first, third and last word of each pass
  longint unsigned  pass_first [PASSES];
  longint unsigned  pass_third [PASSES];
  longint unsigned  pass_last  [PASSES];

  assign valid = valid_q;
  assign data  = data_q;

  function automatic logic [31:0] draw();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned gap_length();
    if (draw() % 256 < long_rate)
      return 2 + draw() % 31;
    return 1;
  endfunction

  function automatic void load(string path, int unsigned length);
    count = length;
    if (length > 0)
      $readmemh(path, words, 0, length - 1);
  endfunction

  // Gap rates are per 256 cycles and per 256 gaps. One hold of hold_length cycles comes before
  // word hold_word, none when hold_length is 0.
  function automatic void start(int unsigned rate, int unsigned long_share, logic [31:0] seed,
                                int unsigned words_per_pass, int unsigned hold_word, int unsigned hold_length);
    gap_rate          = rate;
    long_rate         = long_share;
    state             = (seed == 0) ? 32'h1 : seed;
    pass_words        = words_per_pass;
    hold_at           = hold_word;
    hold_cycles       = hold_length;
    restart_requested = 1'b1;
  endfunction

  always @(negedge clk) begin
    cycle = cycle + 1;

    // Transfer on the edge just passed
    if (offered && ready_seen) begin
      if (sent == 0)
        first_cycle = cycle;
      if (pass_words > 0 && sent / pass_words < PASSES) begin
        if (sent % pass_words == 0)
          pass_first[sent / pass_words] = cycle;
        if (sent % pass_words == 2)
          pass_third[sent / pass_words] = cycle;
        if (sent % pass_words == pass_words - 1)
          pass_last[sent / pass_words] = cycle;
      end
      sent = sent + 1;
    end

    // A restart drops the word still waiting
    if (restart_requested) begin
      restart_requested = 1'b0;
      running           = 1'b1;
      sent              = 0;
      gap_left          = 0;
      offered           = 1'b0;
    end

    // Next word or gap
    if (!(offered && !ready_seen)) begin
      offered = 1'b0;
      if (running && sent < count) begin
        if (hold_cycles > 0 && sent == hold_at) begin
          gap_left    = hold_cycles - 1;
          hold_cycles = 0;
        end
        else if (gap_left > 0)
          gap_left = gap_left - 1;
        else if (draw() % 256 < gap_rate)
          gap_left = gap_length() - 1;
        else begin
          offered = 1'b1;
          data_q <= words[sent];
        end
      end
    end

    ready_seen = (ready === 1'b1);
    valid_q    <= offered;
    sent_words <= sent;
  end

endmodule

// ---------------------------------------------------------------
// Stream sink with random gaps and word checks
// ---------------------------------------------------------------

module sgt_tb_sink #(
  parameter int    WIDTH = 40,
  parameter int    DEPTH = 1024,
  parameter string NAME  = "stream"
) (
  input  logic             clk,
  input  logic             valid,
  input  logic [WIDTH-1:0] data,
  output logic             ready,
  input  logic             armed,
  input  logic             exempt
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORTS = 4;

  logic [WIDTH-1:0] words [DEPTH];

  logic             ready_q           = 1'b1;
  logic             ready_now         = 1'b1;
  logic             taken             = 1'b0;
  logic             waiting           = 1'b0;
  logic [WIDTH-1:0] waiting_data      = '0;
  bit               running           = 1'b0;
  bit               restart_requested = 1'b0;
  int unsigned      count             = 0;
  int unsigned      received          = 0;
  int unsigned      received_words    = 0;
  int unsigned      errors            = 0;
  int unsigned      gap_rate          = 0;
  int unsigned      long_rate         = 0;
  int unsigned      gap_left          = 0;
  int unsigned      hold_at           = 0;
  int unsigned      hold_cycles       = 0;
  bit               holding           = 1'b0;
  bit               holding_q         = 1'b0;
  logic [31:0]      state             = 32'h1;
  bit               mismatch_seen     = 1'b0;
  int unsigned      mismatch_index    = 0;
  logic [WIDTH-1:0] mismatch_expected = '0;
  logic [WIDTH-1:0] mismatch_got      = '0;

  assign ready = ready_q;

  function automatic logic [31:0] draw();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned gap_length();
    if (draw() % 256 < long_rate)
      return 2 + draw() % 31;
    return 1;
  endfunction

  function automatic void load(string path, int unsigned length);
    count = length;
    if (length > 0)
      $readmemh(path, words, 0, length - 1);
  endfunction

  function automatic void start(int unsigned rate, int unsigned long_share, logic [31:0] seed,
                                int unsigned hold_word, int unsigned hold_length);
    gap_rate          = rate;
    long_rate         = long_share;
    state             = (seed == 0) ? 32'h1 : seed;
    hold_at           = hold_word;
    hold_cycles       = hold_length;
    restart_requested = 1'b1;
  endfunction

  function automatic void report(string text);
    errors = errors + 1;
    if (errors <= REPORTS)
      $display("ERROR %s: %s", NAME, text);
  endfunction

  always @(negedge clk) begin
    if (restart_requested) begin
      restart_requested = 1'b0;
      running           = 1'b1;
      received          = 0;
      gap_left          = 0;
      mismatch_seen     = 1'b0;
    end

    // Valid and data held until taken
    if (armed && !exempt && waiting) begin
      if (valid !== 1'b1)
        report($sformatf("valid fell before word %0d was taken", received));
      else if (data !== waiting_data)
        report($sformatf("word %0d changed from %h to %h before it was taken", received, waiting_data,
                         data));
    end

    // Ready for the coming edge
    ready_now = 1'b1;
    if (gap_left == 0)
      holding = 1'b0;
    if (running && hold_cycles > 0 && received == hold_at) begin
      gap_left    = hold_cycles - 1;
      hold_cycles = 0;
      holding     = 1'b1;
      ready_now   = 1'b0;
    end
    else if (gap_left > 0) begin
      gap_left  = gap_left - 1;
      ready_now = 1'b0;
    end
    else if (running && draw() % 256 < gap_rate) begin
      gap_left  = gap_length() - 1;
      ready_now = 1'b0;
    end

    // Word taken on the coming edge
    taken = (valid === 1'b1) && ready_now;
    if (armed && taken) begin
      if (received >= count)
        report($sformatf("word %h beyond the %0d expected", data, count));
      else if (data !== words[received]) begin
        if (!mismatch_seen) begin
          mismatch_seen     = 1'b1;
          mismatch_index    = received;
          mismatch_expected = words[received];
          mismatch_got      = data;
        end
        report($sformatf("word %0d is %h, expected %h", received, data, words[received]));
      end
      received = received + 1;
    end

    waiting        = armed && (valid === 1'b1) && !ready_now;
    waiting_data   = data;
    ready_q        <= ready_now;
    holding_q      <= holding;
    received_words <= received;
  end

endmodule

// ---------------------------------------------------------------
// Testbench top
// ---------------------------------------------------------------

module sgt_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------

  localparam int MF_DEPTH       = 1 << 19;
  localparam int MAP_DEPTH      = 1 << 16;
  localparam int REG_DEPTH      = 64;
  localparam int COUNTERS       = 11;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int REPORTS        = 20;
  localparam int PASSES_TIMED   = 64;

  localparam real PCLK_HALF_NS  = 5.0;
  localparam real PCLK_PHASE_NS = 2.731;

  localparam int unsigned SWEEP_CYCLES   = 256;
  localparam int unsigned STALL_CYCLES   = 200000;
  localparam int unsigned REFIT_CYCLES   = 160000;

  // Gap rates per 256 cycles, long gaps per 256 gaps
  localparam int unsigned MODERATE_RATE  = 24;
  localparam int unsigned MODERATE_LONG  = 16;
  localparam int unsigned HEAVY_RATE     = 72;
  localparam int unsigned HEAVY_LONG     = 24;

  // Single holds of mf, lmi, lf and lmo in the stalls runs. The lmo hold outlasts several
  // label-map rows, so the map queue fills and the field must stop without losing a word.
  localparam int unsigned HOLD_CYCLES [4] = '{300, 600, 400, 2000};

  // Register map
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONTROL    = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_FIELD_SIZE = 12'h00C;
  localparam logic [11:0] ADDR_LABEL      = 12'h010;
  localparam logic [11:0] ADDR_CONFIDENCE = 12'h014;
  localparam logic [11:0] ADDR_REFIT      = 12'h018;
  localparam logic [11:0] ADDR_SPLIT      = 12'h01C;
  localparam logic [11:0] ADDR_MERGE      = 12'h020;
  localparam logic [11:0] ADDR_PASSES     = 12'h040;
  localparam logic [11:0] ADDR_ALLOCATED  = 12'h044;
  localparam logic [11:0] ADDR_LIVE       = 12'h068;

  localparam logic [31:0] ID_VALUE        = 32'h5347_0108;
  localparam logic [31:0] STATUS_RESET    = 32'h0000_0008;

  localparam int STATUS_RUNNING   = 0;
  localparam int STATUS_SWEEPING  = 1;
  localparam int STATUS_REFITTING = 2;
  localparam int STATUS_IN_RESET  = 3;
  localparam int STATUS_PENDING   = 6;

  // Configuration registers: address, reset value, writable bits
  localparam int CONFIGS = 6;
  localparam logic [11:0] CONFIG_ADDR  [CONFIGS] = '{12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020};
  localparam logic [31:0] CONFIG_RESET [CONFIGS] = '{32'h0438_0780, 32'h0010_0840, 32'h0000_00FF,
                                                     32'h0000_0004, 32'h0040_00FF, 32'h0000_0000};
  localparam logic [31:0] CONFIG_MASK  [CONFIGS] = '{32'h07FF_07FF, 32'h0FFF_FFFF, 32'h0000_00FF,
                                                     32'h0000_FFFF, 32'hFFFF_00FF, 32'h0000_FFFF};

  localparam logic [11:0] UNMAPPED [5] = '{12'h024, 12'h03C, 12'h06C, 12'h100, 12'hFFC};

  localparam string COUNTER_NAME [COUNTERS] = '{"PASSES", "ALLOCATED", "CONTINUED", "REFUSED",
                                                "UNLABELED", "UNRELIABLE", "DROPPED", "SPLITS",
                                                "MERGES", "SOF_ERRORS", "LIVE"};

  // ---------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         pclk        = 1'b0;
  logic         presetn     = 1'b0;

  logic         mf_valid;
  logic [63:0]  mf_data;
  logic         mf_ready;
  logic         lf_valid;
  logic [39:0]  lf_data;
  logic         lf_ready;
  logic         lmi_valid;
  logic [127:0] lmi_data;
  logic         lmi_ready;
  logic         lmo_valid;
  logic [127:0] lmo_data;
  logic         lmo_ready;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en     = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;

  // ---------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------

  string           test_name     = "";
  string           cases_dir     = "tests/cases";
  int unsigned     seed          = 1;
  real             period_ns     = 0.909;
  int unsigned     errors        = 0;
  bit              finished      = 1'b0;
  longint unsigned cycle         = 0;
  longint unsigned watchdog      = 200000;
  longint unsigned last_progress = 0;
  int unsigned     progress      = 0;
  bit              streams_busy  = 1'b0;
  bit              start_written = 1'b0;
  bit              running_due   = 1'b0;
  int unsigned     apb_waits     = 0;

  string           case_name     = "";
  logic [31:0]     case_counts   [6];
  logic [43:0]     case_regs     [REG_DEPTH];
  logic [31:0]     case_counters [COUNTERS];

  bit              figures_due   = 1'b0;
  int unsigned     figure_lanes  = 0;
  int unsigned     field_width   = 0;
  int unsigned     field_height  = 0;
  int unsigned     pass_blocks   = 0;

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------

  real clk_high_ns = 0.454;
  real clk_low_ns  = 0.455;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // The phase keeps pclk edges away from clk edges for the first few microseconds, after
  // which the 1 ps a cycle by which 11 clk periods miss 10 ns walks them through every phase.
  initial begin : apb_clock
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------
  // Design and stream models
  // ---------------------------------------------------------------

  sgt_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .mf_valid    (mf_valid),
    .mf_data     (mf_data),
    .mf_ready    (mf_ready),
    .lf_valid    (lf_valid),
    .lf_data     (lf_data),
    .lf_ready    (lf_ready),
    .lmi_valid   (lmi_valid),
    .lmi_data    (lmi_data),
    .lmi_ready   (lmi_ready),
    .lmo_valid   (lmo_valid),
    .lmo_data    (lmo_data),
    .lmo_ready   (lmo_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  sgt_checks u_checks (.*);

  logic core_acted;
  logic apb_acted;

  sgt_tb_source #(.WIDTH(64), .DEPTH(MF_DEPTH), .PASSES(PASSES_TIMED)) u_mf (
    .clk   (clk),
    .valid (mf_valid),
    .data  (mf_data),
    .ready (mf_ready)
  );

  sgt_tb_source #(.WIDTH(128), .DEPTH(MAP_DEPTH), .PASSES(PASSES_TIMED)) u_lmi (
    .clk   (clk),
    .valid (lmi_valid),
    .data  (lmi_data),
    .ready (lmi_ready)
  );

  sgt_tb_sink #(.WIDTH(40), .DEPTH(MF_DEPTH), .NAME("lf")) u_lf (
    .clk    (clk),
    .valid  (lf_valid),
    .data   (lf_data),
    .ready  (lf_ready),
    .armed  (core_acted),
    .exempt (!rst_n)
  );

  sgt_tb_sink #(.WIDTH(128), .DEPTH(MAP_DEPTH), .NAME("lmo")) u_lmo (
    .clk    (clk),
    .valid  (lmo_valid),
    .data   (lmo_data),
    .ready  (lmo_ready),
    .armed  (core_acted),
    .exempt (!rst_n)
  );

  // ---------------------------------------------------------------
  // Reports and end of run
  // ---------------------------------------------------------------

  function automatic void fail(string text);
    errors = errors + 1;
    if (errors <= REPORTS)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic string lf_fields(logic [39:0] word);
    return $sformatf("label %0d cost %0d kind %0d tag %h", word[7:0], word[15:8], word[18:16], word[39:19]);
  endfunction

  task automatic finish_bench();
    int unsigned total;
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY test %s case %s: mf %0d/%0d, lmi %0d/%0d, lf %0d/%0d, lmo %0d/%0d words, %0d cycles",
             test_name, case_name, u_mf.sent_words, u_mf.count, u_lmi.sent_words, u_lmi.count,
             u_lf.received_words, u_lf.count, u_lmo.received_words, u_lmo.count, cycle);
    if (u_lf.mismatch_seen)
      $display("SUMMARY first lf difference at word %0d: got %s, expected %s", u_lf.mismatch_index,
               lf_fields(u_lf.mismatch_got), lf_fields(u_lf.mismatch_expected));
    if (u_lmo.mismatch_seen)
      $display("SUMMARY first lmo difference at word %0d: got %h, expected %h", u_lmo.mismatch_index,
               u_lmo.mismatch_got, u_lmo.mismatch_expected);
    if (lmo_hold_cycles > 0)
      $display("NOTE lmo held for %0d cycles, mf waited in %0d of them", lmo_hold_cycles, lmo_hold_waits);
    if (figures_due) begin
      $display("FIGURE lanes %0d", figure_lanes);
      report_throughput();
    end
    total = errors + u_lf.errors + u_lmo.errors;
    if (total == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors in test %s", total, test_name);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------
  // Throughput
  // ---------------------------------------------------------------

  function automatic int unsigned labeled_cells(int unsigned pass_number);
    int unsigned grid_width;
    int unsigned grid_height;
    int unsigned words;
    int unsigned base;
    int unsigned cells;
    grid_width  = (field_width + 3) / 4;
    grid_height = (field_height + 3) / 4;
    words       = (grid_width + 15) / 16;
    base        = pass_number * grid_height * words;
    cells       = 0;
    for (int row = 0; row < grid_height; row++)
      for (int word = 0; word < words; word++)
        for (int slot = 0; slot < 16; slot++)
          if (16 * word + slot < grid_width && u_lmi.words[base + row * words + word][8 * slot +: 8] != 8'd0)
            cells = cells + 1;
    return cells;
  endfunction

  // A pass is timed from its start to its last mf word. Its first mf words are taken while the refit
  // before it still runs, and its map only from its start on, so the start is the later of the first
  // mf and the first lmi transfer. Only passes whose map has a label in every cell count in the figure.
  function automatic void report_throughput();
    int unsigned     passes;
    int unsigned     cells;
    int unsigned     labeled;
    int unsigned     full_passes;
    longint          start;
    longint          next_start;
    longint          third;
    longint          last;
    longint          cycles;
    longint          full_blocks;
    longint          full_cycles;
    passes      = case_counts[5];
    cells       = ((field_width + 3) / 4) * ((field_height + 3) / 4);
    full_passes = 0;
    full_blocks = 0;
    full_cycles = 0;
    if (passes > PASSES_TIMED || pass_blocks < 3 || u_mf.sent_words < passes * pass_blocks) begin
      fail($sformatf("%0d of %0d mf words of %0d passes taken, so no throughput was measured", u_mf.sent_words,
                     passes * pass_blocks, passes));
      return;
    end
    for (int k = 0; k < passes; k++) begin
      start   = (u_lmi.pass_first[k] > u_mf.pass_first[k]) ? u_lmi.pass_first[k] : u_mf.pass_first[k];
      third   = u_mf.pass_third[k];
      last    = u_mf.pass_last[k];
      cycles  = last - start + 1;
      labeled = labeled_cells(k);
      $display("NOTE pass %0d: %0d of %0d map cells labeled, %0d blocks in %0d cycles, %0.1f per 1000",
               k, labeled, cells, pass_blocks, cycles, 1000.0 * pass_blocks / real'(cycles));
      $display("NOTE pass %0d: %0d cycles lost before its third block and %0d after it", k, third - start - 2,
               last - third - (pass_blocks - 3));
      if (k + 1 < passes) begin
        next_start = (u_lmi.pass_first[k + 1] > u_mf.pass_first[k + 1]) ? u_lmi.pass_first[k + 1] :
                     u_mf.pass_first[k + 1];
        $display("NOTE refit after pass %0d: %0d cycles from its last block to the next start", k,
                 next_start - last - 1);
      end
      if (labeled == cells) begin
        full_passes = full_passes + 1;
        full_blocks = full_blocks + pass_blocks;
        full_cycles = full_cycles + cycles;
      end
    end
    if (full_passes < 2)
      fail($sformatf("%0d passes start from a full label map, the figure needs at least two", full_passes));
    else
      $display("FIGURE blocks_per_kcycle %0.1f", 1000.0 * full_blocks / real'(full_cycles));
  endfunction

  // ---------------------------------------------------------------
  // Back pressure seen during the lmo hold
  // ---------------------------------------------------------------

  int unsigned lmo_hold_cycles = 0;
  int unsigned lmo_hold_waits  = 0;

  always @(negedge clk) begin
    if (u_lmo.holding_q) begin
      lmo_hold_cycles = lmo_hold_cycles + 1;
      if (mf_valid === 1'b1 && mf_ready === 1'b0)
        lmo_hold_waits = lmo_hold_waits + 1;
    end
  end

  // ---------------------------------------------------------------
  // Watchdogs
  // ---------------------------------------------------------------

  always @(negedge clk) begin
    if (u_mf.sent_words + u_lmi.sent_words + u_lf.received_words + u_lmo.received_words != progress) begin
      progress      = u_mf.sent_words + u_lmi.sent_words + u_lf.received_words + u_lmo.received_words;
      last_progress = cycle;
    end
    if (!finished && cycle >= watchdog) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_bench();
    end
    if (!finished && streams_busy && cycle - last_progress > STALL_CYCLES) begin
      fail($sformatf("watchdog: no stream transfer for %0d cycles", STALL_CYCLES));
      finish_bench();
    end
  end

  // ---------------------------------------------------------------
  // Core reset windows
  // ---------------------------------------------------------------

  // Edges are counted from the edge after each change of rst_n, and a count is used only once
  // an edge has seen the new level. The ready outputs fall on the third edge after rst_n falls,
  // so a transfer may still complete on that edge and none after.
  int unsigned core_low_edges  = 0;
  int unsigned core_high_edges = 0;
  logic        core_sampled    = 1'b1;
  logic        inputs_closed   = 1'b0;
  logic        outputs_closed  = 1'b0;
  logic        core_acted_q    = 1'b0;

  assign core_acted = core_acted_q;

  always @(posedge clk) begin
    if (!rst_n)
      core_low_edges <= core_sampled ? 1 : core_low_edges + 1;
    else
      core_high_edges <= !core_sampled ? 1 : core_high_edges + 1;
    core_sampled <= rst_n;
  end

  always @(negedge clk) begin
    if (!rst_n && !core_sampled && core_low_edges >= 3)
      inputs_closed = 1'b1;
    if (!rst_n && !core_sampled && core_low_edges >= 4) begin
      outputs_closed = 1'b1;
      core_acted_q   = 1'b1;
    end

    if (inputs_closed && (mf_ready !== 1'b0 || lmi_ready !== 1'b0))
      fail($sformatf("mf_ready %b, lmi_ready %b while the core is in reset, sweeping or not started",
                     mf_ready, lmi_ready));
    if (outputs_closed && (lf_valid !== 1'b0 || lmo_valid !== 1'b0))
      fail($sformatf("lf_valid %b, lmo_valid %b after a core reset and before any block", lf_valid,
                     lmo_valid));
    if (core_acted_q && $isunknown({mf_ready, lmi_ready, lf_valid, lmo_valid}))
      fail($sformatf("unknown control output: mf_ready %b lmi_ready %b lf_valid %b lmo_valid %b",
                     mf_ready, lmi_ready, lf_valid, lmo_valid));
    if (core_acted_q && scan_out !== 16'h0000)
      fail($sformatf("scan_out %h while scan_en is 0", scan_out));

    if (rst_n && core_sampled && core_high_edges >= SWEEP_CYCLES && start_written)
      inputs_closed = 1'b0;
    if (rst_n && mf_ready === 1'b1)
      outputs_closed = 1'b0;
  end

  // ---------------------------------------------------------------
  // APB reset window
  // ---------------------------------------------------------------

  int unsigned apb_low_edges  = 0;
  int unsigned apb_high_edges = 0;
  logic        apb_sampled    = 1'b1;
  logic        ready_closed   = 1'b0;
  logic        apb_acted_q    = 1'b0;

  assign apb_acted = apb_acted_q;

  always @(posedge pclk) begin
    if (!presetn)
      apb_low_edges <= apb_sampled ? 1 : apb_low_edges + 1;
    else
      apb_high_edges <= !apb_sampled ? 1 : apb_high_edges + 1;
    apb_sampled <= presetn;
  end

  always @(negedge pclk) begin
    if (!presetn && !apb_sampled && apb_low_edges >= 3) begin
      ready_closed = 1'b1;
      apb_acted_q  = 1'b1;
    end
    if (presetn && apb_sampled && apb_high_edges >= 3)
      ready_closed = 1'b0;

    if (ready_closed && apb_pready !== 1'b0)
      fail($sformatf("apb_pready %b while the APB slave is in reset", apb_pready));
    if (apb_acted_q && $isunknown(apb_pready))
      fail("apb_pready unknown after the APB reset");
  end

  // ---------------------------------------------------------------
  // Outputs change only on their own clock edge
  // ---------------------------------------------------------------

  // A ready or valid output that follows a reset pin through logic would change between edges,
  // where a neighbor that is not in reset can sample it half way.
  realtime clk_edge_time  = 0;
  realtime pclk_edge_time = 0;

  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(posedge pclk)
    pclk_edge_time = $realtime;

  always @(mf_ready or lmi_ready or lf_valid or lmo_valid) begin
    if (core_acted_q && $realtime != clk_edge_time)
      fail($sformatf("a clk-domain control output changed between clk edges: mf_ready %b lmi_ready %b lf_valid %b lmo_valid %b",
                     mf_ready, lmi_ready, lf_valid, lmo_valid));
  end

  always @(apb_pready or apb_pslverr) begin
    if (apb_acted_q && $realtime != pclk_edge_time)
      fail($sformatf("an APB control output changed between pclk edges: pready %b pslverr %b", apb_pready,
                     apb_pslverr));
  end

  // ---------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------

  // Signals change on the falling pclk edge. The slave's outputs are registers, so a pready
  // seen here completes the transfer on the next rising edge with the data seen beside it.
  // A START counts as written from its setup phase on, the earliest edge a slave may act on it.
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr, input bit at_once = 1'b0);
    int unsigned waits;
    if (!at_once)
      @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? wdata : 32'h0;
    if (write && addr[11:2] == ADDR_CONTROL[11:2] && wdata[0])
      start_written = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits       = 0;
    while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT) begin
      @(negedge pclk);
      waits = waits + 1;
    end
    rdata     = apb_prdata;
    slverr    = apb_pslverr;
    apb_waits = waits;
    if (waits >= APB_WAIT_LIMIT) begin
      fail($sformatf("APB %0s of %h never ended", write ? "write" : "read", addr));
      rdata  = 'x;
      slverr = 1'bx;
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input bit refused = 1'b0);
    logic [31:0] rdata;
    logic        slverr;
    apb_transfer(1'b1, addr, wdata, rdata, slverr);
    if (slverr !== refused)
      fail($sformatf("write of %h to %h ended with pslverr %b, expected %b", wdata, addr, slverr, refused));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic slverr;
    apb_transfer(1'b0, addr, 32'h0, rdata, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("read of %h ended with pslverr %b", addr, slverr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input bit refused = 1'b0);
    logic [31:0] rdata;
    logic        slverr;
    apb_transfer(1'b0, addr, 32'h0, rdata, slverr);
    if (slverr !== refused || rdata !== expected)
      fail($sformatf("read of %h gave %h with pslverr %b, expected %h with pslverr %b", addr, rdata, slverr,
                     expected, refused));
  endtask

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------

  task automatic release_apb_reset();
    repeat (4) @(posedge pclk);
    #(2.3);
    presetn = 1'b1;
  endtask

  task automatic release_core_reset();
    repeat (8) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------

  task automatic load_case(input string name);
    string folder;
    folder    = {cases_dir, "/", name};
    case_name = name;
    foreach (case_counts[i])
      case_counts[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "/counts.hex"}, case_counts);
    if (case_counts[5] == 32'hFFFF_FFFF || case_counts[5] == 0 || case_counts[0] > MF_DEPTH ||
        case_counts[2] > MF_DEPTH || case_counts[1] > MAP_DEPTH || case_counts[3] > MAP_DEPTH ||
        case_counts[4] > REG_DEPTH) begin
      fail($sformatf("case %s has no usable %s/counts.hex", name, folder));
      finish_bench();
    end
    foreach (case_counters[i])
      case_counters[i] = 32'hx;
    if (case_counts[4] > 0)
      $readmemh({folder, "/regs.hex"}, case_regs, 0, case_counts[4] - 1);
    $readmemh({folder, "/counters.hex"}, case_counters);
    u_mf.load({folder, "/mf.hex"}, case_counts[0]);
    u_lmi.load({folder, "/lmi.hex"}, case_counts[1]);
    u_lf.load({folder, "/lf.hex"}, case_counts[2]);
    u_lmo.load({folder, "/lmo.hex"}, case_counts[3]);
    watchdog = cycle + 3 * (case_counts[0] + case_counts[2]) + 2 * (case_counts[1] + case_counts[3]) +
               REFIT_CYCLES * case_counts[5] + 100000;
    $display("CASE %s: %0d mf, %0d lmi, %0d lf, %0d lmo words, %0d register writes, %0d passes", name,
             case_counts[0], case_counts[1], case_counts[2], case_counts[3], case_counts[4], case_counts[5]);
  endtask

  task automatic apply_regs();
    for (int i = 0; i < case_counts[4]; i++)
      apb_write(case_regs[i][43:32], case_regs[i][31:0]);
  endtask

  function automatic logic [31:0] stream_seed(int unsigned stream);
    return (seed * 32'h9E37_79B9) ^ (stream * 32'h85EB_CA6B) ^ 32'h2545_F491;
  endfunction

  // Holds fall in the second quarter of a stream, at a place drawn from the seed
  function automatic int unsigned hold_word(int unsigned count, int unsigned stream);
    return count / 4 + stream_seed(stream + 8) % (count / 4 + 1);
  endfunction

  task automatic start_streams(input int unsigned rate, input int unsigned long_share, input bit holds = 1'b0);
    int unsigned length [4];
    foreach (length[i])
      length[i] = holds ? HOLD_CYCLES[i] : 0;
    u_mf.start(rate, long_share, stream_seed(1), u_mf.count / case_counts[5], hold_word(u_mf.count, 1),
               length[0]);
    u_lmi.start(rate, long_share, stream_seed(2), u_lmi.count / case_counts[5], hold_word(u_lmi.count, 2),
                length[1]);
    u_lf.start(rate, long_share, stream_seed(3), hold_word(u_lf.count, 3), length[2]);
    u_lmo.start(rate, long_share, stream_seed(4), hold_word(u_lmo.count, 4), length[3]);
    streams_busy  = 1'b1;
    last_progress = cycle;

    // The stream models take the restart on their next falling edge
    repeat (2) @(negedge clk);
  endtask

  function automatic bit streams_done();
    return u_mf.sent_words >= u_mf.count && u_lmi.sent_words >= u_lmi.count &&
           u_lf.received_words >= u_lf.count && u_lmo.received_words >= u_lmo.count;
  endfunction

  task automatic wait_streams_done();
    while (!streams_done())
      @(negedge clk);
    streams_busy = 1'b0;
  endtask

  // Counters are read once the last pass has ended and the refit after it has cleared the
  // refitting flag. PASSES may count before the refit starts, so the flag is read only after
  // the crossing has had time to show it.
  task automatic check_counters();
    logic [31:0] value;
    do
      apb_read(ADDR_PASSES, value);
    while (value < case_counts[5] && !finished);
    repeat (16) @(negedge pclk);
    do
      read_status(value);
    while (value[STATUS_REFITTING] !== 1'b0 && !finished);
    for (int i = 0; i < COUNTERS; i++) begin
      apb_read(ADDR_PASSES + 12'(4 * i), value);
      if (value !== case_counters[i])
        fail($sformatf("counter %s is %0d, expected %0d", COUNTER_NAME[i], value, case_counters[i]));
    end
  endtask

  // ---------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------

  task automatic run_case(input string name, input int unsigned rate, input int unsigned long_share,
                          input bit holds = 1'b0);
    logic [31:0] value;
    load_case(name);
    release_apb_reset();
    release_core_reset();
    apb_read(ADDR_ID, value);
    figure_lanes = value[7:0];
    apply_regs();
    apb_read(ADDR_FIELD_SIZE, value);
    field_width  = value[10:0];
    field_height = value[26:16];
    pass_blocks  = field_width * field_height;
    start_streams(rate, long_share, holds);
    apb_write(ADDR_CONTROL, 32'h1);
    wait_running();
    wait_streams_done();
    check_counters();
  endtask

  task automatic wait_lf_words(input int unsigned words);
    logic [31:0] value;
    while (u_lf.received_words < words && !finished) begin
      apb_read(ADDR_STATUS, value);
      if (value[STATUS_IN_RESET] !== 1'b0 || value[STATUS_RUNNING] !== 1'b1)
        fail($sformatf("STATUS %h while the streams are open", value));
    end
  endtask

  task automatic poll_status(input int bit_index, input logic level, input string what, output logic [31:0] value);
    int unsigned reads;
    reads = 0;
    do begin
      apb_read(ADDR_STATUS, value);
      reads = reads + 1;
    end while (value[bit_index] !== level && reads < 32);
    if (value[bit_index] !== level)
      fail($sformatf("STATUS never showed %s (last %h)", what, value));
  endtask

  // START needs two crossings before STATUS can show it, so the first reads after it may still
  // show the streams closed. Once running is seen, every later read must show it until the next
  // core reset.
  task automatic wait_running();
    logic [31:0] value;
    poll_status(STATUS_RUNNING, 1'b1, "running", value);
    if (value[STATUS_RUNNING] === 1'b1)
      running_due = 1'b1;
  endtask

  task automatic read_status(output logic [31:0] value);
    apb_read(ADDR_STATUS, value);
    if (running_due && (value[STATUS_RUNNING] !== 1'b1 || value[STATUS_IN_RESET] !== 1'b0))
      fail($sformatf("STATUS %h while the streams are open", value));
  endtask

  always @(negedge rst_n)
    running_due = 1'b0;

  task automatic test_core_reset();
    logic [31:0]     value;
    longint unsigned rise_cycle;

    // Traffic of a long case
    load_case("stalls");
    release_apb_reset();
    release_core_reset();
    apply_regs();
    start_streams(MODERATE_RATE, MODERATE_LONG);
    apb_write(ADDR_CONTROL, 32'h1);
    wait_running();
    wait_lf_words(3 * u_lf.count / 8);
    if (u_mf.sent_words >= u_mf.count)
      fail("the core reset came after the motion field had ended");

    // Core reset off the clock edge
    @(posedge clk);
    #(period_ns * 0.31);
    rst_n         = 1'b0;
    start_written = 1'b0;
    $display("NOTE core reset at cycle %0d after %0d mf, %0d lmi, %0d lf, %0d lmo words", cycle,
             u_mf.sent_words, u_lmi.sent_words, u_lf.received_words, u_lmo.received_words);

    // APB traffic during the reset
    poll_status(STATUS_IN_RESET, 1'b1, "the core in reset", value);
    apb_expect(ADDR_PASSES, 32'h0, 1'b1);
    apb_expect(ADDR_ALLOCATED, 32'h0, 1'b1);
    apb_expect(ADDR_LIVE, 32'h0, 1'b1);
    apb_read(ADDR_STATUS, value);
    if (value[STATUS_IN_RESET] !== 1'b1 || value[STATUS_RUNNING] !== 1'b0)
      fail($sformatf("STATUS %h during the core reset", value));

    // Next case configured and started during the reset
    load_case("refit");
    apply_regs();
    apb_write(ADDR_CONTROL, 32'h1);
    poll_status(STATUS_PENDING, 1'b1, "start pending", value);
    if (value[STATUS_IN_RESET] !== 1'b1)
      fail($sformatf("STATUS %h: start pending seen after the core left reset", value));

    // Words offered in the first cycle after the reset
    @(posedge clk);
    #(period_ns * 0.23);
    rst_n      = 1'b1;
    rise_cycle = u_mf.cycle;
    start_streams(MODERATE_RATE, MODERATE_LONG);
    wait_running();

    wait_streams_done();
    check_counters();
    read_status(value);
    if (value[STATUS_PENDING] !== 1'b0 || value[STATUS_IN_RESET] !== 1'b0)
      fail($sformatf("STATUS %h after the case", value));
    $display("NOTE first mf transfer %0d cycles after rst_n rose", u_mf.first_cycle - rise_cycle);
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    logic        slverr;
    bit          taken_early;

    load_case("stalls");
    release_apb_reset();
    release_core_reset();
    apply_regs();
    start_streams(MODERATE_RATE, MODERATE_LONG);
    apb_write(ADDR_CONTROL, 32'h1);
    wait_running();
    wait_lf_words(u_lf.count / 3);

    // Core register read cut by the APB reset
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = ADDR_ALLOCATED;
    @(negedge pclk);
    apb_penable = 1'b1;
    taken_early = (apb_pready === 1'b1);
    #(1.7);
    presetn = 1'b0;
    repeat (2) begin
      @(negedge pclk);
      if (apb_pready === 1'b1)
        taken_early = 1'b1;
    end
    if (taken_early)
      $display("NOTE the read in progress ended before the APB reset acted");
    repeat (2) @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    repeat (6) @(negedge pclk);

    // Access in the first pclk cycle after the reset
    #(2.9);
    presetn = 1'b1;
    #(0.4);
    apb_transfer(1'b0, ADDR_LABEL, 32'h0, value, slverr, 1'b1);
    if (slverr !== 1'b0 || value !== CONFIG_RESET[1])
      fail($sformatf("first access after the APB reset gave %h with pslverr %b", value, slverr));
    if (apb_waits < 1)
      fail("first access after the APB reset had no wait state");

    // Reset values, core still running
    apb_expect(ADDR_ID, ID_VALUE);
    for (int i = 0; i < CONFIGS; i++)
      apb_expect(CONFIG_ADDR[i], CONFIG_RESET[i]);
    apb_read(ADDR_STATUS, value);
    if (value[STATUS_IN_RESET] !== 1'b0 || value[STATUS_RUNNING] !== 1'b1)
      fail($sformatf("STATUS %h after the APB reset", value));

    wait_streams_done();
    check_counters();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] held [CONFIGS];
    bit          sweeping_seen;
    int unsigned reads;

    load_case("small");
    release_apb_reset();
    repeat (4) @(negedge pclk);

    // Reset values while the core is held in reset
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_STATUS, STATUS_RESET);
    for (int i = 0; i < CONFIGS; i++)
      apb_expect(CONFIG_ADDR[i], CONFIG_RESET[i]);
    for (int i = 0; i < COUNTERS; i++)
      apb_expect(ADDR_PASSES + 12'(4 * i), 32'h0, 1'b1);

    // Sweep after the core reset
    release_core_reset();
    sweeping_seen = 1'b0;
    reads         = 0;
    do begin
      apb_read(ADDR_STATUS, value);
      if (value[STATUS_SWEEPING] === 1'b1)
        sweeping_seen = 1'b1;
      reads = reads + 1;
    end while (value[3:0] !== 4'h0 && reads < 64);
    if (value !== 32'h0)
      fail($sformatf("STATUS %h after the sweep, expected 0", value));
    if (!sweeping_seen)
      fail("STATUS never showed the sweep");
    for (int i = 0; i < COUNTERS; i++) begin
      apb_expect(ADDR_PASSES + 12'(4 * i), 32'h0);
      if (apb_waits < 1)
        fail($sformatf("read of counter %s had no wait state", COUNTER_NAME[i]));
    end

    // Writable bits of the configuration
    for (int i = 1; i < CONFIGS; i++) begin
      apb_write(CONFIG_ADDR[i], 32'hFFFF_FFFF);
      apb_expect(CONFIG_ADDR[i], CONFIG_MASK[i]);
      apb_write(CONFIG_ADDR[i], 32'h0000_0000);
      apb_expect(CONFIG_ADDR[i], 32'h0000_0000);
      apb_write(CONFIG_ADDR[i], 32'h5A3C_C3A5 ^ (32'h0101_0101 * i));
      apb_expect(CONFIG_ADDR[i], (32'h5A3C_C3A5 ^ (32'h0101_0101 * i)) & CONFIG_MASK[i]);
    end

    // Field size limits
    apb_write(ADDR_FIELD_SIZE, 32'hF93A_F8C5);
    apb_expect(ADDR_FIELD_SIZE, 32'h013A_00C5);
    apb_write(ADDR_FIELD_SIZE, 32'h0001_0001);
    apb_expect(ADDR_FIELD_SIZE, 32'h0001_0001);
    apb_write(ADDR_FIELD_SIZE, 32'h0438_0780);
    apb_expect(ADDR_FIELD_SIZE, 32'h0438_0780);
    apb_write(ADDR_FIELD_SIZE, 32'h0001_0000, 1'b1);
    apb_write(ADDR_FIELD_SIZE, 32'h0000_0001, 1'b1);
    apb_write(ADDR_FIELD_SIZE, 32'h0001_0781, 1'b1);
    apb_write(ADDR_FIELD_SIZE, 32'h0439_0001, 1'b1);
    apb_write(ADDR_FIELD_SIZE, 32'hFFFF_FFFF, 1'b1);
    apb_expect(ADDR_FIELD_SIZE, 32'h0438_0780);

    // Unmapped addresses and read-only registers
    foreach (held[i])
      apb_read(CONFIG_ADDR[i], held[i]);
    foreach (UNMAPPED[i]) begin
      apb_expect(UNMAPPED[i], 32'h0, 1'b1);
      apb_write(UNMAPPED[i], 32'hFFFF_FFFF, 1'b1);
    end
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_PASSES, 32'h1234_5678, 1'b1);
    apb_write(ADDR_LIVE, 32'h0000_00FF, 1'b1);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_PASSES, 32'h0);
    apb_expect(ADDR_LIVE, 32'h0);
    for (int i = 0; i < CONFIGS; i++)
      apb_expect(CONFIG_ADDR[i], held[i]);

    // Byte address bits ignored
    apb_expect(ADDR_ID | 12'h3, ID_VALUE);
    apb_write(ADDR_MERGE | 12'h2, 32'h0000_1357);
    apb_expect(ADDR_MERGE | 12'h1, 32'h0000_1357);

    // START once open changes nothing
    apply_regs();
    start_streams(0, 0);
    apb_write(ADDR_CONTROL, 32'h1);
    wait_running();
    wait_lf_words(u_lf.count / 3);
    apb_write(ADDR_CONTROL, 32'h1);
    apb_read(ADDR_STATUS, value);
    if (value[STATUS_RUNNING] !== 1'b1 || value[STATUS_IN_RESET] !== 1'b0 ||
        value[STATUS_PENDING] !== 1'b0)
      fail($sformatf("STATUS %h after START written while open", value));
    wait_streams_done();
    check_counters();
  endtask

  // ---------------------------------------------------------------
  // START around resets
  // ---------------------------------------------------------------

  // Setup edges of the START writes of the first case, in clk periods after rst_n falls. With the
  // access phase one pclk later, the writes end 17 to 37 periods after the fall, around the time
  // at which STATUS stops showing running.
  localparam int unsigned START_SETUPS [8] = '{6, 9, 12, 13, 14, 16, 20, 26};
  localparam int unsigned TAKEN_FALLS       = 2;
  localparam int unsigned RESET_AFTER_START = 100;
  localparam int unsigned SHORT_RESET       = 20;
  localparam int unsigned OPEN_LIMIT        = 1500;
  localparam int unsigned CLOSED_CYCLES     = 1600;
  localparam int unsigned SWEEP_WAIT        = 600;
  localparam int unsigned START_LIMIT       = 200;

  longint unsigned start_end_cycle = 0;
  longint unsigned mf_rise_cycle   = 0;
  logic            mf_ready_last   = 1'b0;

  // Core clock edges at the end of every START transfer and at every rise of mf_ready
  always @(posedge pclk) begin
    if (apb_psel && apb_penable && apb_pready === 1'b1 && apb_pslverr === 1'b0 && apb_pwrite &&
        apb_paddr[11:2] == ADDR_CONTROL[11:2] && apb_pwdata[0])
      start_end_cycle = cycle;
  end

  always @(negedge clk) begin
    if (mf_ready === 1'b1 && mf_ready_last !== 1'b1)
      mf_rise_cycle = cycle;
    mf_ready_last = mf_ready;
  end

  // Cycles from from_cycle to the rise of mf_ready, or the cycles waited when it stays low
  task automatic wait_mf_ready(input longint unsigned from_cycle, input int unsigned limit,
                               output longint unsigned cycles);
    while (mf_ready !== 1'b1 && cycle - from_cycle < limit)
      @(negedge clk);
    if (mf_ready === 1'b1 && mf_rise_cycle >= from_cycle)
      cycles = mf_rise_cycle - from_cycle;
    else
      cycles = cycle - from_cycle;
  endtask

  task automatic pulse_core_reset(input int unsigned length);
    @(posedge clk);
    #(period_ns * 0.31);
    rst_n         = 1'b0;
    start_written = 1'b0;
    repeat (length) @(posedge clk);
    #(period_ns * 0.23);
    rst_n = 1'b1;
  endtask

  // The streams must stay closed after a core reset until START is written
  task automatic expect_closed(input longint unsigned rise_cycle, input string after);
    logic [31:0] value;
    while (cycle - rise_cycle < CLOSED_CYCLES) begin
      @(negedge clk);
      if (mf_ready === 1'b1) begin
        fail($sformatf("mf_ready rose %0d cycles after rst_n rose %s, with no START since", cycle - rise_cycle,
                       after));
        break;
      end
    end
    apb_read(ADDR_STATUS, value);
    if (value[STATUS_PENDING] !== 1'b0 || value[STATUS_IN_RESET] !== 1'b0 ||
        value[STATUS_RUNNING] !== 1'b0)
      fail($sformatf("STATUS %h after the sweep %s, expected the streams closed and no start pending", value,
                     after));
  endtask

  task automatic start_and_measure(input string when);
    longint unsigned cycles;
    apb_write(ADDR_CONTROL, 32'h1);
    wait_mf_ready(start_end_cycle, START_LIMIT, cycles);
    if (mf_ready !== 1'b1)
      fail($sformatf("mf_ready still low %0d cycles after START %s", cycles, when));
    else
      $display("NOTE mf_ready rose %0d cycles after the end of START %s", cycles, when);
  endtask

  task automatic play_small();
    load_case("small");
    apply_regs();
    start_streams(MODERATE_RATE, MODERATE_LONG);
    wait_streams_done();
    check_counters();
  endtask

  // rst_n falls so that the next pclk rising edge after the return comes edge_ns later. The
  // caller starts a transfer at once, which puts its setup phase on that edge.
  task automatic fall_before_edge(input real edge_ns, output longint unsigned fall_cycle);
    int unsigned pclk_cycles;
    pclk_cycles = int'($ceil((edge_ns - PCLK_HALF_NS) / (2.0 * PCLK_HALF_NS)));
    @(negedge pclk);
    #(PCLK_HALF_NS + 2.0 * PCLK_HALF_NS * pclk_cycles - edge_ns);
    rst_n         = 1'b0;
    start_written = 1'b0;
    fall_cycle    = cycle;
    repeat (pclk_cycles) @(negedge pclk);
  endtask

  // A STATUS read set up on the edge that would end the START write of the same placement shows
  // whether STATUS still showed running when that write ended. The reset then ends without START,
  // and START reopens the streams once the sweep is over.
  task automatic probe_running(input int unsigned setup_cycles, output bit running);
    logic [31:0]     value;
    logic            slverr;
    longint unsigned fall_cycle;
    fall_before_edge(setup_cycles * period_ns + 2.0 * PCLK_HALF_NS, fall_cycle);
    apb_transfer(1'b0, ADDR_STATUS, 32'h0, value, slverr, 1'b1);
    running = (value[STATUS_RUNNING] === 1'b1);
    repeat (SHORT_RESET) @(posedge clk);
    #(period_ns * 0.23);
    rst_n = 1'b1;
    repeat (SWEEP_WAIT) @(negedge clk);
    start_and_measure("after the sweep");
    wait_running();
  endtask

  // START written while the core is in reset, its setup edge setup_cycles clk periods after rst_n
  // falls. The streams are open and idle before the reset.
  task automatic start_in_reset(input int unsigned setup_cycles, input bit running_at_end);
    logic [31:0]     value;
    logic            slverr;
    int unsigned     reads;
    longint unsigned fall_cycle;
    longint unsigned rise_cycle;
    longint unsigned cycles;

    fall_before_edge(setup_cycles * period_ns, fall_cycle);
    apb_transfer(1'b1, ADDR_CONTROL, 32'h1, value, slverr, 1'b1);
    if (slverr !== 1'b0)
      fail($sformatf("START during the core reset ended with pslverr %b", slverr));

    // The reset shown within a few reads, and start pending with it
    reads = 0;
    do begin
      apb_read(ADDR_STATUS, value);
      reads = reads + 1;
    end while (value[STATUS_IN_RESET] !== 1'b1 && reads < 4);
    if (value[STATUS_PENDING] !== 1'b1 || value[STATUS_IN_RESET] !== 1'b1)
      fail($sformatf("STATUS %h in the core reset after START set up %0d cycles after rst_n fell", value,
                     setup_cycles));

    // Reset held about 100 cycles beyond the write
    while (cycle < start_end_cycle + RESET_AFTER_START)
      @(posedge clk);
    #(period_ns * 0.23);
    rst_n      = 1'b1;
    rise_cycle = cycle;

    wait_mf_ready(rise_cycle, OPEN_LIMIT, cycles);
    $display("NOTE START set up %0d and ended %0d cycles after rst_n fell, running %0b at its end, mf_ready %0s",
             setup_cycles, start_end_cycle - fall_cycle, running_at_end,
             (mf_ready === 1'b1) ? $sformatf("rose %0d cycles after rst_n rose", cycles) : "still low");
    if (mf_ready !== 1'b1) begin
      fail($sformatf("mf_ready still low %0d cycles after rst_n rose, START set up %0d cycles into the reset",
                     cycles, setup_cycles));
      start_and_measure("to reopen the streams");
    end
    wait_running();
    repeat (4) @(negedge pclk);
    read_status(value);
    if (value[STATUS_PENDING] !== 1'b0)
      fail($sformatf("STATUS %h: START still pending with the streams open", value));
  endtask

  // START taken by the core just before a core reset must not be taken again after it. rst_n
  // falls fall_delay periods after the falling edge at which mf_ready is first seen high.
  task automatic start_before_reset(input real fall_delay);
    longint unsigned rise_cycle;
    int unsigned     waited;
    bit              opened;
    if (mf_ready === 1'b1) begin
      pulse_core_reset(SHORT_RESET);
      repeat (OPEN_LIMIT) @(negedge clk);
    end

    fork
      apb_write(ADDR_CONTROL, 32'h1);
      begin
        waited = 0;
        while (mf_ready !== 1'b1 && waited < START_LIMIT) begin
          @(negedge clk);
          waited = waited + 1;
        end
        opened = (mf_ready === 1'b1);
        #(period_ns * fall_delay);
        rst_n         = 1'b0;
        start_written = 1'b0;
        repeat (SHORT_RESET) @(posedge clk);
        #(period_ns * 0.23);
        rst_n      = 1'b1;
        rise_cycle = cycle;
      end
    join
    if (!opened)
      fail("mf_ready did not rise after START");
    else
      $display("NOTE mf_ready rose %0d cycles after the end of START, rst_n fell %0.2f periods later",
               mf_rise_cycle - start_end_cycle, 0.5 + fall_delay);
    expect_closed(rise_cycle, "after a core reset that followed a taken START");
  endtask

  // A START still pending when the APB reset comes is withdrawn
  task automatic start_across_apb_reset();
    logic [31:0]     value;
    longint unsigned rise_cycle;

    @(posedge clk);
    #(period_ns * 0.31);
    rst_n         = 1'b0;
    start_written = 1'b0;
    repeat (16) @(posedge clk);
    apb_write(ADDR_CONTROL, 32'h1);
    poll_status(STATUS_PENDING, 1'b1, "start pending", value);
    if (value[STATUS_IN_RESET] !== 1'b1)
      fail($sformatf("STATUS %h: start pending seen without the core in reset", value));

    @(negedge pclk);
    #(1.7);
    presetn       = 1'b0;
    start_written = 1'b0;
    repeat (6) @(negedge pclk);
    #(2.9);
    presetn = 1'b1;
    repeat (8) @(negedge pclk);
    apb_read(ADDR_STATUS, value);
    if (value[STATUS_PENDING] !== 1'b0 || value[STATUS_IN_RESET] !== 1'b1)
      fail($sformatf("STATUS %h after the APB reset, expected the core in reset and no start pending",
                     value));

    @(posedge clk);
    #(period_ns * 0.23);
    rst_n      = 1'b1;
    rise_cycle = cycle;
    expect_closed(rise_cycle, "after an APB reset withdrew START");
  endtask

  // A START that the core took before an APB reset is not taken again after it. The streams are closed by
  // the core reset before, and the sweep has ended.
  task automatic taken_across_apb_reset();
    longint unsigned rise_cycle;

    @(negedge pclk);
    #(1.7);
    presetn = 1'b0;
    repeat (6) @(negedge pclk);
    #(2.9);
    presetn = 1'b1;
    repeat (8) @(negedge pclk);
    rise_cycle = cycle;
    expect_closed(rise_cycle, "after an APB reset that followed a taken START");
  endtask

  task automatic test_start_reset();
    int unsigned late_count;
    bit          running_at_end;

    // Streams open and idle, when not left so by the run before
    if (rst_n !== 1'b1)
      run_case("small", MODERATE_RATE, MODERATE_LONG);

    // START written in the core reset is held until the sweep ends
    late_count = 0;
    foreach (START_SETUPS[i]) begin
      probe_running(START_SETUPS[i], running_at_end);
      if (running_at_end)
        late_count = late_count + 1;
      start_in_reset(START_SETUPS[i], running_at_end);
    end
    $display("NOTE %0d of %0d START writes ended while STATUS still showed running", late_count,
             $size(START_SETUPS));
    play_small();

    // APB reset meeting a held START
    start_across_apb_reset();
    load_case("small");
    apply_regs();
    start_and_measure("after the APB reset");
    wait_running();

    // START taken just before a core reset
    for (int i = 0; i < TAKEN_FALLS; i++)
      start_before_reset(0.45 * i);
    taken_across_apb_reset();
    start_and_measure("after the sweep");
    wait_running();
    play_small();
  endtask

  // ---------------------------------------------------------------
  // Test selection
  // ---------------------------------------------------------------

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    $display("TEST %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": begin
        figures_due = 1'b1;
        run_case("workload", 0, 0);
      end
      "stalls":     run_case("stalls", HEAVY_RATE, HEAVY_LONG, 1'b1);
      "objects":    run_case("objects", MODERATE_RATE, MODERATE_LONG);
      "labels":     run_case("labels", MODERATE_RATE, MODERATE_LONG);
      "range":      run_case("range", MODERATE_RATE, MODERATE_LONG);
      "splitmerge": run_case("splitmerge", MODERATE_RATE, MODERATE_LONG);
      "mosaic":     run_case("mosaic", MODERATE_RATE, MODERATE_LONG);
      "window":     run_case("window", MODERATE_RATE, MODERATE_LONG);
      "small":      run_case("small", MODERATE_RATE, MODERATE_LONG);
      "refit":      run_case("refit", MODERATE_RATE, MODERATE_LONG);
      "core_reset": begin
        test_core_reset();
        test_start_reset();
      end
      "start_reset": test_start_reset();
      "apb_reset":  test_apb_reset();
      "registers":  test_registers();
      default:      fail($sformatf("unknown test '%s'", test_name));
    endcase

    // Late words would show here
    repeat (64) @(negedge clk);
    finish_bench();
  end

endmodule
