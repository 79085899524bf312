// ---------------------------------------------------------------
// sgt_field_out.sv  labeled field queue and decided-row packer
// ---------------------------------------------------------------

module sgt_field_out
  import sgt_pkg::*;
#(
  parameter int LF_DEPTH  = 32,
  parameter int LMO_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst,

  input  decision_t    decision,
  input  block_t       blk_s16,
  input  config_t      pass_cfg,

  output logic         lf_valid,
  output logic [39:0]  lf_data,
  input  logic         lf_ready,
  output logic         lmo_valid,
  output logic [127:0] lmo_data,
  input  logic         lmo_ready,

  output logic         lf_free,
  output logic         lmo_ok,

  output logic         drow_we,
  output logic [8:0]   drow_row,
  output logic [4:0]   drow_word,
  output logic [127:0] drow_data
);

  localparam int LF_PTR  = $clog2(LF_DEPTH);
  localparam int LMO_PTR = $clog2(LMO_DEPTH);

  // ===============================================================
  // Labeled field queue
  // ===============================================================
  logic [39:0]     lf_queue [LF_DEPTH];
  logic [LF_PTR-1:0] lf_write;
  logic [LF_PTR-1:0] lf_read;
  logic [LF_PTR:0]   lf_count;
  logic            lf_push;
  logic            lf_load;
  logic            lf_pop;
  logic [39:0]     lf_word;

  assign lf_word = {blk_s16.tag, decision.kind, decision.cost, decision.label};
  assign lf_push = decision.valid;

  // The ready pin steers the output register and the read pointer directly, with no register in between, so
  // a word is never offered twice.
  assign lf_load = ~lf_valid | lf_ready;
  assign lf_pop  = lf_load & (lf_count != '0);

  always_ff @(posedge clk) begin
    if (lf_push) begin
      lf_queue[lf_write] <= lf_word;
    end
  end

  // Both outcomes of the pop are formed ahead, so the ready pin only selects between them.
  logic [LF_PTR-1:0] lf_read_step;
  logic [LF_PTR:0]   lf_count_hold;
  logic [LF_PTR:0]   lf_count_pop;

  assign lf_read_step  = lf_read + LF_PTR'(1);
  assign lf_count_hold = lf_count + (LF_PTR + 1)'(lf_push);
  assign lf_count_pop  = lf_count_hold - (LF_PTR + 1)'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      lf_write <= '0;
      lf_read  <= '0;
      lf_count <= '0;
    end else begin
      lf_write <= lf_write + LF_PTR'(lf_push);
      lf_read  <= lf_pop ? lf_read_step : lf_read;
      lf_count <= lf_pop ? lf_count_pop : lf_count_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (lf_load) begin
      lf_data <= lf_queue[lf_read];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lf_valid <= 1'b0;
      lf_free  <= 1'b0;
    end else begin
      lf_free <= lf_valid & lf_ready;
      if (lf_load) begin
        lf_valid <= lf_count != '0;
      end
    end
  end

  // ===============================================================
  // Decided-row words
  // ===============================================================
  // Cell gx of a decided row is block 4gx of the last block row of its grid row, and one word covers the 64
  // blocks from 64w. The word restarts from zero at its first block, which leaves the cells past GW empty.
  logic [COORD_BITS-1:0] height_m1;
  logic [127:0]          pack;
  logic [127:0]          word_next;
  logic                  grid_row_last;
  logic                  word_done;

  always_ff @(posedge clk) begin
    height_m1 <= pass_cfg.height - 11'd1;
  end

  assign grid_row_last = (blk_s16.by[1:0] == 2'b11) | (blk_s16.by == height_m1);
  assign word_done     = decision.valid & grid_row_last & ((blk_s16.bx[5:0] == 6'h3f) | blk_s16.row_last);

  always_comb begin
    word_next = (blk_s16.bx[5:0] == 6'd0) ? '0 : pack;
    for (int slot = 0; slot < 16; slot++) begin
      if ((blk_s16.bx[1:0] == 2'b00) && (blk_s16.bx[5:2] == 4'(slot))) begin
        word_next[8 * slot +: 8] = decision.label;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decision.valid & grid_row_last) begin
      pack <= word_next;
    end
  end

  // Window write
  always_ff @(posedge clk) begin
    if (rst) begin
      drow_we <= 1'b0;
    end else begin
      drow_we <= word_done;
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      drow_row  <= blk_s16.by[10:2];
      drow_word <= blk_s16.bx[10:6];
      drow_data <= word_next;
    end
  end

  // ===============================================================
  // Label map queue
  // ===============================================================
  logic [127:0]       lmo_queue [LMO_DEPTH];
  logic [LMO_PTR-1:0] lmo_write;
  logic [LMO_PTR-1:0] lmo_read;
  logic [LMO_PTR:0]   lmo_count;
  logic               lmo_load;
  logic               lmo_pop;

  assign lmo_load = ~lmo_valid | lmo_ready;
  assign lmo_pop  = lmo_load & (lmo_count != '0);

  always_ff @(posedge clk) begin
    if (word_done) begin
      lmo_queue[lmo_write] <= word_next;
    end
  end

  logic [LMO_PTR-1:0] lmo_read_step;
  logic [LMO_PTR:0]   lmo_count_hold;
  logic [LMO_PTR:0]   lmo_count_pop;

  assign lmo_read_step  = lmo_read + LMO_PTR'(1);
  assign lmo_count_hold = lmo_count + (LMO_PTR + 1)'(word_done);
  assign lmo_count_pop  = lmo_count_hold - (LMO_PTR + 1)'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      lmo_write <= '0;
      lmo_read  <= '0;
      lmo_count <= '0;
    end else begin
      lmo_write <= lmo_write + LMO_PTR'(word_done);
      lmo_read  <= lmo_pop ? lmo_read_step : lmo_read;
      lmo_count <= lmo_pop ? lmo_count_pop : lmo_count_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (lmo_load) begin
      lmo_data <= lmo_queue[lmo_read];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lmo_valid <= 1'b0;
      lmo_ok    <= 1'b0;
    end else begin
      lmo_ok <= lmo_valid & lmo_ready;
      if (lmo_load) begin
        lmo_valid <= lmo_count != '0;
      end
    end
  end

  // ===============================================================
  // Checks
  // ===============================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(lf_push && !lf_pop && lf_count == (LF_PTR + 1)'(LF_DEPTH)));
      assert (!(word_done && !lmo_pop && lmo_count == (LMO_PTR + 1)'(LMO_DEPTH)));
    end
  end

endmodule
