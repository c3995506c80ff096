// Fill edge multiplier
module dpda_fill_multiply (
  input  logic               clk,
  input  logic signed [15:0] left,
  input  logic signed [15:0] right,
  output logic signed [31:0] product
);

  // Form byte products, signed upper bytes and unsigned lower bytes
  logic signed [15:0] product_high_high;
  logic signed [16:0] product_high_low;
  logic signed [16:0] product_low_high;
  logic        [15:0] product_low_low;

  always_ff @(posedge clk) begin
    product_high_high <= $signed(left[15:8]) * $signed(right[15:8]);
    product_high_low <= $signed(left[15:8]) * $signed({1'b0, right[7:0]});
    product_low_high <= $signed({1'b0, left[7:0]}) * $signed(right[15:8]);
    product_low_low <= left[7:0] * right[7:0];
  end

  // Add the shifted byte products
  always_ff @(posedge clk) begin
    product <= (32'(product_high_high) <<< 16)
             + (32'(product_high_low) <<< 8)
             + (32'(product_low_high) <<< 8)
             + 32'(product_low_low);
  end

endmodule
