// ---------------------------------------------------------------
// sgt_product.sv  two-stage signed multiplier
// ---------------------------------------------------------------

module sgt_product #(
  parameter int A_BITS   = 11,
  parameter int B_BITS   = 12,
  parameter int LOW_BITS = 6
) (
  input  logic                            clk,
  input  logic signed [A_BITS-1:0]        a,
  input  logic signed [B_BITS-1:0]        b,
  output logic signed [A_BITS+B_BITS-1:0] product
);

  localparam int PRODUCT_BITS = A_BITS + B_BITS;
  localparam int HIGH_BITS    = B_BITS - LOW_BITS;

  // ===============================================================
  // Partial products
  // ===============================================================
  // b splits into an unsigned low part and a signed high part, one product each in the first stage.
  logic signed [LOW_BITS:0]              b_low;
  logic signed [HIGH_BITS-1:0]           b_high;
  logic signed [A_BITS+LOW_BITS:0]       low;
  logic signed [A_BITS+HIGH_BITS-1:0]    high;

  assign b_low  = {1'b0, b[LOW_BITS-1:0]};
  assign b_high = b[B_BITS-1:LOW_BITS];

  always_ff @(posedge clk) begin
    low  <= a * b_low;
    high <= a * b_high;
  end

  // ===============================================================
  // Sum
  // ===============================================================
  always_ff @(posedge clk) begin
    product <= (PRODUCT_BITS'(high) <<< LOW_BITS) + PRODUCT_BITS'(low);
  end

endmodule
