// ---------------------------------------------------------------
// tb_sgt_neighbor.sv  neighbor stage driven from a stimulus file
// ---------------------------------------------------------------

module tb_sgt_neighbor;
  import sgt_pkg::*;

  logic                       clk = 1'b0;
  logic                       rst;
  score_t                     best;
  score_t                     second;
  logic                       blk_valid;
  block_t                     blk;
  config_t                    pass_cfg;
  logic [LABEL_BITS-1:0]      free_list [NEW_ENTRIES];
  logic [3:0]                 free_count;
  logic                       pass_start;
  decision_t                  decision;
  logic                       alloc_valid;
  logic [2:0]                 alloc_index;
  logic [LABEL_BITS-1:0]      alloc_label;
  logic signed [VEC_BITS-1:0] alloc_vx;
  logic signed [VEC_BITS-1:0] alloc_vy;
  logic                       ev_allocated;
  logic                       ev_continued;
  logic                       ev_refused;
  logic                       ev_unlabeled;

  sgt_neighbor dut (.*);

  always #5 clk = ~clk;

  int          stimulus;
  int          results;
  int          fields;
  int          cycle;
  logic [31:0] value [14];

  initial begin
    blk      = '0;
    pass_cfg = '0;
    stimulus = $fopen("stimulus.txt", "r");
    results  = $fopen("results.txt", "w");
    cycle    = 0;
    while ($fscanf(stimulus, "%h %h %h %h %h %h", value[0], value[1], value[2], value[3], value[4], value[5]) == 6) begin
      rst                   = value[0][0];
      pass_start            = value[1][0];
      pass_cfg.accept       = value[2][7:0];
      pass_cfg.penalty      = value[3][7:0];
      pass_cfg.new_distance = value[4][11:0];
      free_count            = value[5][3:0];
      for (int k = 0; k < NEW_ENTRIES; k++) begin
        fields       = $fscanf(stimulus, " %h", value[0]);
        free_list[k] = value[0][7:0];
      end
      fields = $fscanf(stimulus, " %h %h %h %h %h %h %h %h %h %h %h %h %h\n", value[0], value[1], value[2], value[3],
                       value[4], value[5], value[6], value[7], value[8], value[9], value[10], value[11], value[12]);
      best         = '{valid: value[0][0], label: value[1][7:0], cost: value[2][7:0], resid: value[3][7:0]};
      second       = '{valid: value[4][0], label: value[5][7:0], cost: value[6][7:0], resid: value[7][7:0]};
      blk_valid    = value[8][0];
      blk.bx       = value[9][10:0];
      blk.reliable = value[10][0];
      blk.vx       = value[11][11:0];
      blk.vy       = value[12][11:0];
      #1;
      $fwrite(results, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", cycle, decision.valid, decision.label,
              decision.kind, decision.cost, decision.resid, decision.accumulate, alloc_valid, alloc_index,
              alloc_label, alloc_vx, alloc_vy, ev_allocated, ev_continued, ev_refused, ev_unlabeled);
      @(posedge clk);
      #1;
      cycle++;
    end
    $fclose(results);
    $finish;
  end

endmodule
