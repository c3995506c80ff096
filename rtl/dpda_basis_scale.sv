// Basis branch scaler
module dpda_basis_scale (
  input  logic               clk,
  input  logic signed [15:0] sample,
  input  logic        [14:0] gain,
  output logic signed [15:0] result
);

  // Split the multiply on the gain byte boundary
  logic signed [24:0] product_low;
  logic signed [23:0] product_high;
  logic               negative;

  always_ff @(posedge clk) begin
    product_low <= sample * $signed({1'b0, gain[7:0]});
    product_high <= sample * $signed({1'b0, gain[14:8]});
    negative <= sample[15];
  end

  // Round ties away from zero, then saturate
  logic signed [31:0] rounded;
  logic signed [17:0] shifted;

  always_comb begin
    rounded = 32'(product_low) + (32'(product_high) <<< 8) + 32'sd8192 - 32'(negative);
    shifted = 18'(rounded >>> 14);
  end

  always_ff @(posedge clk) begin
    if (shifted > 18'sd32767)
      result <= 16'sh7FFF;
    else if (shifted < -18'sd32768)
      result <= 16'sh8000;
    else
      result <= shifted[15:0];
  end

endmodule
