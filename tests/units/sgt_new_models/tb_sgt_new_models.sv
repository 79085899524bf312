// ---------------------------------------------------------------
// tb_sgt_new_models.sv  new-model store driven from a stimulus file
// ---------------------------------------------------------------

module tb_sgt_new_models;
  import sgt_pkg::*;

  logic                       clk = 1'b0;
  logic                       rst;
  logic                       clear;
  logic                       alloc_valid;
  logic [2:0]                 alloc_index;
  logic [LABEL_BITS-1:0]      alloc_label;
  logic signed [VEC_BITS-1:0] alloc_vx;
  logic signed [VEC_BITS-1:0] alloc_vy;
  block_t                     blk_s16;
  logic                       blk_valid_s4;
  block_t                     blk_s4;
  new_entry_t                 new_entries   [NEW_ENTRIES];
  logic                       entry_visible [NEW_ENTRIES];

  sgt_new_models dut (.*);

  always #5 clk = ~clk;

  int          stimulus;
  int          results;
  int          cycle;
  logic [31:0] value [10];

  initial begin
    blk_s16  = '0;
    blk_s4   = '0;
    stimulus = $fopen("stimulus.txt", "r");
    results  = $fopen("results.txt", "w");
    cycle    = 0;
    while ($fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h\n", value[0], value[1], value[2], value[3], value[4],
                   value[5], value[6], value[7], value[8], value[9]) == 10) begin
      rst           = value[0][0];
      clear         = value[1][0];
      alloc_valid   = value[2][0];
      alloc_index   = value[3][2:0];
      alloc_label   = value[4][7:0];
      alloc_vx      = value[5][11:0];
      alloc_vy      = value[6][11:0];
      blk_s16.index = value[7][20:0];
      blk_valid_s4  = value[8][0];
      blk_s4.index  = value[9][20:0];
      #1;
      $fwrite(results, "%0d", cycle);
      for (int k = 0; k < NEW_ENTRIES; k++) begin
        $fwrite(results, " %h %h %h %h %h %h", new_entries[k].valid, new_entries[k].visible_from, new_entries[k].label,
                new_entries[k].vx, new_entries[k].vy, entry_visible[k]);
      end
      $fwrite(results, "\n");
      @(posedge clk);
      #1;
      cycle++;
    end
    $fclose(results);
    $finish;
  end

endmodule
