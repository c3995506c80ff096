// Basis generator test
module tb_basis;

  import datapath_reference::*;

  logic                clk = 1'b0;
  logic                reset;
  logic                start;
  logic                busy;
  logic                done;
  logic [4:0]          dut_ce;
  logic [4:0]          dut_we;
  logic [4:0][10:0]    dut_addr;
  logic [4:0][38:0]    dut_wdata;
  logic [4:0][38:0]    stream_rdata;
  logic [1:0]          dut_ht_ce;
  logic [1:0]          dut_ht_we;
  logic [1:0][6:0]     dut_ht_addr;
  logic [1:0][63:0]    dut_ht_wdata;
  logic [1:0][63:0]    ht_rdata;
  logic [4:0]          tb_ce;
  logic [4:0]          tb_we;
  logic [10:0]         tb_addr;
  logic [38:0]         tb_wdata;
  logic [1:0]          tb_ht_ce;
  logic [6:0]          tb_ht_addr;

  logic [31:0] branch [4][2048];
  int          cycle;
  int          start_cycle;
  int          done_cycle;
  int          done_count;
  int          passed = 0;
  int          failed = 0;

  always #5 clk = ~clk;

  dpda_basis dut (
    .clk          (clk),
    .reset        (reset),
    .start        (start),
    .busy         (busy),
    .done         (done),
    .stream_ce    (dut_ce),
    .stream_we    (dut_we),
    .stream_addr  (dut_addr),
    .stream_wdata (dut_wdata),
    .stream_rdata (stream_rdata),
    .ht_ce        (dut_ht_ce),
    .ht_we        (dut_ht_we),
    .ht_addr      (dut_ht_addr),
    .ht_wdata     (dut_ht_wdata),
    .ht_rdata     (ht_rdata)
  );

  // Memories, requests combined by OR as in the top
  for (genvar index = 0; index < 5; index++) begin : g_stream
    dpda_sram_2048x39 u_memory (
      .clk     (clk),
      .scan_en (1'b0),
      .ce      (dut_ce[index] | tb_ce[index]),
      .we      (dut_we[index] | tb_we[index]),
      .addr    (dut_addr[index] | tb_addr),
      .wdata   (dut_wdata[index] | tb_wdata),
      .rdata   (stream_rdata[index])
    );
  end

  for (genvar index = 0; index < 2; index++) begin : g_head_tail
    dpda_sram_128x64 u_memory (
      .clk     (clk),
      .scan_en (1'b0),
      .ce      (dut_ht_ce[index] | tb_ht_ce[index]),
      .we      (dut_ht_we[index]),
      .addr    (dut_ht_addr[index] | tb_ht_addr),
      .wdata   (dut_ht_wdata[index]),
      .rdata   (ht_rdata[index])
    );
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (done) begin
      done_count <= done_count + 1;
      done_cycle <= cycle;
    end
  end

  task automatic check(input string name, input bit condition);
    if (condition) begin
      passed++;
      $display("  ok   %s", name);
    end else begin
      failed++;
      $display("  FAIL %s", name);
    end
  endtask

  task automatic compute_reference();
    longint power;
    longint gain;
    for (int n = 0; n < 2048; n++) begin
      power = longint'($signed(branch[0][n][15:0])) * longint'($signed(branch[0][n][15:0]))
            + longint'($signed(branch[0][n][31:16])) * longint'($signed(branch[0][n][31:16]));
      gain = round_away(power, 16);
      if (gain > 32767)
        gain = 32767;
      for (int b = 1; b < 4; b++) begin
        branch[b][n][15:0] = saturate(round_away(longint'($signed(branch[b - 1][n][15:0])) * gain, 14));
        branch[b][n][31:16] = saturate(round_away(longint'($signed(branch[b - 1][n][31:16])) * gain, 14));
      end
    end
  endtask

  // Load the feedback memory through its port
  task automatic load_feedback();
    for (int n = 0; n < 2048; n++) begin
      tb_ce = 5'b00001;
      tb_we = 5'b00001;
      tb_addr = 11'(n);
      tb_wdata = {7'd0, branch[0][n]};
      @(posedge clk);
      #1;
    end
    tb_ce = '0;
    tb_we = '0;
    tb_addr = '0;
    tb_wdata = '0;
  endtask

  task automatic run_basis();
    done_count = 0;
    start = 1'b1;
    start_cycle = cycle;
    @(posedge clk);
    #1;
    start = 1'b0;
    while (done_count == 0 && cycle - start_cycle < 5000) begin
      @(posedge clk);
      #1;
    end
    repeat (3) @(posedge clk);
    #1;
    $display("tb_basis: basis took %0d cycles", done_cycle - start_cycle);
    check("one done pulse", done_count == 1);
    check("idle after done", busy === 1'b0 && dut_ce === '0 && dut_we === '0 && dut_addr === '0 && dut_wdata === '0 && dut_ht_ce === '0);
  endtask

  task automatic check_branches(input string name);
    int errors;
    errors = 0;
    for (int n = 0; n < 2048; n++) begin
      tb_ce = 5'b11101;
      tb_addr = 11'(n);
      @(posedge clk);
      #1;
      for (int b = 0; b < 4; b++) begin
        if (stream_rdata[b == 0 ? 0 : b + 1] !== {7'd0, branch[b][n]}) begin
          if (errors < 8)
            $display("  u%0d(%0d) = %h, expected %h (u0 = %h)", b, n, stream_rdata[b == 0 ? 0 : b + 1], branch[b][n], branch[0][n]);
          errors++;
        end
      end
    end
    tb_ce = '0;
    tb_addr = '0;
    check(name, errors == 0);
  endtask

  task automatic check_heads_tails(input string name);
    int errors;
    logic [63:0] expected;
    errors = 0;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 7; i++) begin
        tb_ht_ce = 2'b11;
        tb_ht_addr = 7'(8 * b + i);
        @(posedge clk);
        #1;
        expected = {branch[b][2041 + i], branch[b][i]};
        if (ht_rdata[0] !== expected || ht_rdata[1] !== expected) begin
          if (errors < 8)
            $display("  word %0d: copies %h %h, expected %h", 8 * b + i, ht_rdata[0], ht_rdata[1], expected);
          errors++;
        end
      end
    end
    tb_ht_ce = '0;
    tb_ht_addr = '0;
    check(name, errors == 0);
  endtask

  // Samples that give rounding ties in branches 1 to 3, and the clips
  localparam int DIRECTED = 18;
  localparam logic [31:0] directed_samples [DIRECTED] = '{
    {16'd23051, 16'd18240}, {-16'sd29148, -16'sd7850}, {-16'sd31794, -16'sd3543},
    {-16'sd27274, 16'd17152}, {-16'sd23175, 16'd16378}, {-16'sd5744, 16'd734},
    {16'd15488, 16'd28804}, {16'd6067, 16'd5504}, {-16'sd21372, -16'sd8951},
    {16'd25171, 16'd31258}, {16'h8000, 16'h8000}, {16'h7FFF, 16'h7FFF},
    {16'h7FFF, 16'h8000}, {16'h0000, 16'h7FFF}, {16'h8000, 16'h0000},
    {16'd128, 16'd128}, {16'd0, 16'd1}, {16'd0, 16'd0}
  };

  initial begin
    reset = 1'b1;
    start = 1'b0;
    tb_ce = '0;
    tb_we = '0;
    tb_addr = '0;
    tb_wdata = '0;
    tb_ht_ce = '0;
    tb_ht_addr = '0;
    cycle = 0;
    done_count = 0;
    done_cycle = 0;
    repeat (4) @(posedge clk);
    #1;
    reset = 1'b0;
    @(posedge clk);
    #1;
    check("idle after reset", busy === 1'b0 && done === 1'b0 && dut_ce === '0 && dut_ht_ce === '0);

    $display("tb_basis: random samples with directed ties");
    for (int n = 0; n < 2048; n++)
      branch[0][n] = $urandom;
    for (int n = 0; n < DIRECTED; n++) begin
      branch[0][100 + n] = directed_samples[n];
      branch[0][2041 - DIRECTED + n] = directed_samples[n];
    end
    compute_reference();
    load_feedback();
    run_basis();
    check_branches("random branches");
    check_heads_tails("random heads and tails");

    $display("tb_basis: full-scale samples");
    for (int n = 0; n < 2048; n++) begin
      case ($urandom_range(5))
        0: branch[0][n] = 32'h8000_8000;
        1: branch[0][n] = 32'h7FFF_7FFF;
        2: branch[0][n] = {16'h8000, 16'(32767 - $urandom_range(3))};
        3: branch[0][n] = {16'(-32768 + $urandom_range(7)), 16'h0000};
        4: branch[0][n] = {1'b0, 15'($urandom), 16'h8000};
        default: branch[0][n] = $urandom;
      endcase
    end
    compute_reference();
    load_feedback();
    run_basis();
    check_branches("full-scale branches");
    check_heads_tails("full-scale heads and tails");

    $display("tb_basis: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tb_basis failed");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "tb_basis: watchdog expired");
  end

endmodule
