// Gram matrix fill test
module tb_fill;

  import datapath_reference::*;

  logic                clk = 1'b0;
  logic                reset;
  logic                start;
  logic                busy;
  logic                done;
  logic                dut_corr_ce;
  logic                dut_corr_we;
  logic [7:0]          dut_corr_addr;
  logic [127:0]        dut_corr_wdata;
  logic [127:0]        corr_rdata;
  logic [1:0]          dut_ht_ce;
  logic [1:0]          dut_ht_we;
  logic [1:0][6:0]     dut_ht_addr;
  logic [1:0][63:0]    dut_ht_wdata;
  logic [1:0][63:0]    ht_rdata;
  logic [3:0]          dut_mat_ce;
  logic [3:0]          dut_mat_we;
  logic [3:0][7:0]     dut_mat_addr;
  logic [3:0][63:0]    dut_mat_wdata;
  logic [3:0][63:0]    mat_rdata;
  logic                tb_corr_ce;
  logic [7:0]          tb_corr_addr;
  logic [127:0]        tb_corr_wdata;
  logic                tb_ht_ce;
  logic [6:0]          tb_ht_addr;
  logic [63:0]         tb_ht_wdata;
  logic                tb_mat_ce;
  logic [7:0]          tb_mat_addr;

  // Samples u_0 to u_3 and t as I in 15:0, Q in 31:16
  logic [31:0] samples [5][2048];
  logic [63:0] expected [4][256];
  bit          used [4][256];
  int          writes [4][256];
  int          cycle;
  int          start_cycle;
  int          done_cycle;
  int          done_count;
  int          passed = 0;
  int          failed = 0;

  // Loop bounds kept in variables so that the simulator does not unroll the reference loops
  int          branches = 4;
  int          taps = 8;
  int          size = 32;

  always #5 clk = ~clk;

  dpda_fill dut (
    .clk        (clk),
    .reset      (reset),
    .start      (start),
    .busy       (busy),
    .done       (done),
    .corr_ce    (dut_corr_ce),
    .corr_we    (dut_corr_we),
    .corr_addr  (dut_corr_addr),
    .corr_wdata (dut_corr_wdata),
    .corr_rdata (corr_rdata),
    .ht_ce      (dut_ht_ce),
    .ht_we      (dut_ht_we),
    .ht_addr    (dut_ht_addr),
    .ht_wdata   (dut_ht_wdata),
    .ht_rdata   (ht_rdata),
    .mat_ce     (dut_mat_ce),
    .mat_we     (dut_mat_we),
    .mat_addr   (dut_mat_addr),
    .mat_wdata  (dut_mat_wdata),
    .mat_rdata  (mat_rdata)
  );

  // Memories, requests combined by OR as in the top
  dpda_sram_256x128 u_correlations (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (dut_corr_ce | tb_corr_ce),
    .we      (dut_corr_we | tb_corr_ce),
    .addr    (dut_corr_addr | tb_corr_addr),
    .wdata   (dut_corr_wdata | tb_corr_wdata),
    .rdata   (corr_rdata)
  );

  for (genvar index = 0; index < 2; index++) begin : g_head_tail
    dpda_sram_128x64 u_memory (
      .clk     (clk),
      .scan_en (1'b0),
      .ce      (dut_ht_ce[index] | tb_ht_ce),
      .we      (dut_ht_we[index] | tb_ht_ce),
      .addr    (dut_ht_addr[index] | tb_ht_addr),
      .wdata   (dut_ht_wdata[index] | tb_ht_wdata),
      .rdata   (ht_rdata[index])
    );
  end

  for (genvar index = 0; index < 4; index++) begin : g_bank
    dpda_sram_256x64 u_memory (
      .clk     (clk),
      .scan_en (1'b0),
      .ce      (dut_mat_ce[index] | tb_mat_ce),
      .we      (dut_mat_we[index]),
      .addr    (dut_mat_addr[index] | tb_mat_addr),
      .wdata   (dut_mat_wdata[index]),
      .rdata   (mat_rdata[index])
    );
  end

  // Count every bank write and check the idle requests
  int idle_errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (done) begin
      done_count <= done_count + 1;
      done_cycle <= cycle;
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (dut_mat_we[bank] === 1'b1)
        writes[bank][dut_mat_addr[bank]]++;
      if (dut_mat_ce[bank] !== 1'b1 && (dut_mat_we[bank] !== 1'b0 || dut_mat_addr[bank] !== '0 || dut_mat_wdata[bank] !== '0))
        idle_errors++;
    end
    if (dut_corr_ce !== 1'b1 && dut_corr_addr !== '0)
      idle_errors++;
    if (dut_corr_we !== 1'b0 || dut_ht_we !== '0)
      idle_errors++;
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

  // Reference arithmetic
  function automatic longint sample_i(input int stream, input int n);
    return longint'($signed(samples[stream][n][15:0]));
  endfunction

  function automatic longint sample_q(input int stream, input int n);
    return longint'($signed(samples[stream][n][31:16]));
  endfunction

  // Sum conj(x(n - lag_x)) y(n - lag_y) over the window n = 7 to 2047
  task automatic correlate(input int stream_x, input int lag_x, input int stream_y, input int lag_y,
                           output longint real_part, output longint imaginary_part);
    real_part = 0;
    imaginary_part = 0;
    for (int n = 7; n < 2048; n++) begin
      real_part += sample_i(stream_x, n - lag_x) * sample_i(stream_y, n - lag_y)
                 + sample_q(stream_x, n - lag_x) * sample_q(stream_y, n - lag_y);
      imaginary_part += sample_i(stream_x, n - lag_x) * sample_q(stream_y, n - lag_y)
                      - sample_q(stream_x, n - lag_x) * sample_i(stream_y, n - lag_y);
    end
  endtask

  // Write correlations and head and tail words, and predict the banks
  task automatic prepare();
    int     k;
    longint real_part;
    longint imaginary_part;
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 256; address++) begin
        used[bank][address] = 1'b0;
        writes[bank][address] = 0;
      end
    end

    k = 0;
    for (int a = 0; a < branches; a++) begin
      for (int b = 0; b < branches; b++) begin
        for (int lag = (b >= a) ? 0 : 1; lag < taps; lag++) begin
          correlate(a, lag, b, 0, real_part, imaginary_part);
          tb_corr_ce = 1'b1;
          tb_corr_addr = 8'(k);
          tb_corr_wdata = {32'd0, 48'(imaginary_part), 48'(real_part)};
          @(posedge clk);
          #1;
          k++;
        end
      end
      for (int m = 0; m < taps; m++) begin
        correlate(a, m, 4, 0, real_part, imaginary_part);
        tb_corr_ce = 1'b1;
        tb_corr_addr = 8'(k);
        tb_corr_wdata = {32'd0, 48'(imaginary_part), 48'(real_part)};
        @(posedge clk);
        #1;
        k++;
        used[(8 * a + m) % 4][8 + (8 * a + m) / 4] = 1'b1;
        expected[(8 * a + m) % 4][8 + (8 * a + m) / 4] = {to_float(imaginary_part), to_float(real_part)};
      end
    end
    tb_corr_ce = 1'b0;
    tb_corr_addr = '0;
    tb_corr_wdata = '0;
    if (k != 154)
      $fatal(1, "tb_fill: %0d correlations", k);

    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 7; i++) begin
        tb_ht_ce = 1'b1;
        tb_ht_addr = 7'(8 * b + i);
        tb_ht_wdata = {samples[b][2041 + i], samples[b][i]};
        @(posedge clk);
        #1;
      end
    end
    tb_ht_ce = 1'b0;
    tb_ht_addr = '0;
    tb_ht_wdata = '0;

    // Every lower entry straight from its definition
    for (int row = 0; row < size; row++) begin
      for (int column = 0; column <= row; column++) begin
        correlate(row / 8, row % 8, column / 8, column % 8, real_part, imaginary_part);
        used[row % 4][32 * (row / 4) + column] = 1'b1;
        expected[row % 4][32 * (row / 4) + column] = {to_float(imaginary_part), to_float(real_part)};
      end
    end
  endtask

  task automatic run_fill(input string name);
    int errors;
    int write_errors;
    done_count = 0;
    idle_errors = 0;
    start = 1'b1;
    start_cycle = cycle;
    @(posedge clk);
    #1;
    start = 1'b0;
    while (done_count == 0 && cycle - start_cycle < 3000) begin
      @(posedge clk);
      #1;
    end
    repeat (3) @(posedge clk);
    #1;
    $display("tb_fill: fill took %0d cycles", done_cycle - start_cycle);
    check("one done pulse", done_count == 1);
    check("idle after done", busy === 1'b0 && dut_mat_ce === '0 && dut_corr_ce === 1'b0 && dut_ht_ce === '0);
    check("requests zero while idle", idle_errors == 0);

    write_errors = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 256; address++) begin
        if (writes[bank][address] != (used[bank][address] ? 1 : 0)) begin
          if (write_errors < 5)
            $display("  bank %0d address %0d written %0d times", bank, address, writes[bank][address]);
          write_errors++;
        end
      end
    end
    check("each entry written exactly once", write_errors == 0);

    errors = 0;
    for (int address = 0; address < 256; address++) begin
      tb_mat_ce = 1'b1;
      tb_mat_addr = 8'(address);
      @(posedge clk);
      #1;
      for (int bank = 0; bank < 4; bank++) begin
        if (used[bank][address] && mat_rdata[bank] !== expected[bank][address]) begin
          if (errors < 8)
            $display("  bank %0d address %0d: %h, expected %h", bank, address, mat_rdata[bank], expected[bank][address]);
          errors++;
        end
      end
    end
    tb_mat_ce = 1'b0;
    tb_mat_addr = '0;
    check(name, errors == 0);
  endtask

  initial begin
    reset = 1'b1;
    start = 1'b0;
    tb_corr_ce = '0;
    tb_corr_addr = '0;
    tb_corr_wdata = '0;
    tb_ht_ce = '0;
    tb_ht_addr = '0;
    tb_ht_wdata = '0;
    tb_mat_ce = '0;
    tb_mat_addr = '0;
    cycle = 0;
    done_count = 0;
    done_cycle = 0;
    idle_errors = 0;
    repeat (4) @(posedge clk);
    #1;
    reset = 1'b0;
    @(posedge clk);
    #1;
    check("idle after reset", busy === 1'b0 && done === 1'b0 && dut_mat_ce === '0 && dut_ht_ce === '0 && dut_corr_ce === 1'b0);

    $display("tb_fill: random samples");
    for (int stream = 0; stream < 5; stream++)
      for (int n = 0; n < 2048; n++)
        samples[stream][n] = $urandom;
    prepare();
    run_fill("random matrix and right-hand side");

    $display("tb_fill: full-scale samples");
    for (int stream = 0; stream < 5; stream++) begin
      for (int n = 0; n < 2048; n++) begin
        case ($urandom_range(3))
          0: samples[stream][n] = 32'h8000_8000;
          1: samples[stream][n] = 32'h7FFF_8000;
          2: samples[stream][n] = 32'h8000_7FFF;
          default: samples[stream][n] = (stream == 2) ? 32'h8000_8000 : 32'h7FFF_7FFF;
        endcase
      end
    end
    prepare();
    run_fill("full-scale matrix and right-hand side");

    // Sparse small samples give exact zeros and short mantissas
    $display("tb_fill: sparse small samples");
    for (int stream = 0; stream < 5; stream++) begin
      for (int n = 0; n < 2048; n++) begin
        if ($urandom_range(40) == 0)
          samples[stream][n] = {16'($signed($urandom_range(6)) - 3), 16'($signed($urandom_range(6)) - 3)};
        else
          samples[stream][n] = 32'd0;
      end
    end
    samples[3][5] = 32'h0001_0000;
    samples[1][2045] = 32'h0000_FFFF;
    prepare();
    run_fill("sparse matrix and right-hand side");

    $display("tb_fill: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tb_fill failed");
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "tb_fill: watchdog expired");
  end

endmodule
