// Fill converter test
module tb_fill_convert;

  import datapath_reference::*;

  logic               clk = 1'b0;
  logic signed [47:0] value;
  logic               negate;
  logic        [31:0] result;

  longint      sent_value [$];
  bit          sent_negate [$];
  int          compared = 0;
  int          errors = 0;

  always #5 clk = ~clk;

  dpda_fill_convert dut (
    .clk    (clk),
    .value  (value),
    .negate (negate),
    .result (result)
  );

  // Expected result of a value, with the imaginary negation applied
  function automatic logic [31:0] expect_float(input longint number, input bit flip);
    logic [31:0] converted;
    converted = to_float(number);
    if (flip && converted != 32'd0)
      converted[31] = ~converted[31];
    return converted;
  endfunction

  task automatic send(input longint number, input bit flip);
    value = 48'(number);
    negate = flip;
    sent_value.push_back(number);
    sent_negate.push_back(flip);
    @(posedge clk);
    #1;
  endtask

  // Compare two cycles behind the input
  always @(posedge clk) begin
    if (sent_value.size() > 2) begin
      longint number;
      bit     flip;
      number = sent_value.pop_front();
      flip = sent_negate.pop_front();
      compared++;
      if (result !== expect_float(number, flip)) begin
        if (errors < 10)
          $display("  value %0d negate %0d: %h, expected %h", number, flip, result, expect_float(number, flip));
        errors++;
      end
    end
  end

  initial begin
    longint number;
    value = '0;
    negate = 1'b0;
    @(posedge clk);
    #1;

    // Ties to even, carry into the exponent, and the range limits
    $display("tb_fill_convert: directed values");
    for (int shift = 0; shift < 23; shift++) begin
      for (int sign = 0; sign < 2; sign++) begin
        number = ((longint'(1) << 24) + 1) << shift;
        send(sign ? -number : number, 1'b0);
        number = ((longint'(1) << 24) + 3) << shift;
        send(sign ? -number : number, 1'b1);
        if (shift < 22) begin
          number = ((longint'(1) << 25) - 1) << shift;
          send(sign ? -number : number, 1'b0);
          number = (((longint'(1) << 25) - 1) << shift) + 1;
          send(sign ? -number : number, 1'b0);
        end
      end
    end
    send(0, 1'b0);
    send(0, 1'b1);
    send(1, 1'b0);
    send(-1, 1'b1);
    send(-(longint'(1) << 47), 1'b0);
    send((longint'(1) << 47) - 1, 1'b0);
    send((longint'(1) << 30), 1'b0);

    // Random values of every width
    $display("tb_fill_convert: random values");
    for (int count = 0; count < 20000; count++) begin
      number = longint'({$urandom, $urandom}) >>> $urandom_range(16, 63);
      send(number, 1'($urandom));
    end
    repeat (4) begin
      value = '0;
      @(posedge clk);
      #1;
    end

    $display("tb_fill_convert: %0d passed, %0d failed", compared - errors, errors);
    if (errors != 0)
      $fatal(1, "tb_fill_convert failed");
    $finish;
  end

endmodule
