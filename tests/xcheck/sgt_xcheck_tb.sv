// ---------------------------------------------------------------
// sgt_xcheck_tb.sv  four-state run: control outputs known after reset
// ---------------------------------------------------------------
`timescale 1ns/1ps

module sgt_xcheck_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic         mf_valid;
  logic         mf_ready;
  logic [63:0]  mf_data;
  logic         lf_valid;
  logic         lf_ready;
  logic [39:0]  lf_data;
  logic         lmi_valid;
  logic         lmi_ready;
  logic [127:0] lmi_data;
  logic         lmo_valid;
  logic         lmo_ready;
  logic [127:0] lmo_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  int           errors = 0;
  int           checked = 0;
  bit           judging = 1'b0;

  sgt_top dut (.*);

  // Clocks
  always #0.4545 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // Idle traffic with unknown data
  initial begin
    mf_valid    = 1'b0;
    mf_data     = 'x;
    lf_ready    = 1'b1;
    lmi_valid   = 1'b0;
    lmi_data    = 'x;
    lmo_ready   = 1'b1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;
    scan_en     = 1'b0;
    scan_in     = 'x;
  end

  // Control outputs
  always @(posedge clk) begin
    if (judging) begin
      checked++;
      if ($isunknown({mf_ready, lmi_ready, lf_valid, lmo_valid, scan_out})) begin
        errors++;
        if (errors < 10)
          $display("XCHECK unknown clk control output at %0t: mf_ready=%b lmi_ready=%b lf_valid=%b lmo_valid=%b",
                   $time, mf_ready, lmi_ready, lf_valid, lmo_valid);
      end
    end
  end

  always @(posedge pclk) begin
    if (judging) begin
      if ($isunknown({apb_pready, apb_pslverr})) begin
        errors++;
        if (errors < 10)
          $display("XCHECK unknown APB control output at %0t: pready=%b pslverr=%b", $time, apb_pready, apb_pslverr);
      end
    end
  end

  // APB write
  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    @(posedge pclk);
    apb_psel   <= 1'b1;
    apb_pwrite <= 1'b1;
    apb_paddr  <= addr;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= 'x;
    apb_pwdata  <= 'x;
  endtask

  // Sequence
  initial begin
    repeat (20) @(posedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    judging = 1'b1;
    repeat (50) @(posedge pclk);
    apb_write(12'h004, 32'h1);
    repeat (20) @(posedge pclk);
    if (checked == 0) begin
      $error("XCHECK FAIL: no cycle was judged");
      $finish;
    end
    if (errors == 0)
      $display("XCHECK PASS: %0d core cycles judged", checked);
    else
      $error("XCHECK FAIL: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
