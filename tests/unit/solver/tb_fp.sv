// FP32 unit test
module tb_fp;

  import "DPI-C" function int unsigned model_fp_add(input int unsigned a, input int unsigned b);
  import "DPI-C" function int unsigned model_fp_mul(input int unsigned a, input int unsigned b);
  import "DPI-C" function int unsigned model_fp_recip(input int unsigned divisor);

  localparam int OPERATIONS = 200000;
  localparam int RECIPROCALS = 3000;
  localparam int ADD_LATENCY = 4;
  localparam int MUL_LATENCY = 3;

  logic        clk = 1'b0;
  logic        reset;
  logic        valid;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;
  logic [31:0] product;
  logic        recip_start;
  logic [31:0] divisor;
  logic        recip_done;
  logic [31:0] reciprocal;

  int errors = 0;
  int add_checks = 0;
  int mul_checks = 0;
  int recip_checks = 0;
  logic [31:0] add_expected [$];
  logic [31:0] mul_expected [$];
  logic [31:0] add_operands [$];
  logic [31:0] mul_operands [$];

  always #5 clk = ~clk;

  dpda_fp_add u_add (
    .clk   (clk),
    .reset (reset),
    .valid (valid),
    .a     (a),
    .b     (b),
    .sum   (sum)
  );

  dpda_fp_mul u_mul (
    .clk     (clk),
    .a       (a),
    .b       (b),
    .product (product)
  );

  dpda_fp_recip u_recip (
    .clk        (clk),
    .reset      (reset),
    .start      (recip_start),
    .divisor    (divisor),
    .done       (recip_done),
    .reciprocal (reciprocal)
  );

  // Pick an operand, weighted towards the awkward cases
  function automatic logic [31:0] special_value();
    case ($urandom_range(0, 11))
      0: return 32'h0000_0000;
      1: return 32'h8000_0000;
      2: return 32'h7F80_0000;
      3: return 32'hFF80_0000;
      4: return 32'h7FC0_0000 | $urandom_range(0, 32'h3F_FFFF);
      5: return {$urandom_range(0, 1) == 1, 8'd0, 23'($urandom())};
      6: return {$urandom_range(0, 1) == 1, 8'd1, 23'($urandom())};
      7: return {$urandom_range(0, 1) == 1, 8'hFE, 23'($urandom())};
      8: return 32'h3F80_0000;
      9: return 32'h4000_0000;
      10: return {$urandom_range(0, 1) == 1, 8'd1, 23'd0};
      default: return {$urandom_range(0, 1) == 1, 8'hFE, 23'h7F_FFFF};
    endcase
  endfunction

  function automatic logic [31:0] random_value(input logic [31:0] partner);
    int choice;
    logic [31:0] value;
    choice = $urandom_range(0, 99);
    if (choice < 10) begin
      value = special_value();
    end else if (choice < 25) begin
      value = $urandom();
    end else if (choice < 45) begin
      // Cancel against the partner
      value = partner ^ 32'h8000_0000;
      value[5:0] = 6'($urandom());
      if ($urandom_range(0, 1) == 1) begin
        value[30:23] = partner[30:23] + 8'($urandom_range(0, 2)) - 8'd1;
      end
    end else if (choice < 60) begin
      // Land the product near the flush or overflow limit
      value = $urandom();
      if ($urandom_range(0, 1) == 1) begin
        value[30:23] = 8'(128 - int'(partner[30:23]) + int'($urandom_range(0, 4)) - 2);
      end else begin
        value[30:23] = 8'(381 - int'(partner[30:23]) + int'($urandom_range(0, 4)) - 2);
      end
    end else begin
      value = {$urandom_range(0, 1) == 1, 8'(127 + $urandom_range(0, 60) - 30), 23'($urandom())};
      if ($urandom_range(0, 3) == 0) begin
        value[11:0] = 12'd0;
      end
    end
    return value;
  endfunction

  // Check each output against the operands given its latency earlier
  always @(negedge clk) begin
    if (!reset && add_expected.size() > ADD_LATENCY) begin
      logic [31:0] expected;
      logic [31:0] left;
      logic [31:0] right;
      expected = add_expected.pop_front();
      left = add_operands.pop_front();
      right = add_operands.pop_front();
      add_checks++;
      if (sum !== expected) begin
        errors++;
        if (errors < 20) begin
          $display("  FAIL add %h + %h: got %h, expected %h", left, right, sum, expected);
        end
      end
    end
  end

  always @(negedge clk) begin
    if (!reset && mul_expected.size() > MUL_LATENCY) begin
      logic [31:0] expected;
      logic [31:0] left;
      logic [31:0] right;
      expected = mul_expected.pop_front();
      left = mul_operands.pop_front();
      right = mul_operands.pop_front();
      mul_checks++;
      if (product !== expected) begin
        errors++;
        if (errors < 20) begin
          $display("  FAIL mul %h * %h: got %h, expected %h", left, right, product, expected);
        end
      end
    end
  end

  initial begin
    reset = 1'b1;
    valid = 1'b0;
    a = '0;
    b = '0;
    recip_start = 1'b0;
    divisor = '0;
    repeat (4) @(posedge clk);
    #1;
    reset = 1'b0;

    // Stream random operand pairs
    $display("tb_fp: %0d add and multiply operand pairs", OPERATIONS);
    for (int index = 0; index < OPERATIONS + ADD_LATENCY; index++) begin
      if (index < OPERATIONS) begin
        a = random_value($urandom());
        b = random_value(a);
        if ($urandom_range(0, 1) == 1) begin
          {a, b} = {b, a};
        end
        valid = 1'b1;
        add_expected.push_back(model_fp_add(a, b));
        mul_expected.push_back(model_fp_mul(a, b));
      end else begin
        valid = 1'b0;
        add_expected.push_back(32'd0);
        mul_expected.push_back(model_fp_mul(a, b));
      end
      add_operands.push_back(a);
      add_operands.push_back(b);
      mul_operands.push_back(a);
      mul_operands.push_back(b);
      if (index % 50000 == 0) begin
        $display("tb_fp: pair %0d, %0d errors so far", index, errors);
      end
      @(posedge clk);
      #1;
    end
    valid = 1'b0;

    // Run reciprocals one at a time
    $display("tb_fp: %0d reciprocals", RECIPROCALS);
    for (int index = 0; index < RECIPROCALS; index++) begin
      logic [31:0] expected;
      if (index < 8) begin
        divisor = {1'b0, 8'd245 + 8'(index), 23'($urandom())};
      end else begin
        divisor = {1'b0, 8'($urandom_range(1, 254)), 23'($urandom())};
      end
      expected = model_fp_recip(divisor);
      recip_start = 1'b1;
      @(posedge clk);
      #1;
      recip_start = 1'b0;
      divisor = $urandom();
      while (!recip_done) begin
        @(posedge clk);
        #1;
      end
      recip_checks++;
      if (reciprocal !== expected) begin
        errors++;
        if (errors < 20) begin
          $display("  FAIL recip: got %h, expected %h", reciprocal, expected);
        end
      end
    end

    $display("tb_fp: %0d adds, %0d multiplies, %0d reciprocals checked, %0d errors",
             add_checks, mul_checks, recip_checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $error("TEST FAIL");
    end
    $finish;
  end

endmodule
