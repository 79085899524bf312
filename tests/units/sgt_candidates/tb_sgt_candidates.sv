// ---------------------------------------------------------------
// tb_sgt_candidates.sv  window side driven by emulated neighbour units
// ---------------------------------------------------------------

module tb_sgt_candidates;
  import sgt_pkg::*;

  localparam int MAX_BLOCKS = MAX_WIDTH * MAX_HEIGHT;
  localparam int MAX_WORDS  = 270 * GRID_WORDS;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // ===============================================================
  // Units under test
  // ===============================================================
  logic         rst;
  logic         rst_port;
  logic         pass_start;
  logic         proj_start;
  logic         pass_bit;
  logic         dir_bit;
  config_t      cfg;
  logic         lmi_valid;
  logic [127:0] lmi_data;
  logic         lmi_ready;
  merge_pair_t  merge_table [MERGE_PAIRS];
  split_pair_t  split_table [SPLIT_PAIRS];
  logic [8:0]   cand_fetch_row;
  logic         proj_req;
  logic         proj_we;
  logic [1:0]   proj_bank;
  logic [7:0]   proj_addr;
  logic [127:0] proj_wdata;
  logic         proj_grant;
  logic [127:0] proj_rdata;
  logic         hist_en;
  logic         hist_we;
  logic         hist_sel;
  logic [7:0]   hist_addr;
  model_t       hist_wdata;
  model_t       hist_rdata;
  logic [8:0]   proj_rows_done;
  logic         proj_done;
  logic         proj_idle;
  logic         ev_dropped;
  logic         cand_rd_en   [4];
  logic [7:0]   cand_rd_addr [4];
  logic [127:0] cand_rd_data [4];
  logic         drow_we;
  logic [8:0]   drow_row;
  logic [4:0]   drow_word;
  logic [127:0] drow_data;
  logic [8:0]   drow_written_row;
  logic [4:0]   drow_written_words;
  logic         sweep_we;
  logic [7:0]   sweep_addr;
  logic         blk_valid;
  block_t       blk;
  logic         cand_valid [LANES];
  logic [7:0]   cand_label [LANES];
  logic         cand_ready;

  sgt_projector u_projector (
    .pass_cfg (cfg),
    .pass     (pass_bit),
    .dir      (dir_bit),
    .*
  );

  sgt_window u_window (.*);

  sgt_candidates u_candidates (
    .pass_cfg (cfg),
    .pass     (pass_bit),
    .*
  );

  // ===============================================================
  // Case data
  // ===============================================================
  string        case_dir;
  logic [127:0] history_words [512];
  logic [127:0] map_words     [MAX_WORDS];
  logic [7:0]   decided       [MAX_BLOCKS];
  logic [63:0]  expected      [MAX_BLOCKS];
  logic [7:0]   projected     [MAX_BLOCKS];
  logic [16:0]  table_words   [MERGE_PAIRS + SPLIT_PAIRS];
  int           width;
  int           height;
  int           grid_width;
  int           grid_height;
  int           map_length;
  int           block_gap;
  int           map_gap;
  int           drops_expected;
  int           pass_index;
  int           errors;
  int           pass_errors;
  int           cycle;

  always @(posedge clk) begin
    cycle++;
  end

  // ===============================================================
  // Label map stream
  // ===============================================================
  // Four words past the map are offered, and none of them may be taken.
  logic map_on = 1'b0;
  int   map_next;
  int   map_taken;

  always @(posedge clk) begin
    if (lmi_valid && lmi_ready) begin
      map_next++;
      map_taken++;
    end
    if (!map_on) begin
      lmi_valid <= 1'b0;
    end else if (lmi_valid && !lmi_ready) begin
      lmi_valid <= 1'b1;
    end else if (map_next < map_length + 4 && $urandom_range(99) >= map_gap) begin
      lmi_valid <= 1'b1;
      lmi_data  <= (map_next < map_length) ? map_words[map_next] : {4{32'hdeadbeef}};
    end else begin
      lmi_valid <= 1'b0;
    end
  end

  // ===============================================================
  // Field input
  // ===============================================================
  // Blocks enter as the field input lets them: after cand_ready, on the parity of their column, with gaps.
  logic blocks_on = 1'b0;
  logic phase;
  int   bx;
  int   by;
  int   presented;
  int   first_cycle;
  int   last_cycle;

  always @(posedge clk) begin
    phase     <= rst ? 1'b0 : ~phase;
    blk_valid <= 1'b0;
    if (blocks_on && presented < width * height && cand_ready && (bx[0] == phase) &&
        $urandom_range(99) >= block_gap) begin
      blk_valid    <= 1'b1;
      blk          <= '0;
      blk.bx       <= 11'(bx);
      blk.by       <= 11'(by);
      blk.index    <= 21'(presented);
      blk.row_last <= bx == width - 1;
      if (presented == 0) begin
        first_cycle = cycle;
      end
      last_cycle = cycle;
      presented++;
      if (bx == width - 1) begin
        bx = 0;
        by++;
      end else begin
        bx++;
      end
    end
  end

  // ===============================================================
  // Decided rows
  // ===============================================================
  // A word of a decided row is written 17 cycles after its last block entered, as the pipeline delivers it.
  int decided_valid [18];
  int decided_index [18];

  always @(posedge clk) begin
    int word_bx;
    int word_by;
    drow_we <= 1'b0;
    if (decided_valid[17]) begin
      word_bx = decided_index[17] % width;
      word_by = decided_index[17] / width;
      if ((word_by % 4 == 3 || word_by == height - 1) && (word_bx % 64 == 63 || word_bx == width - 1)) begin
        logic [127:0] word;
        word = '0;
        for (int k = 0; k < 16; k++) begin
          int gx;
          gx = 16 * (word_bx / 64) + k;
          if (gx < grid_width) begin
            word[8 * k +: 8] = decided[word_by * width + 4 * gx];
          end
        end
        drow_we   <= 1'b1;
        drow_row  <= 9'(word_by / 4);
        drow_word <= 5'(word_bx / 64);
        drow_data <= word;
      end
    end
    for (int k = 17; k > 0; k--) begin
      decided_valid[k] = decided_valid[k - 1];
      decided_index[k] = decided_index[k - 1];
    end
    decided_valid[0] = blk_valid;
    decided_index[0] = int'(blk.index);
  end

  // ===============================================================
  // Candidate lists at S3
  // ===============================================================
  int check_valid [3];
  int check_index [3];
  int checked;
  int drops_seen;

  always @(posedge clk) begin
    if (ev_dropped) begin
      drops_seen++;
    end
    if (check_valid[2]) begin
      logic [63:0] want;
      want = expected[check_index[2]];
      for (int k = 0; k < LANES; k++) begin
        if (cand_valid[k] != (want[8 * k +: 8] != 8'd0) || (cand_valid[k] && cand_label[k] != want[8 * k +: 8])) begin
          if (errors + pass_errors < 20) begin
            $display("pass %0d block (%0d,%0d) lane %0d: got %0d/%0d, expected %0d", pass_index,
                     check_index[2] % width, check_index[2] / width, k, cand_valid[k], cand_label[k],
                     want[8 * k +: 8]);
          end
          pass_errors++;
        end
      end
      checked++;
    end else if (!rst) begin
      for (int k = 0; k < LANES; k++) begin
        if (cand_valid[k] !== 1'b0) begin
          $display("pass %0d: lane %0d valid without a block at cycle %0d", pass_index, k, cycle);
          pass_errors++;
        end
      end
    end
    for (int k = 2; k > 0; k--) begin
      check_valid[k] = check_valid[k - 1];
      check_index[k] = check_index[k - 1];
    end
    check_valid[0] = blk_valid;
    check_index[0] = int'(blk.index);
  end

  // ===============================================================
  // Port rules
  // ===============================================================
  // No block may enter before proj_start, because the lanes are loaded until then.
  logic proj_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst && (cand_ready || proj_rows_done != 9'd0 || proj_done) && !proj_seen) begin
      $display("pass %0d: lead reported before proj_start at cycle %0d", pass_index, cycle);
      pass_errors++;
    end
    if (proj_start) begin
      proj_seen = 1'b1;
    end else if (pass_start) begin
      proj_seen = 1'b0;
    end
  end

  // lmi_ready is high only between pass_start and the last word of the map.
  logic map_open = 1'b0;
  int   map_counted;

  always @(posedge clk) begin
    if (!rst && lmi_ready && !map_open) begin
      $display("pass %0d: lmi_ready high outside the map at cycle %0d", pass_index, cycle);
      pass_errors++;
    end
    if (lmi_valid && lmi_ready) begin
      map_counted++;
    end
    if (map_counted == map_length) begin
      map_open = 1'b0;
    end
    if (pass_start) begin
      map_open    = 1'b1;
      map_counted = 0;
    end
  end

  // History read data arrives the cycle after the request.
  logic         history_pending = 1'b0;
  logic [127:0] history_expected;

  always @(posedge clk) begin
    if (history_pending && hist_rdata !== model_t'(history_expected)) begin
      $display("history read gave %h, expected %h", hist_rdata, history_expected);
      errors++;
    end
    history_pending  = hist_en && !hist_we;
    history_expected = history_words[{hist_sel, hist_addr}];
  end

  // ===============================================================
  // Window after a pass
  // ===============================================================
  function automatic logic [127:0] bank_word(int bank, int address);
    case (bank)
      0:       return u_window.u_bank0.u_macro.mem[address];
      1:       return u_window.u_bank1.u_macro.mem[address];
      2:       return u_window.u_bank2.u_macro.mem[address];
      default: return u_window.u_bank3.u_macro.mem[address];
    endcase
  endfunction

  // The last 32 grid rows of the pass are still in the window and must equal the complete projection.
  task automatic check_window();
    for (int gy = (grid_height > 32) ? grid_height - 32 : 0; gy < grid_height; gy++) begin
      for (int gx = 0; gx < grid_width; gx++) begin
        logic [127:0] word;
        int           slot;
        slot = gy % 32;
        word = bank_word(slot % 4, (slot / 4) * GRID_WORDS + gx / 16);
        if (word[8 * (gx % 16) +: 8] != projected[gy * grid_width + gx]) begin
          if (errors + pass_errors < 20) begin
            $display("pass %0d window cell (%0d,%0d): got %0d, expected %0d", pass_index, gx, gy,
                     word[8 * (gx % 16) +: 8], projected[gy * grid_width + gx]);
          end
          pass_errors++;
        end
      end
    end
  endtask

  // ===============================================================
  // Sequence
  // ===============================================================
  // Inputs of this block change on the falling edge, away from the edge at which the units sample them.
  initial begin
    int passes;
    int fields;
    int timeout;
    int pass_kind;
    int direction;
    int list;
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = ".";
    end
    $readmemh({case_dir, "/history.hex"}, history_words);
    list = $fopen({case_dir, "/passes.txt"}, "r");
    fields = $fscanf(list, "%d", passes);

    rst        = 1'b1;
    rst_port   = 1'b1;
    pass_start = 1'b0;
    proj_start = 1'b0;
    hist_en    = 1'b0;
    hist_we    = 1'b0;
    hist_sel   = 1'b0;
    hist_addr  = '0;
    hist_wdata = '0;
    sweep_we   = 1'b0;
    sweep_addr = '0;
    pass_bit   = 1'b0;
    dir_bit    = 1'b0;
    cfg        = '0;
    cfg.width  = 11'd16;
    cfg.height = 11'd16;
    errors     = 0;
    cycle      = 0;
    for (int p = 0; p < MERGE_PAIRS; p++) begin
      merge_table[p] = '0;
    end
    for (int p = 0; p < SPLIT_PAIRS; p++) begin
      split_table[p] = '0;
    end
    repeat (4) @(negedge clk);
    rst_port = 1'b0;
    @(negedge clk);
    rst = 1'b0;

    // Reset sweep, history load and read-back
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      sweep_we   = 1'b1;
      sweep_addr = 8'(a);
    end
    @(negedge clk);
    sweep_we = 1'b0;
    for (int a = 0; a < 512; a++) begin
      hist_en    = 1'b1;
      hist_we    = 1'b1;
      hist_sel   = a[8];
      hist_addr  = 8'(a);
      hist_wdata = history_words[a];
      @(negedge clk);
    end
    hist_en = 1'b0;
    hist_we = 1'b0;
    for (int a = 0; a < 16; a++) begin
      int entry;
      entry = $urandom_range(511);
      hist_en   = 1'b1;
      hist_sel  = entry[8];
      hist_addr = 8'(entry);
      @(negedge clk);
      hist_en = 1'b0;
      @(negedge clk);
    end

    // Passes
    for (int p = 0; p < passes; p++) begin
      string prefix;
      pass_index  = p;
      pass_errors = 0;
      fields = $fscanf(list, "%d %d %d %d %d %d %d", width, height, pass_kind, direction, map_gap, block_gap,
                       drops_expected);
      grid_width  = (width + 3) / 4;
      grid_height = (height + 3) / 4;
      map_length  = grid_height * ((grid_width + 15) / 16);
      prefix      = $sformatf("%s/pass%0d_", case_dir, p);
      $readmemh({prefix, "map.hex"}, map_words);
      $readmemh({prefix, "decided.hex"}, decided);
      $readmemh({prefix, "lists.hex"}, expected);
      $readmemh({prefix, "window.hex"}, projected);
      $readmemh({prefix, "tables.hex"}, table_words);

      @(negedge clk);
      for (int k = 0; k < MERGE_PAIRS; k++) begin
        merge_table[k] = merge_pair_t'(table_words[k]);
      end
      for (int k = 0; k < SPLIT_PAIRS; k++) begin
        split_table[k] = split_pair_t'(table_words[MERGE_PAIRS + k]);
      end
      cfg.width  = 11'(width);
      cfg.height = 11'(height);
      pass_bit   = 1'(pass_kind);
      dir_bit    = 1'(direction);
      @(negedge clk);
      pass_start = 1'b1;
      map_next   = 0;
      map_taken  = 0;
      presented  = 0;
      bx         = 0;
      by         = 0;
      checked    = 0;
      drops_seen = 0;
      @(negedge clk);
      pass_start = 1'b0;
      map_on     = 1'b1;

      // The sequencer loads the lanes before proj_start, for a time that varies from pass to pass.
      repeat (5 + (p * 233) % 700) @(negedge clk);
      proj_start = 1'b1;
      blocks_on  = 1'b1;
      @(negedge clk);
      proj_start = 1'b0;
      timeout = 0;
      while ((checked < width * height || !proj_done) && timeout < 50 * width * height + 200000) begin
        @(negedge clk);
        timeout++;
      end
      repeat (40) @(negedge clk);
      blocks_on = 1'b0;
      map_on    = 1'b0;
      @(negedge clk);
      check_window();

      // Refit reads of the history memories through the sequencer port
      for (int a = 0; a < 8; a++) begin
        int entry;
        entry = $urandom_range(511);
        hist_en   = 1'b1;
        hist_we   = 1'b0;
        hist_sel  = entry[8];
        hist_addr = 8'(entry);
        @(negedge clk);
        hist_en = 1'b0;
        @(negedge clk);
      end

      if (checked != width * height || drops_seen != drops_expected || map_taken != map_length) begin
        pass_errors++;
      end
      $display("pass %0d: %0d x %0d, pass bit %0d, blocks %0d of %0d, drops %0d of %0d, map words %0d of %0d, %0d blocks per 1000 cycles, errors %0d",
               p, width, height, pass_kind, checked, width * height, drops_seen, drops_expected, map_taken,
               map_length, (presented * 1000) / (last_cycle - first_cycle + 1), pass_errors);
      errors += pass_errors;
    end
    $display("errors %0d", errors);
    $finish;
  end

endmodule
