// Memory model and wrapper test
module tb_memories;

  logic        clk = 1'b0;
  logic        scan_en;
  logic        ce;
  logic        we;
  logic [10:0] addr;
  logic [38:0] wdata;
  logic [38:0] rdata;
  logic        small_ce;
  logic        small_we;
  logic [6:0]  small_addr;
  logic [63:0] small_wdata;
  logic [63:0] small_rdata;

  int passed = 0;
  int failed = 0;
  bit four_state;

  always #1 clk = ~clk;

  dpda_sram_2048x39 u_stream (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (rdata)
  );

  dpda_sram_128x64 u_head_tail (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (small_ce),
    .we      (small_we),
    .addr    (small_addr),
    .wdata   (small_wdata),
    .rdata   (small_rdata)
  );

  task automatic check(input string name, input bit condition);
    if (condition) begin
      passed++;
      $display("  ok   %s", name);
    end else begin
      failed++;
      $display("  FAIL %s", name);
    end
  endtask

  task automatic access(input logic enable, input logic write, input logic [10:0] address, input logic [38:0] data);
    ce = enable;
    we = write;
    addr = address;
    wdata = data;
    @(posedge clk);
    #0.5;
  endtask

  initial begin
    logic [3:0] probe;
    probe = 4'bxxxx;
    four_state = $isunknown(probe);
    $display("tb_memories: four-state simulation %0d", four_state);
    scan_en = 1'b0;
    small_ce = 1'b0;
    small_we = 1'b0;
    small_addr = '0;
    small_wdata = '0;
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    @(posedge clk);
    #0.5;

    // Write twice, read the second word back
    $display("tb_memories: write replaces the word");
    access(1'b1, 1'b1, 11'd5, 39'h00_F0F0_F0F0);
    access(1'b1, 1'b1, 11'd5, 39'h00_0F0F_0F00);
    access(1'b1, 1'b0, 11'd5, '0);
    check("second write replaces the first", rdata === 39'h00_0F0F_0F00);

    // Read during a write returns the old word
    $display("tb_memories: read during write");
    access(1'b1, 1'b1, 11'd5, 39'h7F_1234_5678);
    check("read during write gives the old word", rdata === 39'h00_0F0F_0F00);
    access(1'b1, 1'b0, 11'd5, '0);
    check("new word stored", rdata === 39'h7F_1234_5678);

    // Output is unknown without an access
    $display("tb_memories: idle cycle");
    access(1'b0, 1'b0, 11'd5, '0);
    if (four_state)
      check("output unknown without an access", $isunknown(rdata));

    // Scan shift blocks writes and reads
    $display("tb_memories: scan_en blocks the macro");
    scan_en = 1'b1;
    access(1'b1, 1'b1, 11'd5, 39'h01_AAAA_5555);
    if (four_state)
      check("no read during scan shift", $isunknown(rdata));
    scan_en = 1'b0;
    access(1'b1, 1'b0, 11'd5, '0);
    check("no write during scan shift", rdata === 39'h7F_1234_5678);

    // Check the head and tail model the same way
    $display("tb_memories: 128x64 model");
    small_ce = 1'b1;
    small_we = 1'b1;
    small_addr = 7'd100;
    small_wdata = 64'hFFFF_0000_FFFF_0000;
    @(posedge clk);
    #0.5;
    small_wdata = 64'h0000_1111_0000_2222;
    @(posedge clk);
    #0.5;
    check("128x64 read during write gives the old word", small_rdata === 64'hFFFF_0000_FFFF_0000);
    small_we = 1'b0;
    @(posedge clk);
    #0.5;
    check("128x64 write replaces the word", small_rdata === 64'h0000_1111_0000_2222);

    $display("tb_memories: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tb_memories failed");
    $finish;
  end

endmodule
