// FP32 multiplier
module dpda_fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Classify operands
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_mantissa;

  always_comb begin
    a_zero = a[30:23] == 8'd0;
    b_zero = b[30:23] == 8'd0;
    a_inf = a[30:23] == 8'hFF && a[22:0] == 23'd0;
    b_inf = b[30:23] == 8'hFF && b[22:0] == 23'd0;
    a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
    b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;
    a_mantissa = {1'b1, a[22:0]};
  end

  // Stage 1: partial products and exponent sum
  logic               s1_sign;
  logic               s1_nan;
  logic               s1_inf;
  logic               s1_zero;
  logic signed [10:0] s1_exponent;
  logic [31:0]        s1_high;
  logic [31:0]        s1_middle;
  logic [31:0]        s1_low;

  always_ff @(posedge clk) begin
    s1_sign <= a[31] ^ b[31];
    s1_nan <= a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf);
    s1_inf <= a_inf || b_inf;
    s1_zero <= a_zero || b_zero;
    s1_exponent <= signed'({3'b000, a[30:23]}) + signed'({3'b000, b[30:23]}) - 11'sd127;
    s1_high <= a_mantissa * {1'b1, b[22:16]};
    s1_middle <= a_mantissa * b[15:8];
    s1_low <= a_mantissa * b[7:0];
  end

  // Stage 2: sum the partial products
  logic               s2_sign;
  logic               s2_nan;
  logic               s2_inf;
  logic               s2_zero;
  logic signed [10:0] s2_exponent;
  logic [47:0]        s2_product;

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_zero <= s1_zero;
    s2_exponent <= s1_exponent;
    s2_product <= {s1_high, 16'd0}
                + {8'd0, s1_middle, 8'd0}
                + {16'd0, s1_low};
  end

  // Normalize and round to nearest even
  logic               top;
  logic [23:0]        mantissa;
  logic               guard;
  logic               sticky;
  logic               round_up;
  logic [24:0]        rounded;
  logic signed [10:0] exponent;

  always_comb begin
    top = s2_product[47];
    mantissa = top ? s2_product[47:24] : s2_product[46:23];
    guard = top ? s2_product[23] : s2_product[22];
    sticky = top ? (s2_product[22:0] != 23'd0) : (s2_product[21:0] != 22'd0);
    round_up = guard && (sticky || mantissa[0]);
    rounded = {1'b0, mantissa} + {24'd0, round_up};
    exponent = s2_exponent + {10'd0, top} + {10'd0, rounded[24]};
  end

  // Stage 3: pack, with flush below 2^-126 and overflow to infinity
  always_ff @(posedge clk) begin
    if (s2_nan) begin
      product <= CANONICAL_NAN;
    end else if (s2_inf || exponent >= 11'sd255) begin
      product <= {s2_sign, 8'hFF, 23'd0};
    end else if (s2_zero || exponent <= 11'sd0) begin
      product <= {s2_sign, 31'd0};
    end else begin
      product <= {s2_sign, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
