// ---------------------------------------------------------------
// sgt_projector.sv  label map projection into the window
// ---------------------------------------------------------------

module sgt_projector
  import sgt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_port,
  input  logic         rst,

  input  logic         lmi_valid,
  input  logic [127:0] lmi_data,
  output logic         lmi_ready,

  input  config_t      pass_cfg,
  input  logic         pass_start,
  input  logic         proj_start,
  input  logic         hist_free,
  input  logic         pass,
  input  logic         dir,
  input  merge_pair_t  merge_table [MERGE_PAIRS],
  input  logic [8:0]   cand_fetch_row,

  output logic         proj_req,
  output logic         proj_we,
  output logic [1:0]   proj_bank,
  output logic [7:0]   proj_addr,
  output logic [127:0] proj_wdata,
  input  logic         proj_grant,
  input  logic [127:0] proj_rdata,

  input  logic         hist_en,
  input  logic         hist_we,
  input  logic         hist_sel,
  input  logic [7:0]   hist_addr,
  input  model_t       hist_wdata,
  output model_t       hist_rdata,

  output logic [8:0]   proj_rows_done,
  output logic         proj_done,
  output logic         proj_idle,
  output logic         ev_dropped
);

  localparam int QUEUE_DEPTH = 10;

  // ===============================================================
  // Field geometry
  // ===============================================================
  logic [9:0]  grid_width;
  logic [9:0]  grid_height;
  logic [8:0]  grid_width_m1;
  logic [8:0]  grid_height_m1;
  logic [4:0]  words_m1;
  logic [9:0]  half_width;
  logic [9:0]  half_height;

  assign grid_width  = 10'((12'(pass_cfg.width) + 12'd3) >> 2);
  assign grid_height = 10'((12'(pass_cfg.height) + 12'd3) >> 2);

  always_ff @(posedge clk) begin
    grid_width_m1  <= 9'(grid_width - 10'd1);
    grid_height_m1 <= 9'(grid_height - 10'd1);
    half_width     <= pass_cfg.width[10:1];
    half_height    <= pass_cfg.height[10:1];
  end

  assign words_m1 = grid_width_m1[8:4];

  // ===============================================================
  // Pass control
  // ===============================================================
  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_LEAD,
    PHASE_CLEAR,
    PHASE_PROJECT
  } phase_t;

  phase_t     phase;
  logic       running;
  logic       started;
  logic       models_ready;
  logic       models_held;
  logic [8:0] rows_done;
  logic       all_done;
  logic [8:0] source_row;
  logic [8:0] clear_row;
  logic [4:0] clear_word;
  logic [4:0] words_taken;
  logic       lead_ok;
  logic       clear_needed;
  logic       clear_skip;
  logic       clear_load;
  logic       row_complete;
  logic       word_load;

  // Source row s may start once the candidates fetch grid row s - 16, because clearing row s + 14 reuses the
  // window slot of row s - 18, and rows s - 14 to s + 14 are then beyond what they read.
  assign lead_ok      = 10'(source_row) <= 10'(cand_fetch_row) + 10'd16;
  assign clear_needed = (10'(clear_row) <= 10'(source_row) + 10'd14) & (clear_row <= grid_height_m1);

  // The projection starts with the pass, and empty cells need no model, so the map of a first field is
  // consumed while the sequencer still loads the lanes. Rows are reported done only after proj_start, which
  // keeps every block out until the lanes hold their models.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (pass_start) begin
            phase <= PHASE_LEAD;
          end
        end
        PHASE_LEAD: begin
          if (lead_ok) begin
            phase <= PHASE_CLEAR;
          end
        end
        PHASE_CLEAR: begin
          if (!clear_needed) begin
            phase <= PHASE_PROJECT;
          end
        end
        default: begin
          if (row_complete) begin
            phase <= (source_row == grid_height_m1) ? PHASE_IDLE : PHASE_LEAD;
          end
        end
      endcase
    end
  end

  assign running = phase != PHASE_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else if (proj_start) begin
      started <= 1'b1;
    end else if (pass_start) begin
      started <= 1'b0;
    end
  end

  // The history port belongs to the projector from hist_free, or from proj_start in a pass without a model
  // copy, until the projection ends. The copy has then read its last history word, and nothing writes the
  // histories before the refit.
  always_ff @(posedge clk) begin
    if (rst) begin
      models_ready <= 1'b0;
    end else if (proj_start | hist_free) begin
      models_ready <= 1'b1;
    end else if (pass_start) begin
      models_ready <= 1'b0;
    end
  end

  assign models_held = models_ready & running;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      source_row <= '0;
      clear_row  <= '0;
      clear_word <= '0;
    end else begin
      if (row_complete) begin
        source_row <= source_row + 9'd1;
      end
      if (clear_skip) begin
        clear_row <= clear_row + 9'd1;
      end
      if (clear_load) begin
        clear_word <= (clear_word == words_m1) ? 5'd0 : clear_word + 5'd1;
        if (clear_word == words_m1) begin
          clear_row <= clear_row + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start | row_complete) begin
      words_taken <= '0;
    end else if (word_load) begin
      words_taken <= words_taken + 5'd1;
    end
  end

  // Window slots
  // A slot is cleared only when a projection has reached it since its last clear over the full grid width.
  // A narrower clear keeps the mark, because the words past the field's width still hold what they held.
  logic [31:0] slot_dirty;
  logic        open_move;
  logic [8:0]  open_row;

  assign clear_skip = (phase == PHASE_CLEAR) & clear_needed & ~slot_dirty[clear_row[4:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_dirty <= '0;
    end else begin
      if (open_move) begin
        slot_dirty[open_row[4:0]] <= 1'b1;
      end
      if (clear_load && clear_word == words_m1 && words_m1 == 5'(GRID_WORDS - 1)) begin
        slot_dirty[clear_row[4:0]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      rows_done <= '0;
      all_done  <= 1'b0;
    end else if (row_complete) begin
      rows_done <= source_row + 9'd1;
      all_done  <= source_row == grid_height_m1;
    end
  end

  assign proj_rows_done = started ? rows_done : 9'd0;
  assign proj_done      = started & all_done;

  assign proj_idle = ~models_held;

  // ===============================================================
  // Label map input
  // ===============================================================
  // Two words behind the pins, so that the registered lmi_ready can stay high at one word per cycle.
  logic [127:0] map_entry [2];
  logic         map_write;
  logic         map_read;
  logic [1:0]   map_count;
  logic [1:0]   map_count_next;
  logic         map_take;
  logic         map_valid;
  logic [127:0] map_word;
  logic [4:0]   accept_word;
  logic [8:0]   accept_row;
  logic         accept_end;
  logic         accept_end_next;

  assign map_take        = lmi_valid & lmi_ready;
  assign map_count_next  = map_count + 2'(map_take) - 2'(word_load);
  assign map_valid       = map_count != 2'd0;
  assign map_word        = map_entry[map_read];
  assign accept_end_next = accept_end | (map_take & (accept_word == words_m1) & (accept_row == grid_height_m1));

  // The free entry is written whenever map_open, a copy of lmi_ready, is set, so that the late lmi_valid
  // steers only the counters and not the enables of 256 flip-flops. Without a transfer the count stays,
  // and the entry stays free.
  logic map_open;

  always_ff @(posedge clk) begin
    if (map_open) begin
      map_entry[map_write] <= lmi_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_write <= 1'b0;
      map_read  <= 1'b0;
      map_count <= 2'd0;
    end else begin
      map_write <= map_write ^ map_take;
      map_read  <= map_read ^ word_load;
      map_count <= map_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      accept_word <= '0;
      accept_row  <= '0;
      accept_end  <= 1'b0;
    end else begin
      accept_end <= accept_end_next;
      if (map_take) begin
        accept_word <= (accept_word == words_m1) ? 5'd0 : accept_word + 5'd1;
        if (accept_word == words_m1) begin
          accept_row <= accept_row + 9'd1;
        end
      end
    end
  end

  // The map of a pass is taken only while its projection runs, so nothing is accepted before START or
  // across a pass boundary. Ready is found for a cycle with and without a transfer, and lmi_valid only
  // chooses between the two.
  logic ready_taken;
  logic ready_idle;
  logic ready_next;

  assign ready_taken = running & (map_count + 2'd1 - 2'(word_load) != 2'd2) & ~accept_end &
                       ~((accept_word == words_m1) & (accept_row == grid_height_m1));
  assign ready_idle  = running & (map_count - 2'(word_load) != 2'd2) & ~accept_end;
  assign ready_next  = map_take ? ready_taken : ready_idle;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      lmi_ready <= 1'b0;
      map_open  <= 1'b0;
    end else begin
      lmi_ready <= ready_next;
      map_open  <= ready_next;
    end
  end

  // ===============================================================
  // Cell issue
  // ===============================================================
  logic [127:0] cell_labels;
  logic [15:0]  cell_pending;
  logic [4:0]   cell_word;
  logic [15:0]  cell_first;
  logic [15:0]  cell_rest;
  logic [3:0]   cell_index;
  logic [7:0]   cell_label;
  logic [15:0]  word_cells;
  logic         credit_ok;
  logic         issue;
  logic [3:0]   in_flight;
  logic [3:0]   queue_count;
  logic [7:1]   step;

  assign cell_first = cell_pending & (~cell_pending + 16'd1);
  assign cell_rest  = cell_pending & ~cell_first;

  always_comb begin
    cell_index = '0;
    cell_label = '0;
    for (int k = 0; k < 16; k++) begin
      cell_index = cell_index | ({4{cell_first[k]}} & 4'(k));
      cell_label = cell_label | ({8{cell_first[k]}} & cell_labels[8 * k +: 8]);
    end
  end

  // Cells past the grid width in the last word of a row are ignored, and so are empty cells.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      word_cells[k] = (map_word[8 * k +: 8] != 8'd0) & ((words_taken != words_m1) | (4'(k) <= grid_width_m1[3:0]));
    end
  end

  // Every issued cell owns a queue place. Ten places hold the seven steps of pass 0, the head and two more,
  // so a cell issues every cycle while the store keeps up.
  assign credit_ok  = (5'(queue_count) + 5'(in_flight)) < 5'(QUEUE_DEPTH);
  assign issue      = (phase == PHASE_PROJECT) & (cell_pending != 16'd0) & (pass | models_held) & credit_ok;
  assign word_load  = (phase == PHASE_PROJECT) & map_valid & (words_taken <= words_m1) &
                      ((cell_pending == 16'd0) | (issue & (cell_rest == 16'd0)));

  always_ff @(posedge clk) begin
    if (word_load) begin
      cell_labels <= map_word;
      cell_word   <= words_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      cell_pending <= '0;
    end else if (word_load) begin
      cell_pending <= word_cells;
    end else if (issue) begin
      cell_pending <= cell_rest;
    end
  end

  // ===============================================================
  // History memories
  // ===============================================================
  // The sequencer drives the macros through one multiplexer while it holds the port, so that its read data
  // returns the cycle after hist_en.
  logic         own_en;
  logic [7:0]   own_addr;
  logic         hist_sel_d;
  logic         ram_en    [2];
  logic         ram_we    [2];
  logic [7:0]   ram_addr  [2];
  logic [127:0] ram_rdata [2];
  model_t       own_model;

  always_ff @(posedge clk) begin
    if (rst) begin
      own_en <= 1'b0;
    end else begin
      own_en <= issue & ~pass;
    end
  end

  always_ff @(posedge clk) begin
    own_addr   <= cell_label;
    hist_sel_d <= hist_sel;
  end

  for (genvar d = 0; d < 2; d++) begin : g_hist_port
    assign ram_en[d]   = models_held ? (own_en & (dir == 1'(d))) : (hist_en & (hist_sel == 1'(d)));
    assign ram_we[d]   = ~models_held & hist_we;
    assign ram_addr[d] = models_held ? own_addr : hist_addr;
  end

  sgt_sram_256x128 u_hist0 (
    .clk   (clk),
    .en    (ram_en[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (hist_wdata),
    .rdata (ram_rdata[0])
  );

  sgt_sram_256x128 u_hist1 (
    .clk   (clk),
    .en    (ram_en[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (hist_wdata),
    .rdata (ram_rdata[1])
  );

  assign hist_rdata = model_t'(ram_rdata[hist_sel_d]);
  assign own_model  = model_t'(ram_rdata[dir]);

  // ===============================================================
  // Pass 0 displacement
  // ===============================================================
  // Step k is the k-th cycle after issue. The model arrives in step 2, the products a1*xc, a2*yc, a4*xc and
  // a5*yc each take their own multiplier in steps 3 and 4, and the destination is known in step 7.
  logic [8:0]                   gx_s1;
  logic [7:0]                   label_s1;
  logic [8:0]                   gx_s2;
  logic [7:0]                   label_s2;
  logic signed [COORD_BITS-1:0] xc_s2;
  logic signed [COORD_BITS-1:0] yc;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= {step[6:1], issue & ~pass};
    end
  end

  always_ff @(posedge clk) begin
    gx_s1    <= {cell_word, cell_index};
    label_s1 <= cell_label;
    gx_s2    <= gx_s1;
    label_s2 <= label_s1;
    xc_s2    <= $signed({gx_s1, 2'b10}) - $signed({1'b0, half_width});
    yc       <= $signed({source_row, 2'b10}) - $signed({1'b0, half_height});
  end

  // Multiplier operands
  logic signed [PARAM_BITS-1:0] a1_s3;
  logic signed [PARAM_BITS-1:0] a2_s3;
  logic signed [PARAM_BITS-1:0] a4_s3;
  logic signed [PARAM_BITS-1:0] a5_s3;
  logic signed [COORD_BITS-1:0] a1_xc_s3;
  logic signed [COORD_BITS-1:0] a2_yc_s3;
  logic signed [COORD_BITS-1:0] a4_xc_s3;
  logic signed [COORD_BITS-1:0] a5_yc_s3;

  always_ff @(posedge clk) begin
    a1_s3    <= own_model.a1;
    a2_s3    <= own_model.a2;
    a4_s3    <= own_model.a4;
    a5_s3    <= own_model.a5;
    a1_xc_s3 <= xc_s2;
    a2_yc_s3 <= yc;
    a4_xc_s3 <= xc_s2;
    a5_yc_s3 <= yc;
  end

  // Offsets and cell alongside the products
  logic signed [PARAM_BITS-1:0] a0_s3;
  logic signed [PARAM_BITS-1:0] a3_s3;
  logic signed [PARAM_BITS-1:0] a0_s4;
  logic signed [PARAM_BITS-1:0] a3_s4;
  logic signed [PARAM_BITS-1:0] a0_s5;
  logic signed [PARAM_BITS-1:0] a3_s5;
  logic [8:0]                   gx_s3;
  logic [7:0]                   label_s3;
  logic [8:0]                   gx_s4;
  logic [7:0]                   label_s4;
  logic [8:0]                   gx_s5;
  logic [7:0]                   label_s5;
  logic [8:0]                   gx_s6;
  logic [7:0]                   label_s6;

  always_ff @(posedge clk) begin
    a0_s3    <= own_model.a0;
    a3_s3    <= own_model.a3;
    a0_s4    <= a0_s3;
    a3_s4    <= a3_s3;
    a0_s5    <= a0_s4;
    a3_s5    <= a3_s4;
    gx_s3    <= gx_s2;
    label_s3 <= label_s2;
    gx_s4    <= gx_s3;
    label_s4 <= label_s3;
    gx_s5    <= gx_s4;
    label_s5 <= label_s4;
    gx_s6    <= gx_s5;
    label_s6 <= label_s5;
  end

  // Products and their sums
  logic signed [PARAM_BITS+COORD_BITS-1:0] a1_xc_s5;
  logic signed [PARAM_BITS+COORD_BITS-1:0] a2_yc_s5;
  logic signed [PARAM_BITS+COORD_BITS-1:0] a4_xc_s5;
  logic signed [PARAM_BITS+COORD_BITS-1:0] a5_yc_s5;
  logic signed [27:0]                      sum_x;
  logic signed [27:0]                      sum_y;

  sgt_product #(.A_BITS(PARAM_BITS), .B_BITS(COORD_BITS), .LOW_BITS(6)) u_a1_xc (
    .clk     (clk),
    .a       (a1_s3),
    .b       (a1_xc_s3),
    .product (a1_xc_s5)
  );

  sgt_product #(.A_BITS(PARAM_BITS), .B_BITS(COORD_BITS), .LOW_BITS(6)) u_a2_yc (
    .clk     (clk),
    .a       (a2_s3),
    .b       (a2_yc_s3),
    .product (a2_yc_s5)
  );

  sgt_product #(.A_BITS(PARAM_BITS), .B_BITS(COORD_BITS), .LOW_BITS(6)) u_a4_xc (
    .clk     (clk),
    .a       (a4_s3),
    .b       (a4_xc_s3),
    .product (a4_xc_s5)
  );

  sgt_product #(.A_BITS(PARAM_BITS), .B_BITS(COORD_BITS), .LOW_BITS(6)) u_a5_yc (
    .clk     (clk),
    .a       (a5_s3),
    .b       (a5_yc_s3),
    .product (a5_yc_s5)
  );

  always_ff @(posedge clk) begin
    sum_x <= 28'(a1_xc_s5) + 28'(a2_yc_s5);
    sum_y <= 28'(a4_xc_s5) + 28'(a5_yc_s5);
  end

  // Rounded displacement in grid cells
  // The rounding constant is added to a0 and a3 while they wait, so the displacement is a sum of two terms.
  logic signed [PARAM_BITS:0]   final_a0;
  logic signed [PARAM_BITS:0]   final_a3;
  logic [8:0]                   final_gx;
  logic [7:0]                   final_label;
  logic signed [17:0]           shift_x;
  logic signed [17:0]           shift_y;
  logic signed [11:0]           dgx;
  logic signed [11:0]           dgy;

  always_ff @(posedge clk) begin
    final_a0    <= 17'(a0_s5) + 17'sd32;
    final_a3    <= 17'(a3_s5) + 17'sd32;
    final_gx    <= gx_s6;
    final_label <= label_s6;
  end

  assign shift_x = 18'(final_a0) + 18'(sum_x >>> 14);
  assign shift_y = 18'(final_a3) + 18'(sum_y >>> 14);

  always_ff @(posedge clk) begin
    dgx <= 12'(shift_x >>> 6);
    dgy <= 12'(shift_y >>> 6);
  end

  // Destination and range
  // Each bound is tested as the sign of its own sum, without forming the destination first, so that the
  // queue write waits for one carry chain only.
  logic signed [12:0] target_x;
  logic signed [12:0] target_y;
  logic signed [12:0] room_x;
  logic signed [12:0] room_y;
  logic               in_range;

  assign target_x = $signed({4'b0000, final_gx}) + 13'(dgx);
  assign target_y = $signed({4'b0000, source_row}) + 13'(dgy);
  assign room_x   = $signed({4'b0000, grid_width_m1}) - $signed({4'b0000, final_gx}) - 13'(dgx);
  assign room_y   = $signed({4'b0000, grid_height_m1}) - $signed({4'b0000, source_row}) - 13'(dgy);
  assign in_range = ~target_x[12] & ~room_x[12] & ~target_y[12] & ~room_y[12] & (dgy >= -12'sd14) & (dgy <= 12'sd14);

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_dropped <= 1'b0;
    end else begin
      ev_dropped <= step[7] & ~in_range;
    end
  end

  // ===============================================================
  // Pass 1 merge map
  // ===============================================================
  logic       merge_valid;
  logic       merge_hit;
  logic [7:0] merge_into;
  logic [7:0] merged_label;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= issue & pass;
    end
  end

  // Every label appears at most once as a merge source, so the matching targets are ORed.
  always_comb begin
    merge_hit  = 1'b0;
    merge_into = '0;
    for (int p = 0; p < MERGE_PAIRS; p++) begin
      if (merge_table[p].valid && merge_table[p].from == label_s1) begin
        merge_hit  = 1'b1;
        merge_into = merge_into | merge_table[p].into;
      end
    end
  end

  assign merged_label = merge_hit ? merge_into : label_s1;

  // ===============================================================
  // Projection queue
  // ===============================================================
  logic       queue_push;
  logic       queue_pop;
  logic [8:0] push_row;
  logic [8:0] push_col;
  logic [7:0] push_label;
  logic [8:0] queue_row   [QUEUE_DEPTH];
  logic [8:0] queue_col   [QUEUE_DEPTH];
  logic [7:0] queue_label [QUEUE_DEPTH];
  logic [3:0] queue_write;
  logic [3:0] queue_read;
  logic       retire;
  logic [8:0] head_row;
  logic [8:0] head_col;
  logic [7:0] head_label;
  logic       head_valid;

  assign queue_push = (step[7] & in_range) | merge_valid;
  assign push_row   = pass ? source_row : target_y[8:0];
  assign push_col   = pass ? gx_s1 : target_x[8:0];
  assign push_label = pass ? merged_label : final_label;
  assign retire     = step[7] | merge_valid;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_row[queue_write]   <= push_row;
      queue_col[queue_write]   <= push_col;
      queue_label[queue_write] <= push_label;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      in_flight   <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= (queue_write == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_write + 4'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_read + 4'd1;
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
      in_flight   <= in_flight + 4'(issue) - 4'(retire);
    end
  end

  // The read pointer never passes the last place, so the head is an OR of the decoded places, and no pointer
  // value reads an undefined entry.
  always_comb begin
    head_row   = '0;
    head_col   = '0;
    head_label = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      head_row   = head_row | ({9{queue_read == 4'(k)}} & queue_row[k]);
      head_col   = head_col | ({9{queue_read == 4'(k)}} & queue_col[k]);
      head_label = head_label | ({8{queue_read == 4'(k)}} & queue_label[k]);
    end
  end

  assign head_valid = queue_count != 4'd0;

  // ===============================================================
  // Open word
  // ===============================================================
  // Projections into one window word gather here, later ones over earlier ones, until a projection into
  // another word or the end of the row sends the word to the store.
  typedef enum logic [2:0] {
    STORE_IDLE,
    STORE_READ,
    STORE_WAIT,
    STORE_MERGE,
    STORE_WRITE
  } store_t;

  store_t       store_state;
  logic         store_free;
  logic         store_load;
  logic         open_valid;
  logic [4:0]   open_word;
  logic [127:0] open_data;
  logic [15:0]  open_mask;
  logic         same_word;
  logic         end_flush;
  logic         engine_empty;

  assign store_free   = (store_state == STORE_IDLE) | ((store_state == STORE_WRITE) & proj_grant);
  assign same_word    = open_valid & (open_row == head_row) & (open_word == head_col[8:4]);
  assign queue_pop    = head_valid & (same_word | ~open_valid | store_free);
  assign engine_empty = (words_taken > words_m1) & (cell_pending == 16'd0) & (in_flight == 4'd0);
  assign end_flush    = (phase == PHASE_PROJECT) & open_valid & ~head_valid & engine_empty & store_free;
  assign open_move    = (queue_pop & open_valid & ~same_word) | end_flush;
  assign clear_load   = (phase == PHASE_CLEAR) & clear_needed & slot_dirty[clear_row[4:0]] & store_free;
  assign store_load   = clear_load | open_move;
  assign row_complete = (phase == PHASE_PROJECT) & engine_empty & ~head_valid & ~open_valid &
                        (store_state == STORE_IDLE);

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      for (int slot = 0; slot < 16; slot++) begin
        if (head_col[3:0] == 4'(slot)) begin
          open_data[8 * slot +: 8] <= head_label;
        end
      end
      if (same_word) begin
        open_mask <= open_mask | (16'(1) << head_col[3:0]);
      end else begin
        open_mask <= 16'(1) << head_col[3:0];
        open_row  <= head_row;
        open_word <= head_col[8:4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      open_valid <= 1'b0;
    end else if (queue_pop) begin
      open_valid <= 1'b1;
    end else if (end_flush) begin
      open_valid <= 1'b0;
    end
  end

  // ===============================================================
  // Store
  // ===============================================================
  // One word at a time is read, merged under its mask and written back, so a later word always reads the
  // writes of the earlier ones. Clearing writes zero words through the same registers.
  logic [4:0]   store_row_in;
  logic [4:0]   store_word_in;
  logic [127:0] store_data;
  logic [15:0]  store_mask;
  logic [127:0] keep_mask;

  assign store_row_in  = clear_load ? clear_row[4:0] : open_row[4:0];
  assign store_word_in = clear_load ? clear_word : open_word;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      keep_mask[8 * k +: 8] = {8{store_mask[k]}};
    end
  end

  always_ff @(posedge clk) begin
    if (store_load) begin
      proj_bank  <= store_row_in[1:0];
      proj_addr  <= 8'(store_row_in[4:2]) * 8'd30 + 8'(store_word_in);
      store_mask <= open_mask;
      store_data <= clear_load ? '0 : open_data;
    end else if (store_state == STORE_MERGE) begin
      store_data <= (proj_rdata & ~keep_mask) | (store_data & keep_mask);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      store_state <= STORE_IDLE;
    end else if (store_load) begin
      store_state <= (clear_load | (open_mask == 16'hffff)) ? STORE_WRITE : STORE_READ;
    end else begin
      case (store_state)
        STORE_READ: begin
          if (proj_grant) begin
            store_state <= STORE_WAIT;
          end
        end
        STORE_WAIT: begin
          store_state <= STORE_MERGE;
        end
        STORE_MERGE: begin
          store_state <= STORE_WRITE;
        end
        STORE_WRITE: begin
          if (proj_grant) begin
            store_state <= STORE_IDLE;
          end
        end
        default: begin
          store_state <= STORE_IDLE;
        end
      endcase
    end
  end

  assign proj_req   = (store_state == STORE_READ) | (store_state == STORE_WRITE);
  assign proj_we    = store_state == STORE_WRITE;
  assign proj_wdata = store_data;

  // ===============================================================
  // Checks
  // ===============================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(hist_en && models_held));
      assert (!(pass_start && running));
      assert (!(queue_push && queue_count == 4'(QUEUE_DEPTH) && !queue_pop));
      assert (!(store_load && !store_free));
      assert (!(map_take && map_count == 2'd2));
    end
  end

endmodule
