// ---------------------------------------------------------------
// tb_sgt_lane.sv  lane driven from a stimulus file
// ---------------------------------------------------------------

module tb_sgt_lane;
  import sgt_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst;
  logic                  cand_valid;
  logic [LABEL_BITS-1:0] cand_label;
  block_t                blk;
  new_entry_t            new_entries   [NEW_ENTRIES];
  logic                  entry_visible [NEW_ENTRIES];
  logic                  seq_en;
  logic                  seq_we;
  logic [7:0]            seq_addr;
  model_t                seq_wdata;
  model_t                seq_rdata;
  score_t                score;

  sgt_lane dut (.*);

  always #5 clk = ~clk;

  int           stimulus;
  int           results;
  int           fields;
  int           cycle;
  logic [31:0]  value [11];
  logic [127:0] word;

  initial begin
    blk = '0;

    // New-label entries
    stimulus = $fopen("entries.txt", "r");
    for (int k = 0; k < NEW_ENTRIES; k++) begin
      fields = $fscanf(stimulus, "%h %h %h %h\n", value[0], value[1], value[2], value[3]);
      new_entries[k] = '{valid: value[0][0], visible_from: '0, label: value[1][7:0], vx: value[2][11:0],
                         vy: value[3][11:0]};
    end
    $fclose(stimulus);

    // One row a cycle, outputs sampled before the edge
    stimulus = $fopen("stimulus.txt", "r");
    results  = $fopen("results.txt", "w");
    cycle    = 0;
    while ($fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h\n", value[0], value[1], value[2], value[3],
                   value[4], value[5], value[6], value[7], value[8], value[9], value[10], word) == 12) begin
      rst        = value[0][0];
      cand_valid = value[1][0];
      cand_label = value[2][7:0];
      blk.x      = value[3][10:0];
      blk.y      = value[4][10:0];
      blk.vx     = value[5][11:0];
      blk.vy     = value[6][11:0];
      for (int k = 0; k < NEW_ENTRIES; k++) begin
        entry_visible[k] = value[7][k];
      end
      seq_en    = value[8][0];
      seq_we    = value[9][0];
      seq_addr  = value[10][7:0];
      seq_wdata = word;
      #1;
      $fwrite(results, "%0d %h %h %h %h %h\n", cycle, score.valid, score.label, score.cost, score.resid, seq_rdata);
      @(posedge clk);
      #1;
      cycle++;
    end
    $fclose(results);
    $finish;
  end

endmodule
