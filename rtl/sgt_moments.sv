// ---------------------------------------------------------------
// sgt_moments.sv  moment products and pair read-modify-write
// ---------------------------------------------------------------

module sgt_moments
  import sgt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  block_t                blk_s14,
  input  logic                  blk_valid_s14,
  input  decision_t             decision,
  input  block_t                blk_s16,

  input  logic                  seq_mom_en,
  input  logic                  seq_mom_we,
  input  logic [7:0]            seq_mom_addr,
  output logic [511:0]          seq_mom_rdata0,
  output logic [511:0]          seq_mom_rdata1,

  output logic                  pass_end
);

  localparam int MOMENT_BITS  = $bits(moment_t);
  localparam int PRODUCT_BITS = 2 * COORD_BITS;
  localparam int MIXED_BITS   = COORD_BITS + VEC_BITS;

  // Terms one block adds to its label
  typedef struct packed {
    logic                           count;
    logic signed [COORD_BITS-1:0]   x;
    logic signed [COORD_BITS-1:0]   y;
    logic signed [VEC_BITS-1:0]     vx;
    logic signed [VEC_BITS-1:0]     vy;
    logic [7:0]                     r;
    logic signed [PRODUCT_BITS-1:0] xx;
    logic signed [PRODUCT_BITS-1:0] xy;
    logic signed [PRODUCT_BITS-1:0] yy;
    logic signed [MIXED_BITS-1:0]   xvx;
    logic signed [MIXED_BITS-1:0]   yvx;
    logic signed [MIXED_BITS-1:0]   xvy;
    logic signed [MIXED_BITS-1:0]   yvy;
    logic [15:0]                    rr;
  } terms_t;

  // Lower 16 bits of every sum, with the carry out of them
  typedef struct packed {
    logic [16:0] srr;
    logic [16:0] sr;
    logic [16:0] syvy;
    logic [16:0] sxvy;
    logic [16:0] syvx;
    logic [16:0] sxvx;
    logic [16:0] svy;
    logic [16:0] svx;
    logic [16:0] syy;
    logic [16:0] sxy;
    logic [16:0] sxx;
    logic [16:0] sy;
    logic [16:0] sx;
    logic [16:0] n;
  } low_t;

  // Each term extended to the width of its sum
  function automatic moment_t widen(terms_t terms);
    widen.n    = 21'(terms.count);
    widen.sx   = 31'(terms.x);
    widen.sy   = 31'(terms.y);
    widen.sxx  = 40'(terms.xx);
    widen.sxy  = 40'(terms.xy);
    widen.syy  = 39'(terms.yy);
    widen.svx  = 32'(terms.vx);
    widen.svy  = 32'(terms.vy);
    widen.sxvx = 42'(terms.xvx);
    widen.syvx = 42'(terms.yvx);
    widen.sxvy = 42'(terms.xvy);
    widen.syvy = 42'(terms.yvy);
    widen.sr   = 28'(terms.r);
    widen.srr  = 36'(terms.rr);
  endfunction

  // ===============================================================
  // S14 to S17: position and vector products
  // ===============================================================
  // Each multiplier takes its own copy of its operands at S15, so that no bit of the block drives all
  // seven of them, and its product is ready at S17.
  logic signed [COORD_BITS-1:0]   xx_x_s15;
  logic signed [COORD_BITS-1:0]   xy_x_s15;
  logic signed [COORD_BITS-1:0]   xy_y_s15;
  logic signed [COORD_BITS-1:0]   yy_y_s15;
  logic signed [COORD_BITS-1:0]   xvx_x_s15;
  logic signed [VEC_BITS-1:0]     xvx_vx_s15;
  logic signed [COORD_BITS-1:0]   yvx_y_s15;
  logic signed [VEC_BITS-1:0]     yvx_vx_s15;
  logic signed [COORD_BITS-1:0]   xvy_x_s15;
  logic signed [VEC_BITS-1:0]     xvy_vy_s15;
  logic signed [COORD_BITS-1:0]   yvy_y_s15;
  logic signed [VEC_BITS-1:0]     yvy_vy_s15;

  always_ff @(posedge clk) begin
    xx_x_s15   <= blk_s14.x;
    xy_x_s15   <= blk_s14.x;
    xy_y_s15   <= blk_s14.y;
    yy_y_s15   <= blk_s14.y;
    xvx_x_s15  <= blk_s14.x;
    xvx_vx_s15 <= blk_s14.vx;
    yvx_y_s15  <= blk_s14.y;
    yvx_vx_s15 <= blk_s14.vx;
    xvy_x_s15  <= blk_s14.x;
    xvy_vy_s15 <= blk_s14.vy;
    yvy_y_s15  <= blk_s14.y;
    yvy_vy_s15 <= blk_s14.vy;
  end

  logic signed [PRODUCT_BITS-1:0] xx_s17;
  logic signed [PRODUCT_BITS-1:0] xy_s17;
  logic signed [PRODUCT_BITS-1:0] yy_s17;
  logic signed [MIXED_BITS-1:0]   xvx_s17;
  logic signed [MIXED_BITS-1:0]   yvx_s17;
  logic signed [MIXED_BITS-1:0]   xvy_s17;
  logic signed [MIXED_BITS-1:0]   yvy_s17;

  sgt_product #(.A_BITS(COORD_BITS), .B_BITS(COORD_BITS), .LOW_BITS(6)) u_xx (
    .clk     (clk),
    .a       (xx_x_s15),
    .b       (xx_x_s15),
    .product (xx_s17)
  );

  sgt_product #(.A_BITS(COORD_BITS), .B_BITS(COORD_BITS), .LOW_BITS(6)) u_xy (
    .clk     (clk),
    .a       (xy_x_s15),
    .b       (xy_y_s15),
    .product (xy_s17)
  );

  sgt_product #(.A_BITS(COORD_BITS), .B_BITS(COORD_BITS), .LOW_BITS(6)) u_yy (
    .clk     (clk),
    .a       (yy_y_s15),
    .b       (yy_y_s15),
    .product (yy_s17)
  );

  sgt_product #(.A_BITS(COORD_BITS), .B_BITS(VEC_BITS), .LOW_BITS(6)) u_xvx (
    .clk     (clk),
    .a       (xvx_x_s15),
    .b       (xvx_vx_s15),
    .product (xvx_s17)
  );

  sgt_product #(.A_BITS(COORD_BITS), .B_BITS(VEC_BITS), .LOW_BITS(6)) u_yvx (
    .clk     (clk),
    .a       (yvx_y_s15),
    .b       (yvx_vx_s15),
    .product (yvx_s17)
  );

  sgt_product #(.A_BITS(COORD_BITS), .B_BITS(VEC_BITS), .LOW_BITS(6)) u_xvy (
    .clk     (clk),
    .a       (xvy_x_s15),
    .b       (xvy_vy_s15),
    .product (xvy_s17)
  );

  sgt_product #(.A_BITS(COORD_BITS), .B_BITS(VEC_BITS), .LOW_BITS(6)) u_yvy (
    .clk     (clk),
    .a       (yvy_y_s15),
    .b       (yvy_vy_s15),
    .product (yvy_s17)
  );

  // ===============================================================
  // S16: read request and forwarding
  // ===============================================================
  // Pair p takes the blocks of columns with bx mod 2 = p. Admission on the column's cycle parity puts
  // two blocks of one pair an even number of cycles apart, so reads fall on odd and writes on even
  // edges of that pair, and the block two cycles ahead is the only update not yet written.
  logic                  accumulate_s16;
  logic                  pair_s16;
  logic                  forward_s16;
  logic                  read_s16 [2];

  logic                  accumulate_s18;
  logic                  pair_s18;
  logic [LABEL_BITS-1:0] label_s18;

  assign accumulate_s16 = decision.valid && decision.accumulate;
  assign pair_s16       = blk_s16.bx[0];
  assign forward_s16    = accumulate_s18 && (label_s18 == decision.label);
  assign read_s16[0]    = accumulate_s16 && !pair_s16;
  assign read_s16[1]    = accumulate_s16 && pair_s16;

  // ===============================================================
  // S16 to S17
  // ===============================================================
  logic                         accumulate_s17;
  logic                         pair_s17;
  logic                         last_s17;
  logic [LABEL_BITS-1:0]        label_s17;
  logic                         update_s17    [2];
  logic                         take_sum_s17  [2];
  logic                         take_read_s17 [2];
  logic signed [COORD_BITS-1:0] x_s17;
  logic signed [COORD_BITS-1:0] y_s17;
  logic signed [VEC_BITS-1:0]   vx_s17;
  logic signed [VEC_BITS-1:0]   vy_s17;
  logic [7:0]                   resid_s17;
  logic [15:0]                  rr_s17;
  terms_t                       terms_s17;

  always_ff @(posedge clk) begin
    accumulate_s17 <= accumulate_s16;
    last_s17       <= decision.valid && blk_s16.field_last;
    pair_s17       <= pair_s16;
    label_s17      <= decision.label;
    x_s17          <= blk_s16.x;
    y_s17          <= blk_s16.y;
    vx_s17         <= blk_s16.vx;
    vy_s17         <= blk_s16.vy;
    resid_s17      <= decision.resid;
    rr_s17         <= decision.resid * decision.resid;
    for (int p = 0; p < 2; p++) begin
      update_s17[p]    <= read_s16[p];
      take_sum_s17[p]  <= read_s16[p] && forward_s16;
      take_read_s17[p] <= read_s16[p] && !forward_s16;
    end
    if (rst) begin
      accumulate_s17 <= 1'b0;
      last_s17       <= 1'b0;
      for (int p = 0; p < 2; p++) begin
        update_s17[p]    <= 1'b0;
        take_sum_s17[p]  <= 1'b0;
        take_read_s17[p] <= 1'b0;
      end
    end
  end

  always_comb begin
    terms_s17.count = 1'b1;
    terms_s17.x     = x_s17;
    terms_s17.y     = y_s17;
    terms_s17.vx    = vx_s17;
    terms_s17.vy    = vy_s17;
    terms_s17.r     = resid_s17;
    terms_s17.rr    = rr_s17;
    terms_s17.xx    = xx_s17;
    terms_s17.xy    = xy_s17;
    terms_s17.yy    = yy_s17;
    terms_s17.xvx   = xvx_s17;
    terms_s17.yvx   = yvx_s17;
    terms_s17.xvy   = xvy_s17;
    terms_s17.yvy   = yvy_s17;
  end

  // ===============================================================
  // S17 to S18: operands and low sums
  // ===============================================================
  // An operand is the read word, the forwarded sum of the pair or zero, and the terms are zero unless the
  // block updates the pair, so an idle pair sums to zero. The low 16 bits of every sum are added here, in
  // the read cycle, so that only the upper bits and a carry are left for the next cycle. Only the upper
  // bits of operand_s18 and terms_s18 are read after this edge.
  moment_t               rdata_s17      [2];
  moment_t               operand_s17    [2];
  terms_t                pair_terms_s17 [2];
  moment_t               addend_s17     [2];
  moment_t               operand_s18    [2];
  terms_t                terms_s18      [2];
  low_t                  low_s18        [2];
  moment_t               sum_s19        [2];
  logic                  last_s18;

  for (genvar p = 0; p < 2; p++) begin : g_operand
    assign operand_s17[p]    = (take_sum_s17[p] ? sum_s19[p] : '0) | (take_read_s17[p] ? rdata_s17[p] : '0);
    assign pair_terms_s17[p] = update_s17[p] ? terms_s17 : '0;
    assign addend_s17[p]     = widen(pair_terms_s17[p]);

    always_ff @(posedge clk) begin
      low_s18[p].n    <= 17'(operand_s17[p].n[15:0])    + 17'(addend_s17[p].n[15:0]);
      low_s18[p].sx   <= 17'(operand_s17[p].sx[15:0])   + 17'(addend_s17[p].sx[15:0]);
      low_s18[p].sy   <= 17'(operand_s17[p].sy[15:0])   + 17'(addend_s17[p].sy[15:0]);
      low_s18[p].sxx  <= 17'(operand_s17[p].sxx[15:0])  + 17'(addend_s17[p].sxx[15:0]);
      low_s18[p].sxy  <= 17'(operand_s17[p].sxy[15:0])  + 17'(addend_s17[p].sxy[15:0]);
      low_s18[p].syy  <= 17'(operand_s17[p].syy[15:0])  + 17'(addend_s17[p].syy[15:0]);
      low_s18[p].svx  <= 17'(operand_s17[p].svx[15:0])  + 17'(addend_s17[p].svx[15:0]);
      low_s18[p].svy  <= 17'(operand_s17[p].svy[15:0])  + 17'(addend_s17[p].svy[15:0]);
      low_s18[p].sxvx <= 17'(operand_s17[p].sxvx[15:0]) + 17'(addend_s17[p].sxvx[15:0]);
      low_s18[p].syvx <= 17'(operand_s17[p].syvx[15:0]) + 17'(addend_s17[p].syvx[15:0]);
      low_s18[p].sxvy <= 17'(operand_s17[p].sxvy[15:0]) + 17'(addend_s17[p].sxvy[15:0]);
      low_s18[p].syvy <= 17'(operand_s17[p].syvy[15:0]) + 17'(addend_s17[p].syvy[15:0]);
      low_s18[p].sr   <= 17'(operand_s17[p].sr[15:0])   + 17'(addend_s17[p].sr[15:0]);
      low_s18[p].srr  <= 17'(operand_s17[p].srr[15:0])  + 17'(addend_s17[p].srr[15:0]);
      operand_s18[p]  <= operand_s17[p];
      terms_s18[p]    <= pair_terms_s17[p];
    end
  end

  always_ff @(posedge clk) begin
    accumulate_s18 <= accumulate_s17;
    last_s18       <= last_s17;
    pair_s18       <= pair_s17;
    label_s18      <= label_s17;
    if (rst) begin
      accumulate_s18 <= 1'b0;
      last_s18       <= 1'b0;
    end
  end

  // ===============================================================
  // S18 to S19: upper sums
  // ===============================================================
  moment_t               addend_s18 [2];
  logic                  write_s19  [2];
  logic                  last_s19;
  logic [LABEL_BITS-1:0] label_s19;

  for (genvar p = 0; p < 2; p++) begin : g_sum
    assign addend_s18[p] = widen(terms_s18[p]);

    always_ff @(posedge clk) begin
      sum_s19[p].n    <= {operand_s18[p].n[20:16]    + addend_s18[p].n[20:16]    + 5'(low_s18[p].n[16]),
                          low_s18[p].n[15:0]};
      sum_s19[p].sx   <= {operand_s18[p].sx[30:16]   + addend_s18[p].sx[30:16]   + 15'(low_s18[p].sx[16]),
                          low_s18[p].sx[15:0]};
      sum_s19[p].sy   <= {operand_s18[p].sy[30:16]   + addend_s18[p].sy[30:16]   + 15'(low_s18[p].sy[16]),
                          low_s18[p].sy[15:0]};
      sum_s19[p].sxx  <= {operand_s18[p].sxx[39:16]  + addend_s18[p].sxx[39:16]  + 24'(low_s18[p].sxx[16]),
                          low_s18[p].sxx[15:0]};
      sum_s19[p].sxy  <= {operand_s18[p].sxy[39:16]  + addend_s18[p].sxy[39:16]  + 24'(low_s18[p].sxy[16]),
                          low_s18[p].sxy[15:0]};
      sum_s19[p].syy  <= {operand_s18[p].syy[38:16]  + addend_s18[p].syy[38:16]  + 23'(low_s18[p].syy[16]),
                          low_s18[p].syy[15:0]};
      sum_s19[p].svx  <= {operand_s18[p].svx[31:16]  + addend_s18[p].svx[31:16]  + 16'(low_s18[p].svx[16]),
                          low_s18[p].svx[15:0]};
      sum_s19[p].svy  <= {operand_s18[p].svy[31:16]  + addend_s18[p].svy[31:16]  + 16'(low_s18[p].svy[16]),
                          low_s18[p].svy[15:0]};
      sum_s19[p].sxvx <= {operand_s18[p].sxvx[41:16] + addend_s18[p].sxvx[41:16] + 26'(low_s18[p].sxvx[16]),
                          low_s18[p].sxvx[15:0]};
      sum_s19[p].syvx <= {operand_s18[p].syvx[41:16] + addend_s18[p].syvx[41:16] + 26'(low_s18[p].syvx[16]),
                          low_s18[p].syvx[15:0]};
      sum_s19[p].sxvy <= {operand_s18[p].sxvy[41:16] + addend_s18[p].sxvy[41:16] + 26'(low_s18[p].sxvy[16]),
                          low_s18[p].sxvy[15:0]};
      sum_s19[p].syvy <= {operand_s18[p].syvy[41:16] + addend_s18[p].syvy[41:16] + 26'(low_s18[p].syvy[16]),
                          low_s18[p].syvy[15:0]};
      sum_s19[p].sr   <= {operand_s18[p].sr[27:16]   + addend_s18[p].sr[27:16]   + 12'(low_s18[p].sr[16]),
                          low_s18[p].sr[15:0]};
      sum_s19[p].srr  <= {operand_s18[p].srr[35:16]  + addend_s18[p].srr[35:16]  + 20'(low_s18[p].srr[16]),
                          low_s18[p].srr[15:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      write_s19[p] <= accumulate_s18 && (pair_s18 == 1'(p));
    end
    last_s19  <= last_s18;
    label_s19 <= label_s18;
    if (rst) begin
      last_s19 <= 1'b0;
      for (int p = 0; p < 2; p++) begin
        write_s19[p] <= 1'b0;
      end
    end
  end

  // The field's last block is written at this edge, so the sequencer may read its label next cycle.
  always_ff @(posedge clk) begin
    pass_end <= last_s19;
    if (rst) begin
      pass_end <= 1'b0;
    end
  end

  // ===============================================================
  // Pair macros
  // ===============================================================
  logic                  ram_en    [2];
  logic                  ram_we    [2];
  logic [7:0]            ram_addr  [2];
  logic [511:0]          ram_wdata [2];
  logic [511:0]          ram_rdata [2];

  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign ram_en[p]    = read_s16[p] | write_s19[p] | seq_mom_en;
    assign ram_we[p]    = write_s19[p] | (seq_mom_en & seq_mom_we);
    assign ram_addr[p]  = write_s19[p] ? label_s19 : (read_s16[p] ? decision.label : seq_mom_addr);
    assign ram_wdata[p] = {(512 - MOMENT_BITS)'(0), sum_s19[p]};
    assign rdata_s17[p] = moment_t'(ram_rdata[p][MOMENT_BITS-1:0]);

    a_read_or_write : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_s16[p] && write_s19[p]));
    a_sequencer_alone : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                         !(seq_mom_en && (read_s16[p] || write_s19[p])));
    a_zero_clear : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                    (seq_mom_en && seq_mom_we) |-> (sum_s19[p] == '0));
  end

  sgt_sram_256x256 u_pair0_lo (
    .clk   (clk),
    .en    (ram_en[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0][255:0]),
    .rdata (ram_rdata[0][255:0])
  );

  sgt_sram_256x256 u_pair0_hi (
    .clk   (clk),
    .en    (ram_en[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0][511:256]),
    .rdata (ram_rdata[0][511:256])
  );

  sgt_sram_256x256 u_pair1_lo (
    .clk   (clk),
    .en    (ram_en[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1][255:0]),
    .rdata (ram_rdata[1][255:0])
  );

  sgt_sram_256x256 u_pair1_hi (
    .clk   (clk),
    .en    (ram_en[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1][511:256]),
    .rdata (ram_rdata[1][511:256])
  );

  assign seq_mom_rdata0 = ram_rdata[0];
  assign seq_mom_rdata1 = ram_rdata[1];

  // Two updates two cycles apart must fall on one pair, or the forwarded sum would be the other pair's.
  a_pair_parity : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                   (accumulate_s16 && accumulate_s18) |-> (pair_s16 == pair_s18));

  // The decision register must be exactly two stages behind the products.
  a_stage_count : assert property (@(posedge clk) disable iff (rst !== 1'b0) decision.valid == $past(blk_valid_s14, 2));

endmodule
