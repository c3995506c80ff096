// FP32 adder
module dpda_fp_add (
  input  logic        clk,
  input  logic        reset,
  input  logic        valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Classify operands, taking subnormals as zero
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        swap;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;

  always_comb begin
    a_zero = a[30:23] == 8'd0;
    b_zero = b[30:23] == 8'd0;
    a_inf = a[30:23] == 8'hFF && a[22:0] == 23'd0;
    b_inf = b[30:23] == 8'hFF && b[22:0] == 23'd0;
    a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
    b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;
    a_magnitude = a_zero ? 31'd0 : a[30:0];
    b_magnitude = b_zero ? 31'd0 : b[30:0];
    swap = b_magnitude > a_magnitude;
    a_minus_b = a[30:23] - b[30:23];
    b_minus_a = b[30:23] - a[30:23];
  end

  // Stage 1: order the operands by magnitude
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_zero_sign;
  logic        s1_sign;
  logic        s1_subtract;
  logic [7:0]  s1_exponent;
  logic [23:0] s1_large;
  logic [23:0] s1_small;
  logic [7:0]  s1_difference;

  always_ff @(posedge clk) begin
    s1_nan <= a_nan || b_nan || (a_inf && b_inf && a[31] != b[31]);
    s1_inf <= a_inf || b_inf;
    s1_inf_sign <= a_inf ? a[31] : b[31];
    // An exact zero sum is negative only when both operands are
    s1_zero_sign <= a[31] && b[31];
    s1_sign <= swap ? b[31] : a[31];
    s1_subtract <= a[31] ^ b[31];
    s1_exponent <= swap ? b[30:23] : a[30:23];
    s1_large <= swap ? {~b_zero, b_magnitude[22:0]} : {~a_zero, a_magnitude[22:0]};
    s1_small <= swap ? {~a_zero, a_magnitude[22:0]} : {~b_zero, b_magnitude[22:0]};
    s1_difference <= swap ? b_minus_a : a_minus_b;
  end

  // Align the smaller operand, keeping guard, round and sticky bits
  logic [4:0]  shift;
  logic [49:0] shifted;
  logic [26:0] aligned;
  logic [27:0] magnitude;

  // A shift of 27 or more leaves the whole mantissa in the sticky bit
  always_comb begin
    shift = s1_difference > 8'd27 ? 5'd27 : s1_difference[4:0];
    shifted = {s1_small, 26'd0} >> shift;
    aligned = {shifted[49:24], shifted[23:0] != 24'd0};
    if (s1_subtract) begin
      magnitude = {1'b0, s1_large, 3'b000} - {1'b0, aligned};
    end else begin
      magnitude = {1'b0, s1_large, 3'b000} + {1'b0, aligned};
    end
  end

  // Stage 2: add or subtract magnitudes
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;
  logic        s2_zero_sign;
  logic        s2_sign;
  logic [7:0]  s2_exponent;
  logic [27:0] s2_magnitude;

  always_ff @(posedge clk) begin
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_zero_sign <= s1_zero_sign;
    s2_sign <= s1_sign;
    s2_exponent <= s1_exponent;
    s2_magnitude <= magnitude;
  end

  // Normalize so that the leading one sits at bit 26
  logic [4:0]        leading_zeros;
  logic [26:0]       normalized;
  logic signed [9:0] normal_exponent;

  always_comb begin
    leading_zeros = 5'd27;
    for (int bit_index = 0; bit_index <= 26; bit_index++) begin
      if (s2_magnitude[bit_index]) begin
        leading_zeros = 5'(26 - bit_index);
      end
    end
    if (s2_magnitude[27]) begin
      normalized = {s2_magnitude[27:2], s2_magnitude[1:0] != 2'd0};
      normal_exponent = signed'({2'b00, s2_exponent}) + 10'sd1;
    end else begin
      normalized = s2_magnitude[26:0] << leading_zeros;
      normal_exponent = signed'({2'b00, s2_exponent}) - signed'({5'd0, leading_zeros});
    end
  end

  // Stage 3
  logic              s3_nan;
  logic              s3_inf;
  logic              s3_inf_sign;
  logic              s3_zero_sign;
  logic              s3_sign;
  logic              s3_zero;
  logic signed [9:0] s3_exponent;
  logic [26:0]       s3_normalized;

  always_ff @(posedge clk) begin
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
    s3_zero_sign <= s2_zero_sign;
    s3_sign <= s2_sign;
    s3_zero <= s2_magnitude == 28'd0;
    s3_exponent <= normal_exponent;
    s3_normalized <= normalized;
  end

  // Round to nearest even and pack
  logic              guard;
  logic              sticky;
  logic              round_up;
  logic [24:0]       rounded;
  logic signed [9:0] exponent;
  logic [31:0]       result;

  always_comb begin
    guard = s3_normalized[2];
    sticky = s3_normalized[1:0] != 2'd0;
    round_up = guard && (sticky || s3_normalized[3]);
    rounded = {1'b0, s3_normalized[26:3]} + {24'd0, round_up};
    exponent = s3_exponent + signed'({9'd0, rounded[24]});
    if (s3_nan) begin
      result = CANONICAL_NAN;
    end else if (s3_inf) begin
      result = {s3_inf_sign, 8'hFF, 23'd0};
    end else if (s3_zero) begin
      result = {s3_zero_sign, 31'd0};
    end else if (exponent >= 10'sd255) begin
      result = {s3_sign, 8'hFF, 23'd0};
    end else if (exponent <= 10'sd0) begin
      result = {s3_sign, 31'd0};
    end else begin
      result = {s3_sign, exponent[7:0], rounded[22:0]};
    end
  end

  // Stage 4: the output is zero without a valid operation
  logic [2:0] valid_stages;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stages <= 3'd0;
    end else begin
      valid_stages <= {valid_stages[1:0], valid};
    end
  end

  always_ff @(posedge clk) begin
    sum <= valid_stages[2] ? result : 32'd0;
  end

endmodule
