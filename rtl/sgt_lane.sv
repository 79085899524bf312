// ---------------------------------------------------------------
// sgt_lane.sv  candidate lane: model read and cost
// ---------------------------------------------------------------

module sgt_lane
  import sgt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  cand_valid,
  input  logic [LABEL_BITS-1:0] cand_label,
  input  block_t                blk,

  input  new_entry_t            new_entries   [NEW_ENTRIES],
  input  logic                  entry_visible [NEW_ENTRIES],

  input  logic                  seq_en,
  input  logic                  seq_we,
  input  logic [7:0]            seq_addr,
  input  model_t                seq_wdata,
  output model_t                seq_rdata,

  output score_t                score
);

  // ===============================================================
  // S5 to S6: model address and block
  // ===============================================================
  logic                         valid_s6;
  logic [LABEL_BITS-1:0]        label_s6;
  logic                         visible_s6 [NEW_ENTRIES];
  logic signed [COORD_BITS-1:0] x_s6;
  logic signed [COORD_BITS-1:0] y_s6;
  logic signed [VEC_BITS-1:0]   vx_s6;
  logic signed [VEC_BITS-1:0]   vy_s6;

  always_ff @(posedge clk) begin
    valid_s6   <= cand_valid;
    label_s6   <= cand_label;
    visible_s6 <= entry_visible;
    x_s6       <= blk.x;
    y_s6       <= blk.y;
    vx_s6      <= blk.vx;
    vy_s6      <= blk.vy;
    if (rst) begin
      valid_s6 <= 1'b0;
    end
  end

  // ===============================================================
  // Model memory
  // ===============================================================
  // The sequencer drives the macro directly, so that its read data returns the cycle after seq_en.
  logic         ram_en;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_rdata;
  model_t       model;

  // Macro inputs, sequencer first
  assign ram_en   = seq_en | valid_s6;
  assign ram_we   = seq_en & seq_we;
  assign ram_addr = seq_en ? seq_addr : label_s6;

  sgt_sram_256x128 u_model_ram (
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (seq_wdata),
    .rdata (ram_rdata)
  );

  assign model     = model_t'(ram_rdata);
  assign seq_rdata = model;

  a_single_access : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(seq_en && valid_s6));

  // ===============================================================
  // S6: new-label entry match
  // ===============================================================
  // Entry labels are distinct within a pass, so at most one entry matches and the vectors are ORed.
  logic                       entry_match [NEW_ENTRIES];
  logic                       hit_s6;
  logic signed [VEC_BITS-1:0] entry_vx_s6;
  logic signed [VEC_BITS-1:0] entry_vy_s6;

  always_comb begin
    hit_s6      = 1'b0;
    entry_vx_s6 = '0;
    entry_vy_s6 = '0;
    for (int k = 0; k < NEW_ENTRIES; k++) begin
      entry_match[k] = visible_s6[k] && (new_entries[k].label == label_s6);
      hit_s6         = hit_s6 | entry_match[k];
      entry_vx_s6    = entry_vx_s6 | (entry_match[k] ? new_entries[k].vx : '0);
      entry_vy_s6    = entry_vy_s6 | (entry_match[k] ? new_entries[k].vy : '0);
    end
  end

  // ===============================================================
  // S6 to S7
  // ===============================================================
  // A matching entry is translation-only, so its position is zeroed and every product vanishes.
  logic                         valid_s7;
  logic [LABEL_BITS-1:0]        label_s7;
  logic                         hit_s7;
  logic signed [VEC_BITS-1:0]   entry_vx_s7;
  logic signed [VEC_BITS-1:0]   entry_vy_s7;
  logic signed [COORD_BITS-1:0] x_s7;
  logic signed [COORD_BITS-1:0] y_s7;
  logic signed [VEC_BITS-1:0]   vx_s7;
  logic signed [VEC_BITS-1:0]   vy_s7;

  always_ff @(posedge clk) begin
    valid_s7    <= valid_s6;
    label_s7    <= label_s6;
    hit_s7      <= hit_s6;
    entry_vx_s7 <= entry_vx_s6;
    entry_vy_s7 <= entry_vy_s6;
    x_s7        <= hit_s6 ? '0 : x_s6;
    y_s7        <= hit_s6 ? '0 : y_s6;
    vx_s7       <= vx_s6;
    vy_s7       <= vy_s6;
    if (rst) begin
      valid_s7 <= 1'b0;
    end
  end

  // ===============================================================
  // S7: partial products
  // ===============================================================
  // Each coordinate splits into an unsigned low part of 6 bits and a signed high part of 5 bits. The
  // eight products are registered apart and a0 and a3 only selected, so that the read data passes
  // through one multiplier before its register.
  logic signed [6:0] x_low;
  logic signed [6:0] y_low;
  logic signed [4:0] x_high;
  logic signed [4:0] y_high;

  assign x_low  = {1'b0, x_s7[5:0]};
  assign y_low  = {1'b0, y_s7[5:0]};
  assign x_high = x_s7[10:6];
  assign y_high = y_s7[10:6];

  logic                         valid_s8;
  logic [LABEL_BITS-1:0]        label_s8;
  logic signed [21:0]           a1_x_low_s8;
  logic signed [21:0]           a2_y_low_s8;
  logic signed [20:0]           a1_x_high_s8;
  logic signed [20:0]           a2_y_high_s8;
  logic signed [21:0]           a4_x_low_s8;
  logic signed [21:0]           a5_y_low_s8;
  logic signed [20:0]           a4_x_high_s8;
  logic signed [20:0]           a5_y_high_s8;
  logic signed [PARAM_BITS-1:0] a0_s8;
  logic signed [PARAM_BITS-1:0] a3_s8;
  logic signed [VEC_BITS-1:0]   vx_s8;
  logic signed [VEC_BITS-1:0]   vy_s8;
  logic [8:0]                   terms_s8;

  always_ff @(posedge clk) begin
    valid_s8     <= valid_s7;
    label_s8     <= label_s7;
    a1_x_low_s8  <= model.a1 * x_low;
    a2_y_low_s8  <= model.a2 * y_low;
    a1_x_high_s8 <= model.a1 * x_high;
    a2_y_high_s8 <= model.a2 * y_high;
    a4_x_low_s8  <= model.a4 * x_low;
    a5_y_low_s8  <= model.a5 * y_low;
    a4_x_high_s8 <= model.a4 * x_high;
    a5_y_high_s8 <= model.a5 * y_high;
    a0_s8        <= hit_s7 ? PARAM_BITS'(entry_vx_s7) : model.a0;
    a3_s8        <= hit_s7 ? PARAM_BITS'(entry_vy_s7) : model.a3;
    vx_s8        <= vx_s7;
    vy_s8        <= vy_s7;
    terms_s8     <= hit_s7 ? '0 : model.res + model.hist;
    if (rst) begin
      valid_s8 <= 1'b0;
    end
  end

  // ===============================================================
  // S8: vector error
  // ===============================================================
  // v - (a0 + (p >> 14)) is taken as ((v - a0) * 2^14 + 2^14 - 1 - p) >> 14, which keeps the floor of p
  // exact. All seven terms are written as one sum, so that they share one carry chain.
  logic signed [31:0] error_x_full;
  logic signed [31:0] error_y_full;

  assign error_x_full = (32'(vx_s8) <<< 14) - (32'(a0_s8) <<< 14) + 32'h3fff
                      - 32'(a1_x_low_s8) - 32'(a2_y_low_s8) - (32'(a1_x_high_s8) <<< 6) - (32'(a2_y_high_s8) <<< 6);
  assign error_y_full = (32'(vy_s8) <<< 14) - (32'(a3_s8) <<< 14) + 32'h3fff
                      - 32'(a4_x_low_s8) - 32'(a5_y_low_s8) - (32'(a4_x_high_s8) <<< 6) - (32'(a5_y_high_s8) <<< 6);

  logic                  valid_s9;
  logic [LABEL_BITS-1:0] label_s9;
  logic signed [17:0]    error_x_s9;
  logic signed [17:0]    error_y_s9;
  logic [8:0]            terms_s9;

  always_ff @(posedge clk) begin
    valid_s9   <= valid_s8;
    label_s9   <= label_s8;
    error_x_s9 <= error_x_full[31:14];
    error_y_s9 <= error_y_full[31:14];
    terms_s9   <= terms_s8;
    if (rst) begin
      valid_s9 <= 1'b0;
    end
  end

  // ===============================================================
  // S9: cost and residual
  // ===============================================================
  // |e| is taken as (e ^ sign) + sign, and the cost as (|ex| + |ey| + 4 * terms) >> 2, which equals the
  // residual plus the terms. Both are written as whole sums so that no carry chain follows another.
  logic [16:0] base_x;
  logic [16:0] base_y;
  logic        sign_x;
  logic        sign_y;
  logic [15:0] residual;
  logic [16:0] cost_sum;

  assign sign_x   = error_x_s9[17];
  assign sign_y   = error_y_s9[17];
  assign base_x   = 17'(error_x_s9 ^ {18{sign_x}});
  assign base_y   = 17'(error_y_s9 ^ {18{sign_y}});
  assign residual = 16'((18'(base_x) + 18'(base_y) + 18'(sign_x) + 18'(sign_y)) >> 2);
  assign cost_sum = 17'((19'(base_x) + 19'(base_y) + 19'(sign_x) + 19'(sign_y) + {8'd0, terms_s9, 2'd0}) >> 2);

  always_ff @(posedge clk) begin
    score.valid <= valid_s9;
    score.label <= label_s9;
    score.cost  <= (cost_sum[16:8] != '0) ? 8'd255 : cost_sum[7:0];
    score.resid <= (residual[15:8] != '0) ? 8'd255 : residual[7:0];
    if (rst) begin
      score.valid <= 1'b0;
    end
  end

endmodule
