// ---------------------------------------------------------------
// sgt_reset_sync.sv  pin reset to port and logic resets
// ---------------------------------------------------------------

module sgt_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_port,
  output logic rst
);

  logic meta;

  // Both edges of the pin pass the same two flops, so the resets assert and release on clock edges only.
  always_ff @(posedge clk) begin
    meta     <= rst_n_pin;
    rst_port <= ~meta;
    rst      <= rst_port;
  end

endmodule
