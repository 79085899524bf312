// ---------------------------------------------------------------
// tb_sgt_moments.sv  moment sums of block streams, read back
// ---------------------------------------------------------------

module tb_sgt_moments;
  import sgt_pkg::*;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  block_t       blk_s14;
  logic         blk_valid_s14;
  decision_t    decision;
  block_t       blk_s16;
  logic         seq_mom_en;
  logic         seq_mom_we;
  logic [7:0]   seq_mom_addr;
  logic [511:0] seq_mom_rdata0;
  logic [511:0] seq_mom_rdata1;
  logic         pass_end;

  sgt_moments dut (.*);

  always #1 clk = ~clk;

  // Cycle count and pass end
  int cycle = 0;
  int pass_end_cycle = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pass_end) begin
      pass_end_cycle = cycle;
    end
  end

  // Block pipeline
  // A slot drives blk_s14 at once and the decision with blk_s16 two cycles later.
  block_t    block_delay    [2];
  decision_t decision_delay [2];
  logic      valid_delay    [2];

  task automatic slot(input logic valid, input block_t block, input decision_t decided);
    @(negedge clk);
    blk_s14          = block;
    blk_valid_s14    = valid;
    blk_s16          = block_delay[1];
    decision         = decision_delay[1];
    decision.valid   = valid_delay[1];
    block_delay[1]   = block_delay[0];
    decision_delay[1] = decision_delay[0];
    valid_delay[1]   = valid_delay[0];
    block_delay[0]   = block;
    decision_delay[0] = decided;
    valid_delay[0]   = valid;
  endtask

  // Sequencer port
  task automatic clear_all();
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      seq_mom_en   = 1'b1;
      seq_mom_we   = 1'b1;
      seq_mom_addr = 8'(address);
    end
    @(negedge clk);
    seq_mom_en = 1'b0;
    seq_mom_we = 1'b0;
  endtask

  logic [511:0] words [2][256];

  task automatic read_all();
    for (int address = 0; address <= 256; address++) begin
      @(negedge clk);
      if (address > 0) begin
        words[0][address-1] = seq_mom_rdata0;
        words[1][address-1] = seq_mom_rdata1;
      end
      seq_mom_en   = (address < 256);
      seq_mom_we   = 1'b0;
      seq_mom_addr = 8'(address);
    end
  endtask

  // Sequence
  int        stimulus;
  int        results;
  int        fields;
  int        slots;
  int        last_cycle;
  int        valid;
  int        bx;
  int        by;
  int        x;
  int        y;
  int        vx;
  int        vy;
  int        label;
  int        resid;
  int        accumulate;
  int        last;
  block_t    block;
  decision_t decided;

  initial begin
    blk_s14       = '0;
    blk_valid_s14 = 1'b0;
    decision      = '0;
    blk_s16       = '0;
    seq_mom_en    = 1'b0;
    seq_mom_we    = 1'b0;
    seq_mom_addr  = '0;
    for (int k = 0; k < 2; k++) begin
      block_delay[k]    = '0;
      decision_delay[k] = '0;
      valid_delay[k]    = 1'b0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    clear_all();

    stimulus = $fopen("stimulus.txt", "r");
    results  = $fopen("results.txt", "w");
    void'($fscanf(stimulus, "%d", fields));
    for (int field = 0; field < fields; field++) begin
      void'($fscanf(stimulus, "%d", slots));
      for (int s = 0; s < slots; s++) begin
        void'($fscanf(stimulus, "%d %d %d %d %d %d %d %d %d %d %d",
                      valid, bx, by, x, y, vx, vy, label, resid, accumulate, last));
        block               = '0;
        block.bx            = 11'(bx);
        block.by            = 11'(by);
        block.x             = 11'(x);
        block.y             = 11'(y);
        block.vx            = 12'(vx);
        block.vy            = 12'(vy);
        block.field_last    = 1'(last);
        decided             = '0;
        decided.label       = 8'(label);
        decided.resid       = 8'(resid);
        decided.accumulate  = 1'(accumulate);
        slot(1'(valid), block, decided);
        if (valid != 0 && last != 0) begin
          last_cycle = cycle;
        end
      end
      block   = '0;
      decided = '0;
      repeat (10) slot(1'b0, block, decided);
      $fdisplay(results, "pass_end %0d", pass_end_cycle - last_cycle);
      read_all();
      clear_all();
      for (int pair = 0; pair < 2; pair++) begin
        for (int address = 0; address < 256; address++) begin
          $fdisplay(results, "word %0d %0d %0d %0128x", field, pair, address, words[pair][address]);
        end
      end
    end
    $fclose(results);
    $finish;
  end

endmodule
