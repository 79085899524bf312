// ---------------------------------------------------------------
// tb_sgt_select.sv  selection driven from a stimulus file
// ---------------------------------------------------------------

module tb_sgt_select;
  import sgt_pkg::*;

  logic   clk = 1'b0;
  logic   rst;
  score_t lane_score [LANES];
  score_t best;
  score_t second;

  sgt_select dut (.*);

  always #5 clk = ~clk;

  int          stimulus;
  int          results;
  int          fields;
  int          cycle;
  logic [31:0] value [4];

  initial begin
    stimulus = $fopen("stimulus.txt", "r");
    results  = $fopen("results.txt", "w");
    cycle    = 0;
    while ($fscanf(stimulus, "%h", value[0]) == 1) begin
      rst = value[0][0];
      for (int i = 0; i < LANES; i++) begin
        fields        = $fscanf(stimulus, " %h %h %h %h", value[0], value[1], value[2], value[3]);
        lane_score[i] = '{valid: value[0][0], label: value[1][7:0], cost: value[2][7:0], resid: value[3][7:0]};
      end
      fields = $fscanf(stimulus, "\n");
      #1;
      $fwrite(results, "%0d %h %h %h %h %h %h %h %h\n", cycle, best.valid, best.label, best.cost, best.resid,
              second.valid, second.label, second.cost, second.resid);
      @(posedge clk);
      #1;
      cycle++;
    end
    $fclose(results);
    $finish;
  end

endmodule
