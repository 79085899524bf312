// ---------------------------------------------------------------
// tb_sgt_sequencer.sv  sweep, pass steps and refit from preset sums
// ---------------------------------------------------------------

module tb_sgt_sequencer;
  import sgt_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;

  always #1 clk = ~clk;

  // ===============================================================
  // Sequencer and moments
  // ===============================================================
  logic                  pass_start = 1'b0;
  logic                  pass_pass = 1'b0;
  logic                  pass_dir = 1'b0;
  logic                  pass_end = 1'b0;
  logic                  proj_idle = 1'b1;
  config_t               pass_cfg;
  logic                  seq_ready;
  logic                  sweep_done;
  logic                  sweeping;
  logic                  refitting;
  logic                  proj_start;
  logic                  seq_en    [LANES];
  logic                  seq_we;
  logic [7:0]            seq_addr  [LANES];
  model_t                seq_wdata [LANES];
  model_t                seq_rdata [LANES];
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
  logic [LABEL_BITS-1:0] free_list   [NEW_ENTRIES];
  logic [3:0]            free_count;
  split_pair_t           split_table [SPLIT_PAIRS];
  merge_pair_t           merge_table [MERGE_PAIRS];
  logic                  ev_split;
  logic                  ev_merge;
  logic                  ev_pass_done;
  logic [8:0]            live_count;

  sgt_sequencer u_sequencer (
    .clk, .rst, .scan_en (1'b0),
    .pass_start, .pass_pass, .pass_dir, .pass_cfg, .pass_end, .proj_idle,
    .seq_ready, .sweep_done, .sweeping, .refitting, .proj_start,
    .seq_en, .seq_we, .seq_addr, .seq_wdata, .seq_rdata,
    .seq_mom_en, .seq_mom_we, .seq_mom_addr, .seq_mom_rdata0, .seq_mom_rdata1,
    .hist_en, .hist_we, .hist_sel, .hist_addr, .hist_wdata, .hist_rdata,
    .sweep_we, .sweep_addr, .free_list, .free_count, .split_table, .merge_table,
    .ev_split, .ev_merge, .ev_pass_done, .live_count
  );

  // The moment pipeline stays idle; the sums are preset in its macros.
  block_t    block_idle;
  decision_t decision_idle;
  logic      moments_pass_end;

  assign block_idle    = '0;
  assign decision_idle = '0;

  sgt_moments u_moments (
    .clk, .rst,
    .blk_s14        (block_idle),
    .blk_valid_s14  (1'b0),
    .decision       (decision_idle),
    .blk_s16        (block_idle),
    .seq_mom_en, .seq_mom_we, .seq_mom_addr, .seq_mom_rdata0, .seq_mom_rdata1,
    .pass_end       (moments_pass_end)
  );

  // ===============================================================
  // Lane and history memories
  // ===============================================================
  // The bench takes a memory's port only while the sequencer is idle.
  logic         bench_own = 1'b0;
  logic         bench_en = 1'b0;
  logic         bench_we = 1'b0;
  logic [7:0]   bench_addr = '0;
  logic [127:0] bench_wdata = '0;
  logic         bench_lane    [LANES];
  logic         bench_history [2];
  logic [127:0] lane_rdata    [LANES];
  logic [127:0] history_rdata [2];
  logic         history_select;

  // As in the top level, each lane's requests pass a register beside the lane, and lane 0's read data
  // returns through one.
  logic         lane_en    [LANES];
  logic         lane_we    [LANES];
  logic [7:0]   lane_addr  [LANES];
  logic [112:0] lane_wdata [LANES];
  logic [127:0] read_back;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    always @(posedge clk) begin
      lane_en[k]    <= rst ? 1'b0 : seq_en[k];
      lane_we[k]    <= seq_we;
      lane_addr[k]  <= seq_addr[k];
      lane_wdata[k] <= seq_wdata[k][112:0];
    end

    sgt_sram_256x128 u_ram (
      .clk,
      .en    (bench_own ? (bench_en && bench_lane[k]) : lane_en[k]),
      .we    (bench_own ? bench_we : lane_we[k]),
      .addr  (bench_own ? bench_addr : lane_addr[k]),
      .wdata (bench_own ? bench_wdata : 128'(lane_wdata[k])),
      .rdata (lane_rdata[k])
    );

    if (k == 0) begin : g_read_back
      always @(posedge clk) begin
        read_back <= lane_rdata[k];
      end
      assign seq_rdata[k] = model_t'(read_back);
    end else begin : g_direct
      assign seq_rdata[k] = model_t'(lane_rdata[k]);
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_history
    sgt_sram_256x128 u_ram (
      .clk,
      .en    (bench_own ? (bench_en && bench_history[d]) : (hist_en && hist_sel == 1'(d))),
      .we    (bench_own ? bench_we : hist_we),
      .addr  (bench_own ? bench_addr : hist_addr),
      .wdata (bench_own ? bench_wdata : 128'(hist_wdata)),
      .rdata (history_rdata[d])
    );
  end

  always @(posedge clk) begin
    history_select <= hist_sel;
  end

  assign hist_rdata = model_t'(history_rdata[history_select]);

  task automatic bench_select(input int group, input int index);
    for (int k = 0; k < LANES; k++) begin
      bench_lane[k] = (group == 0) && (index < 0 || index == k);
    end
    for (int d = 0; d < 2; d++) begin
      bench_history[d] = (group == 1) && (index == d);
    end
  endtask

  task automatic bench_write(input int group, input int index, input int address, input logic [127:0] data);
    @(negedge clk);
    bench_select(group, index);
    bench_own   = 1'b1;
    bench_en    = 1'b1;
    bench_we    = 1'b1;
    bench_addr  = 8'(address);
    bench_wdata = data;
    @(negedge clk);
    bench_en  = 1'b0;
    bench_own = 1'b0;
  endtask

  task automatic bench_read(input int group, input int index, input int address, output logic [127:0] data);
    @(negedge clk);
    bench_select(group, index);
    bench_own  = 1'b1;
    bench_en   = 1'b1;
    bench_we   = 1'b0;
    bench_addr = 8'(address);
    @(negedge clk);
    bench_en  = 1'b0;
    data      = (group == 0) ? lane_rdata[index] : history_rdata[index];
    bench_own = 1'b0;
  endtask

  task automatic preset_moments(input int address, input logic [511:0] pair0, input logic [511:0] pair1);
    u_moments.u_pair0_lo.u_macro.mem[address] = pair0[255:0];
    u_moments.u_pair0_hi.u_macro.mem[address] = pair0[511:256];
    u_moments.u_pair1_lo.u_macro.mem[address] = pair1[255:0];
    u_moments.u_pair1_hi.u_macro.mem[address] = pair1[511:256];
  endtask

  function automatic logic moments_zero(input int address);
    return u_moments.u_pair0_lo.u_macro.mem[address] == '0 && u_moments.u_pair0_hi.u_macro.mem[address] == '0
        && u_moments.u_pair1_lo.u_macro.mem[address] == '0 && u_moments.u_pair1_hi.u_macro.mem[address] == '0;
  endfunction

  // ===============================================================
  // Monitors
  // ===============================================================
  int       cycle = 0;
  int       since_reset = 0;
  int       window_writes = 0;
  logic     window_swept [256];
  int       starts = 0;
  int       splits = 0;
  int       merges = 0;
  int       passes = 0;
  int       history_while_busy = 0;
  int       unknown_outputs = 0;
  logic     table_bits;

  always_comb begin
    table_bits = 1'b0;
    for (int k = 0; k < SPLIT_PAIRS; k++) begin
      table_bits = table_bits ^ split_table[k].valid;
    end
    for (int k = 0; k < MERGE_PAIRS; k++) begin
      table_bits = table_bits ^ merge_table[k].valid;
    end
    for (int k = 0; k < LANES; k++) begin
      table_bits = table_bits ^ seq_en[k] ^ (^seq_addr[k]);
    end
  end

  always @(posedge clk) begin
    cycle       <= cycle + 1;
    since_reset <= rst ? 0 : since_reset + 1;
    if (!rst && sweep_we) begin
      window_writes            <= window_writes + 1;
      window_swept[sweep_addr] <= 1'b1;
    end
    if (proj_start) begin
      starts <= starts + 1;
    end
    if (ev_split) begin
      splits <= splits + 1;
    end
    if (ev_merge) begin
      merges <= merges + 1;
    end
    if (ev_pass_done) begin
      passes <= passes + 1;
    end
    if (hist_en && !proj_idle) begin
      history_while_busy <= history_while_busy + 1;
    end
    // Control outputs must be known from the third cycle after reset.
    if (since_reset > 2 && $isunknown({seq_ready, sweep_done, sweeping, refitting, proj_start, seq_we,
                                       seq_mom_en, seq_mom_we, seq_mom_addr, hist_en, hist_we, hist_sel,
                                       hist_addr, sweep_we, sweep_addr, free_count, live_count, ev_split,
                                       ev_merge, ev_pass_done, table_bits, moments_pass_end})) begin
      unknown_outputs <= unknown_outputs + 1;
    end
  end

  // ===============================================================
  // Sequence
  // ===============================================================
  int           stimulus;
  int           results;
  int           scenarios;
  int           pass_bit;
  int           direction;
  int           min_count;
  int           split_count;
  int           split_residual;
  int           merge_distance;
  int           begin_cycle;
  int           starts_before;
  int           differing;
  int           swept;
  logic [127:0] history_preset [256];
  logic [127:0] word;
  logic [127:0] copy;
  logic [511:0] pair0;
  logic [511:0] pair1;

  initial begin
    pass_cfg = '0;
    bench_select(-1, -1);
    for (int address = 0; address < 256; address++) begin
      window_swept[address] = 1'b0;
    end
    stimulus = $fopen("stimulus.txt", "r");
    results  = $fopen("results.txt", "w");

    // Every memory holds other values before the reset ends.
    repeat (3) @(negedge clk);
    for (int address = 0; address < 256; address++) begin
      bench_write(0, -1, address, {$urandom, $urandom, $urandom, $urandom});
      bench_write(1, 0, address, {$urandom, $urandom, $urandom, $urandom});
      bench_write(1, 1, address, {$urandom, $urandom, $urandom, $urandom});
      preset_moments(address, {16{$urandom}}, {16{$urandom}});
    end
    @(negedge clk);
    rst         = 1'b0;
    begin_cycle = cycle;
    wait (sweep_done);
    @(negedge clk);
    differing = 0;
    for (int address = 0; address < 256; address++) begin
      for (int k = 0; k < LANES; k++) begin
        bench_read(0, k, address, word);
        differing += (word != 128'(NULL_MODEL));
      end
      for (int d = 0; d < 2; d++) begin
        bench_read(1, d, address, word);
        differing += (word != 128'(NULL_MODEL));
      end
      differing += !moments_zero(address);
    end
    swept = 0;
    for (int address = 0; address < 256; address++) begin
      swept += window_swept[address];
    end
    $fdisplay(results, "sweep %0d %0d %0d %0d %0d", differing, window_writes, swept, free_count, sweeping);

    void'($fscanf(stimulus, "%d", scenarios));
    for (int scenario = 0; scenario < scenarios; scenario++) begin
      void'($fscanf(stimulus, "%d %d %d %d %d %d", pass_bit, direction, min_count, split_count, split_residual,
                    merge_distance));
      pass_cfg.min_count      = 16'(min_count);
      pass_cfg.split_count    = 16'(split_count);
      pass_cfg.split_residual = 8'(split_residual);
      pass_cfg.merge_distance = 16'(merge_distance);
      for (int address = 0; address < 256; address++) begin
        void'($fscanf(stimulus, "%h", history_preset[address]));
      end
      for (int address = 0; address < 256; address++) begin
        bench_write(1, direction, address, history_preset[address]);
      end
      $fdisplay(results, "scenario %0d", scenario);

      // Pass start, with the projector busy for a few cycles
      wait (seq_ready);
      starts_before = starts;
      @(negedge clk);
      proj_idle  = 1'b0;
      pass_start = 1'b1;
      pass_pass  = 1'(pass_bit);
      pass_dir   = 1'(direction);
      @(negedge clk);
      pass_start = 1'b0;
      repeat (5) @(negedge clk);
      proj_idle = 1'b1;
      wait (starts == starts_before + 1);
      @(negedge clk);
      proj_idle = 1'b0;
      if (pass_bit == 0) begin
        $fwrite(results, "start_free");
        for (int k = 0; k < int'(free_count); k++) begin
          $fwrite(results, " %0d", free_list[k]);
        end
        $fwrite(results, "\n");
      end
      for (int address = 0; address < 256; address++) begin
        void'($fscanf(stimulus, "%h %h", pair0, pair1));
        preset_moments(address, pair0, pair1);
      end

      // Pass end, with the projection finishing three cycles later
      repeat (20) @(negedge clk);
      pass_end = 1'b1;
      @(negedge clk);
      pass_end    = 1'b0;
      begin_cycle = cycle;
      repeat (3) @(negedge clk);
      proj_idle = 1'b1;
      wait (seq_ready);
      $fdisplay(results, "cycles %0d", cycle - begin_cycle);
      repeat (2) @(negedge clk);

      differing = 0;
      for (int address = 0; address < 256; address++) begin
        bench_read(0, 0, address, word);
        for (int k = 1; k < LANES; k++) begin
          bench_read(0, k, address, copy);
          differing += (copy != word);
        end
        differing += !moments_zero(address);
        $fdisplay(results, "lane %0d %032x", address, word);
      end
      for (int address = 0; address < 256; address++) begin
        bench_read(1, direction, address, word);
        $fdisplay(results, "history %0d %032x", address, word);
      end
      $fdisplay(results, "differing %0d", differing);
      $fwrite(results, "free");
      for (int k = 0; k < int'(free_count); k++) begin
        $fwrite(results, " %0d", free_list[k]);
      end
      $fwrite(results, "\nlive %0d\nmerges", live_count);
      for (int k = 0; k < MERGE_PAIRS; k++) begin
        if (merge_table[k].valid) begin
          $fwrite(results, " %0d>%0d", merge_table[k].from, merge_table[k].into);
        end
      end
      $fwrite(results, "\nsplits");
      for (int k = 0; k < SPLIT_PAIRS; k++) begin
        if (split_table[k].valid) begin
          $fwrite(results, " %0d>%0d", split_table[k].parent, split_table[k].child);
        end
      end
      $fwrite(results, "\nevents %0d %0d %0d\n", splits, merges, passes);
    end
    $fdisplay(results, "monitors %0d %0d", history_while_busy, unknown_outputs);
    $fclose(results);
    $finish;
  end

endmodule
