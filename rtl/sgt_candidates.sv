// ---------------------------------------------------------------
// sgt_candidates.sv  candidate labels of each block from the window
// ---------------------------------------------------------------

module sgt_candidates
  import sgt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  pass_start,

  input  logic                  blk_valid,
  input  block_t                blk,
  input  config_t               pass_cfg,
  input  logic                  pass,
  input  split_pair_t           split_table [SPLIT_PAIRS],

  output logic                  cand_rd_en   [4],
  output logic [7:0]            cand_rd_addr [4],
  input  logic [127:0]          cand_rd_data [4],
  input  logic [8:0]            drow_written_row,
  input  logic [4:0]            drow_written_words,
  input  logic [8:0]            proj_rows_done,
  input  logic                  proj_done,
  output logic [8:0]            cand_fetch_row,

  output logic                  cand_valid [LANES],
  output logic [LABEL_BITS-1:0] cand_label [LANES],
  output logic                  cand_ready
);

  localparam int POSITIONS  = 10;
  localparam int LIST_DEPTH = 4;

  // Streams of the register copy: projected rows gy - 1, gy and gy + 1, and the decided row gy - 1
  localparam int STREAM_UP     = 0;
  localparam int STREAM_CENTRE = 1;
  localparam int STREAM_DOWN   = 2;
  localparam int STREAM_ABOVE  = 3;

  // ===============================================================
  // Field geometry
  // ===============================================================
  logic [1:0]  last_cell_m1;
  logic [10:0] height_m1;
  logic [8:0]  grid_width_m1;
  logic [8:0]  grid_height_m1;
  logic [4:0]  words_m1;

  always_ff @(posedge clk) begin
    last_cell_m1   <= pass_cfg.width[1:0] - 2'd1;
    height_m1      <= pass_cfg.height - 11'd1;
    grid_width_m1  <= 9'((pass_cfg.width - 11'd1) >> 2);
    grid_height_m1 <= 9'((pass_cfg.height - 11'd1) >> 2);
  end

  assign words_m1 = grid_width_m1[8:4];

  // The geometry registers follow the pass configuration one cycle late, so work starts three cycles after
  // pass_start.
  logic       running;
  logic [1:0] settle;
  logic       go;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      settle  <= '0;
    end else if (pass_start) begin
      running <= 1'b1;
      settle  <= 2'd3;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  assign go = running & (settle == 2'd0);

  // ===============================================================
  // Register copy
  // ===============================================================
  // Two groups of four words: slot 0 holds the words of the cell being issued, slot 1 the next group in
  // raster order, which for the last word of a block row is the first word of the next block row.
  logic [127:0] copy_word  [2][4];
  logic         copy_valid [2][4];
  logic [7:0]   copy_prev  [3];
  logic         slot_full  [2];
  logic         shift;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_full[s] = copy_valid[s][0] & copy_valid[s][1] & copy_valid[s][2] & copy_valid[s][3];
    end
  end

  // ===============================================================
  // Fetch
  // ===============================================================
  logic [10:0] fetch_by;
  logic [8:0]  fetch_gy;
  logic [4:0]  fetch_word;
  logic        fetch_end;
  logic        fetch_busy;
  logic        fetch_slot;
  logic [1:0]  ring_count;
  logic        centre_done;
  logic        above_done;
  logic        group_open;
  logic        target_slot;
  logic        lead_ok;
  logic        above_written;
  logic        up_in;
  logic        down_in;
  logic        centre_issue;
  logic        above_issue;
  logic        above_clash;
  logic        alloc;
  logic        finish;
  logic [8:0]  above_row;
  logic [1:0]  above_bank;
  logic [7:0]  above_addr;

  assign fetch_gy      = fetch_by[10:2];
  assign up_in         = fetch_gy != 9'd0;
  assign down_in       = fetch_gy != grid_height_m1;
  assign above_row     = fetch_gy - 9'd1;
  assign above_bank    = fetch_word[1:0];
  assign above_addr    = {4'b1111, above_row[0], fetch_word[4:2]};
  assign lead_ok       = proj_done | (10'(proj_rows_done) >= 10'(fetch_gy) + 10'd16);
  assign above_written = (drow_written_row > above_row) |
                         ((drow_written_row == above_row) & (drow_written_words > fetch_word));

  // The three projected rows of a group lie in three different banks, so they are read in one cycle. The
  // decided word follows a cycle later when its bank is one of theirs.
  assign group_open   = fetch_busy | (go & ~fetch_end & (ring_count != 2'd2));
  assign target_slot  = fetch_busy ? fetch_slot : ring_count[0];
  assign centre_issue = group_open & ~centre_done & lead_ok;
  assign above_clash  = centre_issue & up_in & ((above_bank == fetch_gy[1:0]) | (above_bank == fetch_gy[1:0] - 2'd1) |
                                                ((above_bank == fetch_gy[1:0] + 2'd1) & down_in));
  assign above_issue  = group_open & ~above_done & (~up_in | above_written) & ~above_clash;
  assign alloc        = ~fetch_busy & (centre_issue | above_issue);
  assign finish       = group_open & (centre_done | centre_issue) & (above_done | above_issue);

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      fetch_by    <= '0;
      fetch_word  <= '0;
      fetch_end   <= 1'b0;
      fetch_busy  <= 1'b0;
      fetch_slot  <= 1'b0;
      centre_done <= 1'b0;
      above_done  <= 1'b0;
      ring_count  <= '0;
    end else begin
      ring_count <= ring_count + 2'(alloc) - 2'(shift);
      if (alloc) begin
        fetch_slot <= ring_count[0] & ~shift;
      end else if (shift) begin
        fetch_slot <= 1'b0;
      end
      if (finish) begin
        fetch_busy  <= 1'b0;
        centre_done <= 1'b0;
        above_done  <= 1'b0;
        fetch_word  <= (fetch_word == words_m1) ? 5'd0 : fetch_word + 5'd1;
        if (fetch_word == words_m1) begin
          if (fetch_by == height_m1) begin
            fetch_end <= 1'b1;
          end else begin
            fetch_by <= fetch_by + 11'd1;
          end
        end
      end else begin
        fetch_busy  <= fetch_busy | alloc;
        centre_done <= centre_done | centre_issue;
        above_done  <= above_done | above_issue;
      end
    end
  end

  assign cand_fetch_row = fetch_gy;

  // Bank requests
  // Bank b holds projected row gy + d with d = (b - gy) mod 4 read as 0, +1, none or -1.
  logic       request       [4];
  logic       request_above [4];
  logic [7:0] request_addr  [4];
  logic [1:0] request_stream [4];
  logic [1:0] tag_stream    [3][4];
  logic       tag_slot      [3][4];
  logic       tag_valid     [3][4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] offset;
      logic [4:0] step;
      logic [2:0] group;
      offset            = 2'(b) - fetch_gy[1:0];
      step              = (offset == 2'd1) ? 5'd1 : ((offset == 2'd3) ? 5'h1f : 5'd0);
      group             = 3'((fetch_gy[4:0] + step) >> 2);
      request_above[b]  = above_issue & up_in & (above_bank == 2'(b));
      request[b]        = request_above[b] |
                          (centre_issue & ((offset == 2'd0) | ((offset == 2'd1) & down_in) | ((offset == 2'd3) & up_in)));
      request_addr[b]   = request_above[b] ? above_addr : 8'(group) * 8'd30 + 8'(fetch_word);
      request_stream[b] = request_above[b] ? 2'(STREAM_ABOVE) :
                          ((offset == 2'd3) ? 2'(STREAM_UP) : ((offset == 2'd1) ? 2'(STREAM_DOWN) : 2'(STREAM_CENTRE)));
    end
  end

  // Read data leaves the bank three cycles after the request register, and a group that moves from slot 1 to
  // slot 0 meanwhile takes its words with it.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      cand_rd_addr[b]  <= request_addr[b];
      tag_stream[0][b] <= request_stream[b];
      tag_slot[0][b]   <= target_slot & ~shift;
      for (int k = 1; k < 3; k++) begin
        tag_stream[k][b] <= tag_stream[k - 1][b];
        tag_slot[k][b]   <= tag_slot[k - 1][b] & ~shift;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst | pass_start) begin
        cand_rd_en[b] <= 1'b0;
        for (int k = 0; k < 3; k++) begin
          tag_valid[k][b] <= 1'b0;
        end
      end else begin
        cand_rd_en[b]   <= request[b];
        tag_valid[0][b] <= request[b];
        for (int k = 1; k < 3; k++) begin
          tag_valid[k][b] <= tag_valid[k - 1][b];
        end
      end
    end
  end

  // Copy update
  // Rows outside the field are marked present without a read, and the positions that fall on them are
  // masked when the cell is issued.
  logic         capture      [4];
  logic         capture_slot [4];
  logic [127:0] capture_data [4];
  logic         mark         [4];
  logic         set0         [4];
  logic         set1         [4];

  assign mark[STREAM_UP]     = centre_issue & ~up_in;
  assign mark[STREAM_CENTRE] = 1'b0;
  assign mark[STREAM_DOWN]   = centre_issue & ~down_in;
  assign mark[STREAM_ABOVE]  = above_issue & ~up_in;

  always_comb begin
    for (int st = 0; st < 4; st++) begin
      capture[st]      = 1'b0;
      capture_slot[st] = 1'b0;
      capture_data[st] = '0;
      for (int b = 0; b < 4; b++) begin
        if (tag_valid[2][b] && tag_stream[2][b] == 2'(st)) begin
          capture[st]      = 1'b1;
          capture_slot[st] = tag_slot[2][b];
          capture_data[st] = capture_data[st] | cand_rd_data[b];
        end
      end
      set0[st] = (capture[st] & ~capture_slot[st]) | (mark[st] & ~target_slot);
      set1[st] = (capture[st] & capture_slot[st]) | (mark[st] & target_slot);
    end
  end

  always_ff @(posedge clk) begin
    for (int st = 0; st < 4; st++) begin
      if (shift) begin
        copy_word[0][st] <= (capture[st] & capture_slot[st]) ? capture_data[st] : copy_word[1][st];
      end else if (capture[st]) begin
        copy_word[capture_slot[st]][st] <= capture_data[st];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int st = 0; st < 4; st++) begin
      if (rst | pass_start) begin
        copy_valid[0][st] <= 1'b0;
        copy_valid[1][st] <= 1'b0;
      end else if (shift) begin
        copy_valid[0][st] <= copy_valid[1][st] | set1[st];
        copy_valid[1][st] <= 1'b0;
      end else begin
        copy_valid[0][st] <= copy_valid[0][st] | set0[st];
        copy_valid[1][st] <= copy_valid[1][st] | set1[st];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int st = 0; st < 3; st++) begin
        copy_prev[st] <= copy_word[0][st][127:120];
      end
    end
  end

  // ===============================================================
  // Cell issue
  // ===============================================================
  // Four blocks of a block row share one grid cell and so one candidate list, which is formed here ahead of
  // the blocks and queued.
  logic [8:0]  cell_gx;
  logic [10:0] cell_by;
  logic        cells_end;
  logic [3:0]  cell_column;
  logic        left_in;
  logic        right_in;
  logic        up_cell;
  logic        down_cell;
  logic        cell_ready;
  logic        cell_credit;
  logic        cell_issue;
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;
  logic [2:0]  list_count;

  assign cell_column = cell_gx[3:0];
  assign left_in     = cell_gx != 9'd0;
  assign right_in    = cell_gx != grid_width_m1;
  assign up_cell     = cell_by[10:2] != 9'd0;
  assign down_cell   = cell_by[10:2] != grid_height_m1;
  assign cell_ready  = slot_full[0] & (~((cell_column == 4'd15) & right_in) | slot_full[1]);
  assign cell_credit = (list_count + 3'(stage1_valid) + 3'(stage2_valid) + 3'(stage3_valid)) < 3'(LIST_DEPTH);
  assign cell_issue  = go & ~cells_end & cell_ready & cell_credit;
  assign shift       = cell_issue & ((cell_column == 4'd15) | ~right_in);

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      cell_gx   <= '0;
      cell_by   <= '0;
      cells_end <= 1'b0;
    end else if (cell_issue) begin
      if (right_in) begin
        cell_gx <= cell_gx + 9'd1;
      end else begin
        cell_gx <= '0;
        if (cell_by == height_m1) begin
          cells_end <= 1'b1;
        end else begin
          cell_by <= cell_by + 11'd1;
        end
      end
    end
  end

  // ===============================================================
  // Stage 1: positions
  // ===============================================================
  // Each projected row is seen as 18 labels: the last cell of the previous word, the 16 cells of the current
  // word and the first cell of the next word.
  logic [7:0] row_label [3][18];
  logic [7:0] centre_of [3];
  logic [7:0] left_of   [3];
  logic [7:0] right_of  [3];
  logic [7:0] above_of;
  logic [7:0] position  [POSITIONS];
  logic [7:0] label_s1  [POSITIONS];
  logic [1:0] blocks_s1;

  always_comb begin
    for (int st = 0; st < 3; st++) begin
      row_label[st][0]  = copy_prev[st];
      row_label[st][17] = copy_word[1][st][7:0];
      for (int k = 0; k < 16; k++) begin
        row_label[st][k + 1] = copy_word[0][st][8 * k +: 8];
      end
      left_of[st]   = row_label[st][5'(cell_column)];
      centre_of[st] = row_label[st][5'(cell_column) + 5'd1];
      right_of[st]  = row_label[st][5'(cell_column) + 5'd2];
    end
    above_of = copy_word[0][STREAM_ABOVE][8 * cell_column +: 8];
  end

  // Positions in candidate order
  always_comb begin
    position[0] = centre_of[STREAM_CENTRE];
    position[1] = up_cell ? above_of : 8'd0;
    position[2] = left_in ? left_of[STREAM_CENTRE] : 8'd0;
    position[3] = right_in ? right_of[STREAM_CENTRE] : 8'd0;
    position[4] = up_cell ? centre_of[STREAM_UP] : 8'd0;
    position[5] = down_cell ? centre_of[STREAM_DOWN] : 8'd0;
    position[6] = (up_cell & left_in) ? left_of[STREAM_UP] : 8'd0;
    position[7] = (up_cell & right_in) ? right_of[STREAM_UP] : 8'd0;
    position[8] = (down_cell & left_in) ? left_of[STREAM_DOWN] : 8'd0;
    position[9] = (down_cell & right_in) ? right_of[STREAM_DOWN] : 8'd0;
  end

  always_ff @(posedge clk) begin
    label_s1  <= position;
    blocks_s1 <= right_in ? 2'd3 : last_cell_m1;
    if (rst | pass_start) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= cell_issue;
    end
  end

  // ===============================================================
  // Stage 2: distinct labels and split children
  // ===============================================================
  logic [7:0] label_s2 [POSITIONS];
  logic       keep     [POSITIONS];
  logic       keep_s2  [POSITIONS];
  logic       append   [POSITIONS];
  logic       append_s2 [POSITIONS];
  logic [2:0] pair_of  [POSITIONS];
  logic [2:0] pair_s2  [POSITIONS];
  logic       child_seen [SPLIT_PAIRS];
  logic [1:0] blocks_s2;

  always_comb begin
    for (int p = 0; p < SPLIT_PAIRS; p++) begin
      child_seen[p] = 1'b0;
      for (int j = 0; j < POSITIONS; j++) begin
        child_seen[p] = child_seen[p] | (label_s1[j] == split_table[p].child);
      end
    end

    for (int i = 0; i < POSITIONS; i++) begin
      logic repeated;
      logic parent;
      repeated = 1'b0;
      for (int j = 0; j < i; j++) begin
        repeated = repeated | (label_s1[j] == label_s1[i]);
      end
      keep[i] = (label_s1[i] != 8'd0) & ~repeated;

      // Parents are distinct labels, so at most one pair matches and its index is ORed.
      parent     = 1'b0;
      pair_of[i] = '0;
      for (int p = 0; p < SPLIT_PAIRS; p++) begin
        if (split_table[p].valid && split_table[p].parent == label_s1[i]) begin
          parent     = 1'b1;
          pair_of[i] = pair_of[i] | 3'(p);
        end
      end
      append[i] = pass & keep[i] & parent & ~child_seen[pair_of[i]];
    end
  end

  always_ff @(posedge clk) begin
    label_s2  <= label_s1;
    keep_s2   <= keep;
    append_s2 <= append;
    pair_s2   <= pair_of;
    blocks_s2 <= blocks_s1;
    if (rst | pass_start) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  // ===============================================================
  // Stage 3: order
  // ===============================================================
  // Kept labels take slots in position order, and the children of kept parents follow them in the same order.
  // Once eight labels are kept no child finds a slot.
  logic [7:0] kept_slot   [LANES];
  logic [7:0] child_slot  [LANES];
  logic [7:0] kept_s3     [LANES];
  logic [7:0] child_s3    [LANES];
  logic [3:0] kept_total;
  logic [3:0] kept_s3_total;
  logic [1:0] blocks_s3;

  always_comb begin
    logic [3:0] kept_before;
    logic [3:0] appended_before;
    kept_before     = '0;
    appended_before = '0;
    for (int k = 0; k < LANES; k++) begin
      kept_slot[k]  = '0;
      child_slot[k] = '0;
    end
    for (int i = 0; i < POSITIONS; i++) begin
      for (int k = 0; k < LANES; k++) begin
        if (keep_s2[i] && kept_before == 4'(k)) begin
          kept_slot[k] = kept_slot[k] | label_s2[i];
        end
        if (append_s2[i] && appended_before == 4'(k)) begin
          child_slot[k] = child_slot[k] | split_table[pair_s2[i]].child;
        end
      end
      kept_before     = kept_before + 4'(keep_s2[i]);
      appended_before = appended_before + 4'(append_s2[i]);
    end
    kept_total = (kept_before > 4'd8) ? 4'd8 : kept_before;
  end

  always_ff @(posedge clk) begin
    kept_s3       <= kept_slot;
    child_s3      <= child_slot;
    kept_s3_total <= kept_total;
    blocks_s3     <= blocks_s2;
    if (rst | pass_start) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  // ===============================================================
  // Stage 4: list
  // ===============================================================
  logic [7:0] list_entry [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      list_entry[k] = '0;
      if (kept_s3_total > 4'(k)) begin
        list_entry[k] = kept_s3[k];
      end else begin
        for (int n = 0; n <= k; n++) begin
          if (kept_s3_total == 4'(n)) begin
            list_entry[k] = child_s3[k - n];
          end
        end
      end
    end
  end

  // ===============================================================
  // List queue
  // ===============================================================
  // Each entry keeps the number of blocks of its cell less one, and the head counts the blocks it has served.
  logic [7:0] list_label [LIST_DEPTH][LANES];
  logic [1:0] list_last  [LIST_DEPTH];
  logic [1:0] list_write;
  logic [1:0] list_read;
  logic       list_pop;
  logic [1:0] head_served;
  logic [1:0] head_last;
  logic [1:0] next_last;

  assign head_last = list_last[list_read];
  assign next_last = list_last[list_read + 2'd1];
  assign list_pop  = blk_valid & (head_served == head_last);

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      list_label[list_write] <= list_entry;
      list_last[list_write]  <= blocks_s3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      list_write  <= '0;
      list_read   <= '0;
      list_count  <= '0;
      head_served <= '0;
    end else begin
      list_write  <= list_write + 2'(stage3_valid);
      list_read   <= list_read + 2'(list_pop);
      list_count  <= list_count + 3'(stage3_valid) - 3'(list_pop);
      head_served <= list_pop ? 2'd0 : head_served + 2'(blk_valid);
    end
  end

  // ===============================================================
  // Admission
  // ===============================================================
  // A block enters the cycle after cand_ready, in a cycle of its column's parity. When the next block may be
  // entering now, the block after it must be ready as well. The parity term keeps cand_ready from toggling out
  // of step with the parity while a narrow field waits for its decided row.
  logic       cycle_parity;
  logic       next_column;
  logic       first_ready;
  logic       second_ready;
  logic       maybe_entering;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_parity <= 1'b0;
    end else begin
      cycle_parity <= ~cycle_parity;
    end
  end

  // Cells begin on an even column, so the column parity of a block is the count of blocks served in its cell.
  always_comb begin
    if (!blk_valid) begin
      next_column  = head_served[0];
      first_ready  = list_count >= 3'd1;
      second_ready = (head_served != head_last) ? (list_count >= 3'd1) : (list_count >= 3'd2);
    end else if (head_served != head_last) begin
      next_column  = ~head_served[0];
      first_ready  = list_count >= 3'd1;
      second_ready = (head_served + 2'd1 != head_last) ? (list_count >= 3'd1) : (list_count >= 3'd2);
    end else begin
      next_column  = 1'b0;
      first_ready  = list_count >= 3'd2;
      second_ready = (next_last != 2'd0) ? (list_count >= 3'd2) : (list_count >= 3'd3);
    end
    maybe_entering = cand_ready & (cycle_parity == next_column);
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      cand_ready <= 1'b0;
    end else begin
      cand_ready <= first_ready & (~maybe_entering | second_ready);
    end
  end

  // ===============================================================
  // S0 to S3
  // ===============================================================
  logic       valid_s1;
  logic       valid_s2;
  logic [7:0] out_s1 [LANES];
  logic [7:0] out_s2 [LANES];

  always_ff @(posedge clk) begin
    out_s1 <= list_label[list_read];
    out_s2 <= out_s1;
    for (int k = 0; k < LANES; k++) begin
      cand_label[k] <= out_s2[k];
    end
    if (rst) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      for (int k = 0; k < LANES; k++) begin
        cand_valid[k] <= 1'b0;
      end
    end else begin
      valid_s1 <= blk_valid;
      valid_s2 <= valid_s1;
      for (int k = 0; k < LANES; k++) begin
        cand_valid[k] <= valid_s2 & (out_s2[k] != 8'd0);
      end
    end
  end

  // ===============================================================
  // Checks
  // ===============================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(blk_valid && list_count == 3'd0));
      assert (!(blk_valid && (blk.bx[1:0] != head_served)));
      assert (!(blk_valid && (blk.bx[0] == cycle_parity)));
      assert (!(shift && !slot_full[0]));
      assert (!(stage3_valid && list_count == 3'(LIST_DEPTH)));
    end
  end

endmodule
