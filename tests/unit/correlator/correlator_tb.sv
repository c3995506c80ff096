// Correlator unit testbench

module correlator_tb #(
    parameter int LANES = 8
);

  localparam int SAMPLES = 2048;
  localparam int CORRELATIONS = 154;
  localparam int WATCHDOG_CYCLES = 200000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic start = 1'b0;
  logic scan_en = 1'b0;
  logic busy;
  logic done;

  logic [4:0]         stream_ce;
  logic [4:0]         stream_we;
  logic [4:0][10:0]   stream_addr;
  logic [4:0][38:0]   stream_wdata;
  logic [4:0][38:0]   stream_rdata;
  logic               corr_ce;
  logic               corr_we;
  logic [7:0]         corr_addr;
  logic [127:0]       corr_wdata;
  logic [127:0]       corr_rdata;

  always #1 clk = ~clk;

  dpda_correlator #(
      .LANES(LANES)
  ) dut (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .start       (start),
      .busy        (busy),
      .done        (done),
      .stream_ce   (stream_ce),
      .stream_we   (stream_we),
      .stream_addr (stream_addr),
      .stream_wdata(stream_wdata),
      .stream_rdata(stream_rdata),
      .corr_ce     (corr_ce),
      .corr_we     (corr_we),
      .corr_addr   (corr_addr),
      .corr_wdata  (corr_wdata),
      .corr_rdata  (corr_rdata)
  );

  // Memories: one access a cycle, read data only in the cycle after a read
  logic [38:0]  stream_memory[5][SAMPLES];
  logic [127:0] corr_memory[256];
  int           corr_writes[256];
  int           errors = 0;
  longint       cycle = 0;
  longint       write_cycle[256];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int m = 0; m < 5; m++) begin
      if (stream_ce[m] && !stream_we[m]) begin
        stream_rdata[m] <= stream_memory[m][stream_addr[m]];
      end else begin
        stream_rdata[m] <= 'x;
      end
    end
    if (corr_ce) begin
      corr_rdata <= corr_memory[corr_addr];
      if (corr_we) begin
        corr_memory[corr_addr] <= corr_wdata;
        corr_writes[corr_addr] <= corr_writes[corr_addr] + 1;
        write_cycle[corr_addr] <= cycle;
      end
    end else begin
      corr_rdata <= 'x;
    end
  end

  // Check the request rules
  always @(posedge clk) begin
    if (!reset) begin
      for (int m = 0; m < 5; m++) begin
        if (stream_we[m] || stream_wdata[m] != '0) begin
          $error("stream memory %0d written", m);
          errors++;
        end
        if (!stream_ce[m] && stream_addr[m] != '0) begin
          $error("stream memory %0d address not zero while idle", m);
          errors++;
        end
      end
      if (corr_ce && !corr_we) begin
        $error("correlation memory read");
        errors++;
      end
      if (!corr_ce && (corr_we || corr_addr != '0 || corr_wdata != '0)) begin
        $error("correlation request not zero while idle");
        errors++;
      end
      if (corr_ce && corr_addr >= CORRELATIONS) begin
        $error("correlation write beyond address 153: %0d", corr_addr);
        errors++;
      end
    end
  end

  // Capture with random samples and some full-scale values
  task automatic fill_streams();
    logic [15:0] part[2];
    int          kind;
    for (int m = 0; m < 5; m++) begin
      for (int n = 0; n < SAMPLES; n++) begin
        for (int p = 0; p < 2; p++) begin
          kind = $urandom_range(7);
          if (kind == 0) part[p] = 16'h8000;
          else if (kind == 1) part[p] = 16'h7fff;
          else part[p] = 16'($urandom);
        end
        stream_memory[m][n] = {7'd0, part[1], part[0]};
      end
    end
  endtask

  // Reference: conj(A(n - d)) B(n) summed over the window
  function automatic int memory_of(int ordinal);
    if (ordinal == 0) return 0;
    if (ordinal == 4) return 1;
    return ordinal + 1;
  endfunction

  function automatic longint sample_i(int m, int n);
    return longint'($signed(stream_memory[m][n][15:0]));
  endfunction

  function automatic longint sample_q(int m, int n);
    return longint'($signed(stream_memory[m][n][31:16]));
  endfunction

  int expected_passes;

  task automatic check_correlations(string label);
    int     k;
    int     ma;
    int     mb;
    int     first_lag;
    longint sum_real;
    longint sum_imag;
    longint got_real;
    longint got_imag;
    int     bad;
    k = 0;
    bad = 0;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b <= 4; b++) begin
        first_lag = (b < a) ? 1 : 0;
        for (int d = first_lag; d < 8; d++) begin
          ma = memory_of(a);
          mb = memory_of(b);
          sum_real = 0;
          sum_imag = 0;
          for (int n = 7; n < SAMPLES; n++) begin
            sum_real += sample_i(ma, n - d) * sample_i(mb, n) + sample_q(ma, n - d) * sample_q(mb, n);
            sum_imag += sample_i(ma, n - d) * sample_q(mb, n) - sample_q(ma, n - d) * sample_i(mb, n);
          end
          got_real = longint'($signed(corr_memory[k][47:0]));
          got_imag = longint'($signed(corr_memory[k][95:48]));
          if (corr_writes[k] != 1) begin
            $error("%s: correlation %0d written %0d times", label, k, corr_writes[k]);
            bad++;
          end else if (got_real != sum_real || got_imag != sum_imag || corr_memory[k][127:96] != '0) begin
            $error("%s: correlation %0d (a %0d, b %0d, lag %0d) is %0d %0d, expected %0d %0d",
                   label, k, a, b, d, got_real, got_imag, sum_real, sum_imag);
            bad++;
          end
          k++;
        end
      end
    end
    for (int unused = CORRELATIONS; unused < 256; unused++) begin
      if (corr_writes[unused] != 0) begin
        $error("%s: address %0d written", label, unused);
        bad++;
      end
    end
    if (k != CORRELATIONS) begin
      $error("%s: reference made %0d correlations", label, k);
      bad++;
    end
    errors += bad;
    $display("%s: %0d correlations checked, %0d wrong", label, k, bad);
  endtask

  task automatic clear_results();
    for (int k = 0; k < 256; k++) begin
      corr_memory[k] = 'x;
      corr_writes[k] = 0;
      write_cycle[k] = -1;
    end
  endtask

  // Run one full schedule and measure it
  task automatic run_schedule(string label);
    longint start_cycle;
    longint pass_start[$];
    longint shortest;
    longint longest;
    longint elapsed;
    clear_results();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    start_cycle = cycle - 1;
    while (!done) begin
      @(negedge clk);
      if (!busy && !done) begin
        $error("%s: busy fell before done", label);
        errors++;
        break;
      end
      if (cycle - start_cycle > WATCHDOG_CYCLES) begin
        $error("%s: no done after %0d cycles", label, WATCHDOG_CYCLES);
        errors++;
        break;
      end
    end
    elapsed = cycle - start_cycle;

    // Passes start a fixed time before their first write
    for (int k = 0; k < CORRELATIONS; k++) begin
      if (k == 0 || write_cycle[k] != write_cycle[k-1] + 1) begin
        pass_start.push_back(write_cycle[k]);
      end
    end
    shortest = elapsed;
    longest = 0;
    for (int p = 1; p < pass_start.size(); p++) begin
      shortest = (pass_start[p] - pass_start[p-1] < shortest) ? pass_start[p] - pass_start[p-1] : shortest;
      longest = (pass_start[p] - pass_start[p-1] > longest) ? pass_start[p] - pass_start[p-1] : longest;
    end
    $display("%s: LANES %0d, %0d passes (expected %0d), %0d to %0d cycles a pass, %0d cycles from start to done",
             label, LANES, pass_start.size(), expected_passes, shortest, longest, elapsed);
    if (pass_start.size() != expected_passes) begin
      $error("%s: %0d passes, expected %0d", label, pass_start.size(), expected_passes);
      errors++;
    end
    check_correlations(label);
  endtask

  int seed;
  int reset_after;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    expected_passes = 0;
    for (int a = 0; a < 4; a++) begin
      expected_passes += (40 - a + LANES - 1) / LANES;
    end
    $display("correlator_tb: LANES %0d, seed %0d", LANES, seed);

    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (3) @(negedge clk);

    // First capture
    fill_streams();
    run_schedule("run 1");
    repeat (5) @(negedge clk);

    // Second capture, back to back
    fill_streams();
    run_schedule("run 2");

    // Reset in the middle of a run, then a full run on the same capture
    fill_streams();
    reset_after = $urandom_range(20 * 2055, 2000);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (reset_after) @(negedge clk);
    $display("run 3: reset after %0d cycles", reset_after);
    reset = 1'b1;
    repeat (12) @(negedge clk);
    reset = 1'b0;
    if (busy || done) begin
      $error("run 3: busy or done after reset");
      errors++;
    end
    run_schedule("run 3");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
