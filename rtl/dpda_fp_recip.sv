// FP32 reciprocal
module dpda_fp_recip (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [31:0] divisor,
  output logic        done,
  output logic [31:0] reciprocal
);

  localparam logic [31:0] TWO = 32'h4000_0000;

  // Steps after start at which the multiplier operands are loaded
  localparam int FIRST_ERROR = 1;
  localparam int FIRST_CORRECTION = 9;
  localparam int FIRST_ESTIMATE = 13;
  localparam int SECOND_CORRECTION = 21;
  localparam int LAST_STEP = 25;

  // Build the seed table, T[t] for t = 0 to 127
  function automatic logic [1023:0] seed_table();
    logic [1023:0] entries;
    int denominator;
    entries = '0;
    for (int index = 0; index < 128; index++) begin
      denominator = 257 + 2 * index;
      entries[8 * index +: 8] = 8'((262144 + denominator) / (2 * denominator) - 256);
    end
    return entries;
  endfunction

  localparam logic [1023:0] SEED_TABLE = seed_table();

  // Form the seed from the divisor
  logic [7:0]  seed_fraction;
  logic [31:0] seed;

  always_comb begin
    seed_fraction = SEED_TABLE[{divisor[22:16], 3'b000} +: 8];
    if (divisor[30:23] > 8'd252) begin
      seed = 32'd0;
    end else begin
      seed = {1'b0, 8'd253 - divisor[30:23], seed_fraction, 15'd0};
    end
  end

  // Sequence the two Newton steps
  logic [4:0]  step;
  logic [31:0] divisor_held;
  logic [31:0] estimate;
  logic [31:0] multiplier_a;
  logic [31:0] multiplier_b;
  logic [31:0] product;
  logic [31:0] correction;

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= 5'd0;
    end else if (start) begin
      step <= 5'd1;
    end else if (step == 5'(LAST_STEP)) begin
      step <= 5'd0;
    end else if (step != 5'd0) begin
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_held <= divisor;
      estimate <= seed;
    end else if (step == 5'(FIRST_ESTIMATE)) begin
      estimate <= product;
    end
  end

  always_ff @(posedge clk) begin
    case (step)
      5'(FIRST_ERROR): begin
        multiplier_a <= divisor_held;
        multiplier_b <= estimate;
      end
      5'(FIRST_CORRECTION), 5'(SECOND_CORRECTION): begin
        multiplier_a <= estimate;
        multiplier_b <= correction;
      end
      5'(FIRST_ESTIMATE): begin
        multiplier_a <= divisor_held;
        multiplier_b <= product;
      end
      default: begin
      end
    endcase
  end

  dpda_fp_mul u_multiplier (
    .clk     (clk),
    .a       (multiplier_a),
    .b       (multiplier_b),
    .product (product)
  );

  // Form h = 2 - e
  dpda_fp_add u_adder (
    .clk   (clk),
    .reset (reset),
    .valid (1'b1),
    .a     (TWO),
    .b     ({~product[31], product[30:0]}),
    .sum   (correction)
  );

  // Hold the result
  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= step == 5'(LAST_STEP);
    end
  end

  always_ff @(posedge clk) begin
    if (step == 5'(LAST_STEP)) begin
      reciprocal <= product;
    end
  end

endmodule
