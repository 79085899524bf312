// ---------------------------------------------------------------
// sgt_new_models.sv  translation models allocated in the pass
// ---------------------------------------------------------------

module sgt_new_models
  import sgt_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       clear,

  input  logic                       alloc_valid,
  input  logic [2:0]                 alloc_index,
  input  logic [LABEL_BITS-1:0]      alloc_label,
  input  logic signed [VEC_BITS-1:0] alloc_vx,
  input  logic signed [VEC_BITS-1:0] alloc_vy,
  input  block_t                     blk_s16,

  input  logic                       blk_valid_s4,
  input  block_t                     blk_s4,

  output new_entry_t                 new_entries   [NEW_ENTRIES],
  output logic                       entry_visible [NEW_ENTRIES]
);

  // A block 16 places after the allocation in raster order cannot have reached the lanes before the
  // entry was written, so the entry is visible from there on.
  localparam logic [20:0] VISIBLE_DISTANCE = 21'd16;

  // ===============================================================
  // Entries
  // ===============================================================
  always_ff @(posedge clk) begin
    for (int k = 0; k < NEW_ENTRIES; k++) begin
      if (alloc_valid && alloc_index == 3'(k)) begin
        new_entries[k].valid        <= 1'b1;
        new_entries[k].visible_from <= blk_s16.index + VISIBLE_DISTANCE;
        new_entries[k].label        <= alloc_label;
        new_entries[k].vx           <= alloc_vx;
        new_entries[k].vy           <= alloc_vy;
      end
      if (rst || clear) begin
        new_entries[k].valid <= 1'b0;
      end
    end
  end

  // ===============================================================
  // S4 to S5: visibility
  // ===============================================================
  always_ff @(posedge clk) begin
    for (int k = 0; k < NEW_ENTRIES; k++) begin
      entry_visible[k] <= blk_valid_s4 && new_entries[k].valid && (blk_s4.index >= new_entries[k].visible_from);
    end
  end

  a_entry_written_once : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                          alloc_valid |-> !new_entries[alloc_index].valid);
  a_no_clear_on_alloc  : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(alloc_valid && clear));

endmodule
