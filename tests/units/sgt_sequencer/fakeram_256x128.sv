// ---------------------------------------------------------------
// fakeram_256x128.sv  256 x 128 macro with replacing writes
// ---------------------------------------------------------------

// The kit's model ORs a write into the old contents, so this bench uses its own model. Read data is
// unknown in every cycle that follows no access.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    rd_out <= ce_in ? mem[addr_in] : 'x;
  end

endmodule
