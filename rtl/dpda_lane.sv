// Correlator lane
module dpda_lane #(
    parameter int SLOTS = 2
) (
    input  logic                       clk,
    input  logic                       reset,
    input  logic [7:0][31:0]           a_taps,
    input  logic [SLOTS-1:0][31:0]     b_slots,
    input  logic [2:0]                 lag,
    input  logic [$clog2(SLOTS)-1:0]   slot,
    input  logic                       sample_valid,
    input  logic                       sample_clear,
    output logic [47:0]                sum_real,
    output logic [47:0]                sum_imag
);

  // Every Booth row has its sign bit inverted, which keeps all rows positive and
  // the trees free of sign extension. Each inversion adds 2^16 at the row's
  // weight, and this bias takes the sixteen rows of one part back out.
  function automatic logic [47:0] part_bias();
    logic [47:0] total;
    total = '0;
    for (int k = 0; k < 8; k++) begin
      total = total + (48'd2 << (16 + 2 * k));
    end
    return -total;
  endfunction

  localparam logic [47:0] PART_BIAS = part_bias();

  // Radix-4 Booth rows of x * y (or -x * y), with the negate bits in row 8
  function automatic logic [8:0][47:0] booth_rows(logic [15:0] x, logic [15:0] y, logic negate);
    logic [16:0] y_ext;
    logic [16:0] magnitude;
    logic        times_one;
    logic        times_two;
    logic        negative;
    booth_rows = '0;
    y_ext = {y, 1'b0};
    for (int k = 0; k < 8; k++) begin
      times_one = y_ext[2*k+1] ^ y_ext[2*k];
      times_two = (y_ext[2*k+2] & ~y_ext[2*k+1] & ~y_ext[2*k])
                | (~y_ext[2*k+2] & y_ext[2*k+1] & y_ext[2*k]);
      negative = y_ext[2*k+2] ^ negate;
      magnitude = times_one ? {x[15], x} : (times_two ? {x, 1'b0} : 17'd0);
      magnitude = magnitude ^ {17{negative}};
      booth_rows[k] = {31'd0, ~magnitude[16], magnitude[15:0]} << (2 * k);
      booth_rows[8][2*k] = negative;
    end
  endfunction

  // Full-adder row, sum in 0 and carry in 1
  function automatic logic [1:0][47:0] compress(logic [47:0] x, logic [47:0] y, logic [47:0] z);
    compress[0] = x ^ y ^ z;
    compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Nine rows of one product down to a carry-save pair
  function automatic logic [1:0][47:0] product_pair(logic [15:0] x, logic [15:0] y, logic negate);
    logic [8:0][47:0] rows;
    logic [1:0][47:0] level1_a;
    logic [1:0][47:0] level1_b;
    logic [1:0][47:0] level1_c;
    logic [1:0][47:0] level2_a;
    logic [1:0][47:0] level2_b;
    logic [1:0][47:0] level3;
    rows = booth_rows(x, y, negate);
    level1_a = compress(rows[0], rows[1], rows[2]);
    level1_b = compress(rows[3], rows[4], rows[5]);
    level1_c = compress(rows[6], rows[7], rows[8]);
    level2_a = compress(level1_a[0], level1_a[1], level1_b[0]);
    level2_b = compress(level1_b[1], level1_c[0], level1_c[1]);
    level3 = compress(level2_a[0], level2_a[1], level2_b[0]);
    product_pair = compress(level3[0], level3[1], level2_b[1]);
  endfunction

  // Two product pairs and the bias down to one pair
  function automatic logic [1:0][47:0] part_pair(logic [31:0] first_sum, logic [31:0] first_carry,
                                                 logic [31:0] second_sum, logic [31:0] second_carry);
    logic [1:0][47:0] level1;
    logic [1:0][47:0] level2;
    level1 = compress({16'd0, first_sum}, {16'd0, first_carry}, {16'd0, second_sum});
    level2 = compress(level1[0], level1[1], {16'd0, second_carry});
    part_pair = compress(level2[0], level2[1], PART_BIAS);
  endfunction

  // Lane inputs
  localparam int CHOICES = 2 ** $clog2(SLOTS);

  logic [CHOICES-1:0][31:0] b_choices;
  logic [31:0] a_input;
  logic [31:0] b_input;
  logic        valid_input;
  logic        clear_input;

  // Pad the slots to a power of two, so that every select reads a defined input
  always_comb begin
    b_choices = '0;
    b_choices[SLOTS-1:0] = b_slots;
  end

  always_ff @(posedge clk) begin
    a_input <= a_taps[lag];
    b_input <= b_choices[slot];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_input <= 1'b0;
      clear_input <= 1'b0;
    end else begin
      valid_input <= sample_valid;
      clear_input <= sample_clear;
    end
  end

  // Products as carry-save pairs
  logic [15:0] a_i;
  logic [15:0] a_q;
  logic [15:0] b_i;
  logic [15:0] b_q;
  logic [1:0][47:0] product_ii;
  logic [1:0][47:0] product_qq;
  logic [1:0][47:0] product_iq;
  logic [1:0][47:0] product_qi;

  assign a_i = a_input[15:0];
  assign a_q = a_input[31:16];
  assign b_i = b_input[15:0];
  assign b_q = b_input[31:16];

  always_comb begin
    product_ii = product_pair(a_i, b_i, 1'b0);
    product_qq = product_pair(a_q, b_q, 1'b0);
    product_iq = product_pair(a_i, b_q, 1'b0);
    product_qi = product_pair(a_q, b_i, 1'b1);
  end

  // Register only the bits that the tree can set. The sum row stays below
  // 2^31, and carry bits 0, 1, 3 and 5 are always zero.
  logic [3:0][1:0][47:0] product_pairs;
  logic [3:0][30:0]      product_sum_live;
  logic [3:0][27:0]      product_carry_live;
  logic [3:0][31:0]      product_sum;
  logic [3:0][31:0]      product_carry;
  logic                  valid_product;
  logic                  clear_product;

  assign product_pairs = {product_qi, product_iq, product_qq, product_ii};

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      product_sum_live[p] <= product_pairs[p][0][30:0];
      product_carry_live[p] <= {product_pairs[p][1][31:6], product_pairs[p][1][4], product_pairs[p][1][2]};
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      product_sum[p] = {1'b0, product_sum_live[p]};
      product_carry[p] = {product_carry_live[p][27:2], 1'b0, product_carry_live[p][1], 1'b0,
                          product_carry_live[p][0], 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_product <= 1'b0;
      clear_product <= 1'b0;
    end else begin
      valid_product <= valid_input;
      clear_product <= clear_input;
    end
  end

  // Real and imaginary parts as carry-save pairs
  logic [1:0][47:0] real_pair;
  logic [1:0][47:0] imag_pair;

  always_comb begin
    real_pair = part_pair(product_sum[0], product_carry[0], product_sum[1], product_carry[1]);
    imag_pair = part_pair(product_sum[2], product_carry[2], product_sum[3], product_carry[3]);
  end

  // Above bit 32 the sum row is the bias and the carry row is zero, and carry
  // bits 0 to 2 are always zero, so only the bits between are registered.
  // Terms outside the window are forced to zero.
  logic [32:0] real_sum;
  logic [33:3] real_carry;
  logic [32:0] imag_sum;
  logic [33:3] imag_carry;
  logic        valid_term;
  logic        clear_term;

  always_ff @(posedge clk) begin
    real_sum <= valid_product ? real_pair[0][32:0] : '0;
    real_carry <= valid_product ? real_pair[1][33:3] : '0;
    imag_sum <= valid_product ? imag_pair[0][32:0] : '0;
    imag_carry <= valid_product ? imag_pair[1][33:3] : '0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_term <= 1'b0;
      clear_term <= 1'b0;
    end else begin
      valid_term <= valid_product;
      clear_term <= clear_product;
    end
  end

  // Accumulate. The clear comes with the samples ahead of the window, whose
  // terms are zero, so it acts after the adder and stays off the loop's input.
  logic [14:0] term_bias;

  assign term_bias = PART_BIAS[47:33] & {15{valid_term}};

  always_ff @(posedge clk) begin
    if (clear_term) begin
      sum_real <= '0;
      sum_imag <= '0;
    end else begin
      sum_real <= sum_real + {term_bias, real_sum} + {14'd0, real_carry, 3'd0};
      sum_imag <= sum_imag + {term_bias, imag_sum} + {14'd0, imag_carry, 3'd0};
    end
  end

endmodule
