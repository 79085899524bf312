// ---------------------------------------------------------------
// icgx1_asap7_75t_r.sv  latch clock gate model for the bench
// ---------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
