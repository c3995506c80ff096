// Capture writer test
module tb_capture;

  logic                clk = 1'b0;
  logic                reset;
  logic                start;
  logic                busy;
  logic                done;
  logic [15:0]         skip_fb;
  logic [15:0]         skip_pd;
  logic                fb_valid;
  logic [31:0]         fb_data;
  logic                pd_valid;
  logic [31:0]         pd_data;
  logic [4:0]          dut_ce;
  logic [4:0]          dut_we;
  logic [4:0][10:0]    dut_addr;
  logic [4:0][38:0]    dut_wdata;
  logic [4:0]          tb_ce;
  logic [4:0][10:0]    tb_addr;
  logic [4:0][38:0]    stream_rdata;

  logic [31:0] expected_fb [2048];
  logic [31:0] expected_pd [2048];
  int          fb_sent;
  int          pd_sent;
  int          fb_stored;
  int          pd_stored;
  int          cycle;
  int          done_cycle;
  int          done_count;
  int          passed = 0;
  int          failed = 0;

  always #5 clk = ~clk;

  dpda_capture dut (
    .clk          (clk),
    .reset        (reset),
    .start        (start),
    .busy         (busy),
    .done         (done),
    .skip_fb      (skip_fb),
    .skip_pd      (skip_pd),
    .fb_valid     (fb_valid),
    .fb_data      (fb_data),
    .pd_valid     (pd_valid),
    .pd_data      (pd_data),
    .stream_ce    (dut_ce),
    .stream_we    (dut_we),
    .stream_addr  (dut_addr),
    .stream_wdata (dut_wdata),
    .stream_rdata (stream_rdata)
  );

  // Stream memories, requests combined by OR as in the top
  for (genvar index = 0; index < 2; index++) begin : g_memory
    dpda_sram_2048x39 u_memory (
      .clk     (clk),
      .scan_en (1'b0),
      .ce      (dut_ce[index] | tb_ce[index]),
      .we      (dut_we[index]),
      .addr    (dut_addr[index] | tb_addr[index]),
      .wdata   (dut_wdata[index]),
      .rdata   (stream_rdata[index])
    );
  end

  assign stream_rdata[4:2] = '0;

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

  // Drive random sparse streams and model which samples are stored
  task automatic run_capture(input int fb_skip_count, input int pd_skip_count, input int fb_density, input int pd_density, input bit full_scale);
    int fb_seen;
    int pd_seen;
    int start_cycle;
    int idle_after;
    fb_seen = 0;
    pd_seen = 0;
    fb_stored = 0;
    pd_stored = 0;
    done_count = 0;
    skip_fb = 16'(fb_skip_count);
    skip_pd = 16'(pd_skip_count);

    // Send noise before start, which must be ignored
    repeat (20) begin
      fb_valid = 1'b1;
      fb_data = $urandom;
      pd_valid = 1'b1;
      pd_data = $urandom;
      @(posedge clk);
      #1;
    end
    fb_valid = 1'b0;
    pd_valid = 1'b0;
    start = 1'b1;
    start_cycle = cycle;
    @(posedge clk);
    #1;
    start = 1'b0;
    check("busy after start", busy === 1'b1);

    // Stop each stream some cycles after its last stored sample
    idle_after = 0;
    while (idle_after < 40) begin
      fb_valid = ($urandom_range(99) < fb_density) ? 1'b1 : 1'b0;
      fb_data = full_scale ? {16'h8000, 16'h7FFF ^ 16'($urandom_range(1))} : $urandom;
      pd_valid = ($urandom_range(99) < pd_density) ? 1'b1 : 1'b0;
      pd_data = full_scale ? 32'h8000_8000 : $urandom;
      if (fb_valid) begin
        if (fb_seen >= fb_skip_count && fb_stored < 2048) begin
          expected_fb[fb_stored] = fb_data;
          fb_stored++;
        end
        fb_seen++;
      end
      if (pd_valid) begin
        if (pd_seen >= pd_skip_count && pd_stored < 2048) begin
          expected_pd[pd_stored] = pd_data;
          pd_stored++;
        end
        pd_seen++;
      end
      if (fb_stored == 2048 && pd_stored == 2048)
        idle_after++;
      @(posedge clk);
      #1;
    end
    fb_valid = 1'b0;
    pd_valid = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    $display("tb_capture: capture took %0d cycles, done pulses %0d", done_cycle - start_cycle, done_count);
    check("exactly one done pulse", done_count == 1);
    check("not busy after done", busy === 1'b0);
  endtask

  // Read both memories back through their ports
  task automatic check_memories(input string name);
    int errors;
    logic [38:0] fb_word;
    logic [38:0] pd_word;
    errors = 0;
    for (int address = 0; address < 2048; address++) begin
      tb_ce = 5'b00011;
      tb_addr[0] = 11'(address);
      tb_addr[1] = 11'(address);
      @(posedge clk);
      #1;
      fb_word = stream_rdata[0];
      pd_word = stream_rdata[1];
      if (fb_word !== {7'd0, expected_fb[address]} || pd_word !== {7'd0, expected_pd[address]}) begin
        if (errors < 5)
          $display("  address %0d: feedback %h expected %h, predistorter %h expected %h",
                   address, fb_word, expected_fb[address], pd_word, expected_pd[address]);
        errors++;
      end
    end
    tb_ce = '0;
    tb_addr = '0;
    check(name, errors == 0);
  endtask

  initial begin
    reset = 1'b1;
    start = 1'b0;
    skip_fb = '0;
    skip_pd = '0;
    fb_valid = 1'b0;
    fb_data = '0;
    pd_valid = 1'b0;
    pd_data = '0;
    tb_ce = '0;
    tb_addr = '0;
    cycle = 0;
    done_count = 0;
    done_cycle = 0;
    repeat (4) @(posedge clk);
    #1;
    reset = 1'b0;
    @(posedge clk);
    #1;
    check("idle after reset", busy === 1'b0 && done === 1'b0 && dut_ce === 5'b0 && dut_addr === '0 && dut_wdata === '0);

    $display("tb_capture: dense streams, no skip");
    run_capture(0, 0, 100, 100, 1'b0);
    check_memories("dense capture stored");

    $display("tb_capture: sparse streams with skips, over the first capture");
    run_capture(37, 1000, 40, 70, 1'b0);
    check_memories("sparse capture replaces the first");

    $display("tb_capture: full-scale samples, feedback sparse");
    run_capture(3, 0, 15, 90, 1'b1);
    check_memories("full-scale capture stored");

    // Reset in mid-capture, then capture again
    $display("tb_capture: reset during a capture");
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
    fb_valid = 1'b1;
    pd_valid = 1'b1;
    repeat (100) @(posedge clk);
    #1;
    reset = 1'b1;
    @(posedge clk);
    #1;
    reset = 1'b0;
    repeat (10) @(posedge clk);
    #1;
    check("reset ends the capture", busy === 1'b0 && dut_ce === 5'b0);
    fb_valid = 1'b0;
    pd_valid = 1'b0;
    run_capture(5, 6, 60, 60, 1'b0);
    check_memories("capture after reset stored");

    $display("tb_capture: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tb_capture failed");
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "tb_capture: watchdog expired");
  end

endmodule
