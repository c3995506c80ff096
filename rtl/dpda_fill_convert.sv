// Fill integer to FP32 converter
module dpda_fill_convert (
  input  logic               clk,
  input  logic signed [47:0] value,
  input  logic               negate,
  output logic        [31:0] result
);

  // Take sign and magnitude
  logic        sign;
  logic        zero;
  logic [47:0] magnitude;

  always_ff @(posedge clk) begin
    sign <= value[47] ^ negate;
    zero <= (value == 48'sd0);
    magnitude <= value[47] ? 48'(-value) : 48'(value);
  end

  // Normalize so that the leading one sits in bit 47
  logic [47:0] shifted;
  logic [5:0]  leading_zeros;
  logic [47:0] normalized;
  logic [7:0]  exponent;
  logic        normalized_sign;
  logic        normalized_zero;

  always_comb begin
    shifted = magnitude;
    leading_zeros = '0;
    if (shifted[47:16] == 32'd0) begin
      shifted = shifted << 32;
      leading_zeros[5] = 1'b1;
    end
    if (shifted[47:32] == 16'd0) begin
      shifted = shifted << 16;
      leading_zeros[4] = 1'b1;
    end
    if (shifted[47:40] == 8'd0) begin
      shifted = shifted << 8;
      leading_zeros[3] = 1'b1;
    end
    if (shifted[47:44] == 4'd0) begin
      shifted = shifted << 4;
      leading_zeros[2] = 1'b1;
    end
    if (shifted[47:46] == 2'd0) begin
      shifted = shifted << 2;
      leading_zeros[1] = 1'b1;
    end
    if (shifted[47] == 1'b0) begin
      shifted = shifted << 1;
      leading_zeros[0] = 1'b1;
    end
  end

  // The value is scaled by 2^-30, so bit 47 carries weight 2^17 and a biased exponent of 144.
  always_ff @(posedge clk) begin
    normalized <= shifted;
    exponent <= 8'd144 - 8'(leading_zeros);
    normalized_sign <= sign;
    normalized_zero <= zero;
  end

  // Round to nearest even and pack
  logic        round_up;
  logic [30:0] rounded;

  always_comb begin
    round_up = normalized[23] & ((|normalized[22:0]) | normalized[24]);
    rounded = {exponent, normalized[46:24]} + 31'(round_up);
    if (normalized_zero)
      result = 32'd0;
    else
      result = {normalized_sign, rounded};
  end

endmodule
