// ---------------------------------------------------------------
// sgt_scan_tb.sv  scan shift flush of every chain
// ---------------------------------------------------------------
`timescale 1ns/1ps

module sgt_scan_tb;

  `include "chains.svh"

  localparam int CHAINS  = 16;
  localparam int WATCHED = 64;
  localparam int MARKER  = 17;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;
  logic         mf_ready;
  logic         lf_valid;
  logic [39:0]  lf_data;
  logic         lmi_ready;
  logic         lmo_valid;
  logic [127:0] lmo_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // Both clocks shift at 10 ns in step.
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  sgt_top u_top (
    .clk         (clk),
    .rst_n       (1'b1),
    .mf_valid    (1'b0),
    .mf_data     (64'd0),
    .mf_ready    (mf_ready),
    .lf_valid    (lf_valid),
    .lf_data     (lf_data),
    .lf_ready    (1'b0),
    .lmi_valid   (1'b0),
    .lmi_data    (128'd0),
    .lmi_ready   (lmi_ready),
    .lmo_valid   (lmo_valid),
    .lmo_data    (lmo_data),
    .lmo_ready   (1'b0),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Pattern 0011 repeated, with one bit flipped at a cycle of each chain's own.
  function automatic logic pattern(int cycle, int chain);
    if (cycle < 0) begin
      return 1'bx;
    end
    return logic'((cycle / 2) % 2) ^ logic'(cycle == MARKER + chain);
  endfunction

  int longest;
  int errors [CHAINS];
  int early  [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      early[chain]  = 0;
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end

    // Shift and compare
    // The input changes at the falling edge, and the output after rising edge number cycle is read just before it.
    for (int cycle = -1; cycle < longest + WATCHED; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   length;
        logic expected;
        length = CHAIN_LENGTH[chain];
        if (cycle == length - 2 && !$isunknown(scan_out[chain])) begin
          early[chain]++;
        end
        if (cycle >= length - 1 && cycle < length - 1 + WATCHED) begin
          expected = pattern(cycle - length + 1, chain) ^ CHAIN_INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(cycle + 1, chain);
      end
    end

    // Results by chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > 0 && errors[chain] == 0 && early[chain] == 0) begin
        $display("SCAN PASS chain %0d length %0d", chain, CHAIN_LENGTH[chain]);
      end else begin
        $display("SCAN FAIL chain %0d length %0d mismatches %0d early %0d", chain, CHAIN_LENGTH[chain], errors[chain],
                 early[chain]);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] <= 0 || errors[chain] != 0 || early[chain] != 0) begin
        $error("scan flush failed");
        $finish;
      end
    end
    $display("SCAN PASS all %0d chains", CHAINS);
    $finish;
  end

endmodule
