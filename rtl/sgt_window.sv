// ---------------------------------------------------------------
// sgt_window.sv  projected-label window banks and their arbiter
// ---------------------------------------------------------------

module sgt_window
(
  input  logic         clk,
  input  logic         rst,
  input  logic         pass_start,

  input  logic         cand_rd_en   [4],
  input  logic [7:0]   cand_rd_addr [4],
  output logic [127:0] cand_rd_data [4],

  input  logic         drow_we,
  input  logic [8:0]   drow_row,
  input  logic [4:0]   drow_word,
  input  logic [127:0] drow_data,
  output logic [8:0]   drow_written_row,
  output logic [4:0]   drow_written_words,

  input  logic         proj_req,
  input  logic         proj_we,
  input  logic [1:0]   proj_bank,
  input  logic [7:0]   proj_addr,
  input  logic [127:0] proj_wdata,
  output logic         proj_grant,
  output logic [127:0] proj_rdata,

  input  logic         sweep_we,
  input  logic [7:0]   sweep_addr
);

  // ===============================================================
  // Decided-row queue
  // ===============================================================
  // A decided word waits here while a candidate read holds its bank. Two places cover the closest pair of
  // words that the field can produce, which come two cycles apart at a width of one block.
  logic [8:0]   queue_row   [2];
  logic [4:0]   queue_word  [2];
  logic [127:0] queue_data  [2];
  logic         queue_write;
  logic         queue_read;
  logic [1:0]   queue_count;
  logic         queue_pop;
  logic [8:0]   head_row;
  logic [4:0]   head_word;
  logic [127:0] head_data;
  logic [1:0]   head_bank;
  logic [7:0]   head_addr;

  always_ff @(posedge clk) begin
    if (drow_we) begin
      queue_row[queue_write]  <= drow_row;
      queue_word[queue_write] <= drow_word;
      queue_data[queue_write] <= drow_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      queue_write <= queue_write ^ drow_we;
      queue_read  <= queue_read ^ queue_pop;
      queue_count <= queue_count + 2'(drow_we) - 2'(queue_pop);
    end
  end

  // Word w of decided row r lives in bank w mod 4 at 240 + 8 (r mod 2) + (w >> 2).
  assign head_row  = queue_row[queue_read];
  assign head_word = queue_word[queue_read];
  assign head_data = queue_data[queue_read];
  assign head_bank = head_word[1:0];
  assign head_addr = {4'b1111, head_row[0], head_word[4:2]};

  // ===============================================================
  // Bank arbitration
  // ===============================================================
  logic            take_cand  [4];
  logic            take_drow  [4];
  logic            take_proj  [4];
  logic [3:0]      bank_en;
  logic            bank_we    [4];
  logic [3:0][7:0] bank_addr;
  logic [127:0]    bank_wdata [4];
  logic [127:0]    bank_rdata [4];

  always_comb begin
    queue_pop  = 1'b0;
    proj_grant = 1'b0;
    for (int b = 0; b < 4; b++) begin
      take_cand[b] = ~sweep_we & cand_rd_en[b];
      take_drow[b] = ~sweep_we & ~cand_rd_en[b] & (queue_count != 2'd0) & (head_bank == 2'(b));
      take_proj[b] = ~sweep_we & ~cand_rd_en[b] & ~take_drow[b] & proj_req & (proj_bank == 2'(b));
      queue_pop    = queue_pop | take_drow[b];
      proj_grant   = proj_grant | take_proj[b];
    end
  end

  // ===============================================================
  // Bank input registers
  // ===============================================================
  for (genvar b = 0; b < 4; b++) begin : g_bank_input
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_en[b] <= 1'b0;
      end else begin
        bank_en[b] <= sweep_we | take_cand[b] | take_drow[b] | take_proj[b];
      end
    end

    always_ff @(posedge clk) begin
      bank_we[b] <= sweep_we | take_drow[b] | (take_proj[b] & proj_we);
      if (sweep_we) begin
        bank_addr[b] <= sweep_addr;
      end else if (take_cand[b]) begin
        bank_addr[b] <= cand_rd_addr[b];
      end else if (take_drow[b]) begin
        bank_addr[b] <= head_addr;
      end else begin
        bank_addr[b] <= proj_addr;
      end
      bank_wdata[b] <= ({128{take_drow[b]}} & head_data) | ({128{take_proj[b]}} & proj_wdata);
    end

    assign cand_rd_data[b] = bank_rdata[b];
  end

  // ===============================================================
  // Banks
  // ===============================================================
  sgt_sram_256x128 u_bank0 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sgt_sram_256x128 u_bank1 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  sgt_sram_256x128 u_bank2 (
    .clk   (clk),
    .en    (bank_en[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  sgt_sram_256x128 u_bank3 (
    .clk   (clk),
    .en    (bank_en[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // ===============================================================
  // Projector read data
  // ===============================================================
  // Read data leaves the macro two cycles after the grant, so the granted bank is delayed to match.
  logic [1:0] proj_bank_d1;
  logic [1:0] proj_bank_d2;

  always_ff @(posedge clk) begin
    proj_bank_d1 <= proj_bank;
    proj_bank_d2 <= proj_bank_d1;
  end

  assign proj_rdata = bank_rdata[proj_bank_d2];

  // ===============================================================
  // Decided-row progress
  // ===============================================================
  // The count moves when a word enters its bank register, so a candidate read that sees it reaches the bank
  // after the write.
  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      drow_written_row   <= '0;
      drow_written_words <= '0;
    end else if (queue_pop) begin
      drow_written_row   <= head_row;
      drow_written_words <= head_word + 5'd1;
    end
  end

  // ===============================================================
  // Checks
  // ===============================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(drow_we && queue_count == 2'd2 && !queue_pop));
      for (int b = 0; b < 4; b++) begin
        assert (!(sweep_we && cand_rd_en[b]));
      end
    end
  end

endmodule
