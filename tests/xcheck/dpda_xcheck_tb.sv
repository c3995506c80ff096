// Four-state reset check
`timescale 1ns/1ps

module dpda_xcheck_tb;

  localparam real COMPUTE_HALF_NS = 0.37035;
  localparam real FABRIC_HALF_NS = 1.0;
  localparam real DRIVE_NS = 0.2;
  localparam real RESET_MIN_NS = 16.0;
  localparam real CAPTURE_GUARD_NS = 20.0;
  localparam int  REOPEN_LIMIT = 16;
  localparam int  FAIL_PRINT_LIMIT = 20;
  localparam real WATCHDOG_NS = 200000.0;

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_CAPTURE = 8'h02;
  localparam logic [7:0] OP_UPDATE = 8'h03;
  localparam logic [7:0] OP_READ = 8'h04;
  localparam logic [7:0] OP_STATUS = 8'h05;

  logic        compute_clk;
  logic        compute_rst_n;
  logic        fabric_clk;
  logic        fabric_rst_n;
  logic        cap_fb_valid;
  logic [31:0] cap_fb_data;
  logic        cap_pd_valid;
  logic [31:0] cap_pd_data;
  logic        link_in_valid;
  logic [63:0] link_in_data;
  logic        link_in_ready;
  logic        link_out_valid;
  logic [63:0] link_out_data;
  logic        link_out_ready;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  dpda dut (
    .compute_clk    (compute_clk),
    .compute_rst_n  (compute_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .cap_fb_valid   (cap_fb_valid),
    .cap_fb_data    (cap_fb_data),
    .cap_pd_valid   (cap_pd_valid),
    .cap_pd_data    (cap_pd_data),
    .link_in_valid  (link_in_valid),
    .link_in_data   (link_in_data),
    .link_in_ready  (link_in_ready),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .link_out_ready (link_out_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  real         reset_ns;
  bit          idle_valid_x;
  int          errors;
  int          checked_cycles;
  bit          reset_seen;
  logic [63:0] tx_words[$];
  bit          presenting;
  logic [63:0] rx_words[$];
  logic [31:0] fb_samples[$];
  logic [31:0] pd_samples[$];
  logic [31:0] lfsr;

  function automatic void fail(string message);
    errors++;
    if (errors <= FAIL_PRINT_LIMIT)
      $display("XCHECK FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // Clocks
  initial begin
    compute_clk = 0;
    #(0.13);
    forever begin
      #(COMPUTE_HALF_NS);
      compute_clk = ~compute_clk;
    end
  end

  initial begin
    fabric_clk = 0;
    forever begin
      #(FABRIC_HALF_NS);
      fabric_clk = ~fabric_clk;
    end
  end

  // Count fabric edges since each reset pin fell
  int compute_low_edges;
  int fabric_low_edges;

  always @(posedge fabric_clk) begin
    if (compute_rst_n)
      compute_low_edges = 0;
    else
      compute_low_edges++;
    if (fabric_rst_n)
      fabric_low_edges = 0;
    else
      fabric_low_edges++;
  end

  // Check the outputs in the middle of every fabric cycle
  // Both resets reach the port through synchronizers, so the link may stay
  // open for up to three fabric edges after either pin falls.
  always @(negedge fabric_clk) begin
    if (reset_seen && ((!fabric_rst_n && fabric_low_edges >= 3) || (!compute_rst_n && compute_low_edges >= 3))
        && link_in_ready !== 1'b0)
      fail($sformatf("link_in_ready is %b while a reset is low", link_in_ready));
    if (reset_seen && !fabric_rst_n && fabric_low_edges >= 3 && link_out_valid !== 1'b0)
      fail($sformatf("link_out_valid is %b while fabric_rst_n is low", link_out_valid));
    if (reset_seen && compute_rst_n && fabric_rst_n) begin
      checked_cycles++;
      if ($isunknown(link_in_ready))
        fail($sformatf("link_in_ready is %b after reset", link_in_ready));
      if ($isunknown(link_out_valid))
        fail($sformatf("link_out_valid is %b after reset", link_out_valid));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %h after reset", scan_out));
      if (link_out_valid === 1'b1 && $isunknown(link_out_data))
        fail($sformatf("link_out_data is %h while link_out_valid is high", link_out_data));
    end
  end

  // Link transfers, taken at the edge and driven just after it
  always @(posedge fabric_clk) begin
    if (link_in_valid === 1'b1 && link_in_ready === 1'b1) begin
      void'(tx_words.pop_front());
      presenting = 0;
    end
    if (link_out_valid === 1'b1 && link_out_ready === 1'b1)
      rx_words.push_back(link_out_data);
    #(DRIVE_NS);
    if (!fabric_rst_n) begin
      presenting = 0;
      tx_words.delete();
    end
    if (!presenting && tx_words.size() > 0) begin
      link_in_valid = 1;
      link_in_data = tx_words[0];
      presenting = 1;
    end else if (!presenting) begin
      link_in_valid = idle_valid_x && fabric_rst_n ? 1'bx : 1'b0;
      link_in_data = 'x;
    end
    link_out_ready = fabric_rst_n;
  end

  // Capture streams, with unknown data whenever valid is low
  always @(posedge compute_clk) begin
    #(DRIVE_NS / 2.0);
    if (fb_samples.size() > 0) begin
      cap_fb_valid = 1;
      cap_fb_data = fb_samples.pop_front();
    end else begin
      cap_fb_valid = 0;
      cap_fb_data = 'x;
    end
    if (pd_samples.size() > 0) begin
      cap_pd_valid = 1;
      cap_pd_data = pd_samples.pop_front();
    end else begin
      cap_pd_valid = 0;
      cap_pd_data = 'x;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  // Packets
  function automatic logic [63:0] header(logic [7:0] opcode, int length, logic [47:0] argument);
    return {opcode, length[7:0], argument};
  endfunction

  task automatic send(logic [7:0] opcode, logic [47:0] argument = '0);
    tx_words.push_back(header(opcode, 0, argument));
  endtask

  // Wait for one whole outbound packet and return its words
  task automatic receive(output logic [63:0] packet[$], input int limit_cycles, input string label);
    int count;
    int length;

    packet.delete();
    count = 0;
    while (rx_words.size() == 0 && count < limit_cycles) begin
      @(posedge fabric_clk);
      count++;
    end
    if (rx_words.size() == 0) begin
      fail($sformatf("no packet for %s", label));
      return;
    end
    length = rx_words[0][55:48];
    while (rx_words.size() < length + 1 && count < limit_cycles) begin
      @(posedge fabric_clk);
      count++;
    end
    if (rx_words.size() < length + 1) begin
      fail($sformatf("%s cut short", label));
      return;
    end
    for (int w = 0; w <= length; w++)
      packet.push_back(rx_words.pop_front());
    note($sformatf("%s: header %h, %0d payload words", label, packet[0], length));
  endtask

  task automatic expect_opcode(logic [63:0] packet[$], logic [7:0] opcode, logic [7:0] event_code, string label);
    if (packet.size() == 0)
      return;
    if (packet[0][63:56] !== opcode || (opcode == 8'h81 && packet[0][47:40] !== event_code))
      fail($sformatf("%s: unexpected header %h", label, packet[0]));
  endtask

  // Reset both domains, or one, and wait for the link to reopen
  task automatic reset_pulse(bit compute, bit fabric, real length_ns);
    int count;

    if (compute)
      compute_rst_n = 0;
    if (fabric)
      fabric_rst_n = 0;
    reset_seen = 1;
    note($sformatf("reset%s%s low for %0.1f ns", compute ? " compute" : "", fabric ? " fabric" : "", length_ns));
    #(length_ns);
    compute_rst_n = 1;
    fabric_rst_n = 1;
    count = 0;
    while (link_in_ready !== 1'b1 && count <= REOPEN_LIMIT) begin
      @(posedge fabric_clk);
      count++;
    end
    if (link_in_ready !== 1'b1)
      fail($sformatf("link not open %0d fabric cycles after reset, link_in_ready %b", count, link_in_ready));
    else
      note($sformatf("link open %0d fabric cycles after reset", count));
  endtask

  // Fill both streams with known samples
  function automatic logic [31:0] next_sample();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return {{3{lfsr[28]}}, lfsr[28:16], {3{lfsr[12]}}, lfsr[12:0]};
  endfunction

  task automatic finish_run();
    note($sformatf("outputs checked in %0d fabric cycles after reset", checked_cycles));
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("XCHECK FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  initial begin
    logic [63:0] packet[$];
    logic [31:0] first_sample;

    errors = 0;
    checked_cycles = 0;
    reset_seen = 0;
    presenting = 0;
    lfsr = 32'h1D87_2B41;
    scan_en = 0;
    scan_in = '0;
    compute_rst_n = 1;
    fabric_rst_n = 1;
    link_in_valid = 0;
    link_in_data = 'x;
    link_out_ready = 0;
    cap_fb_valid = 0;
    cap_fb_data = 'x;
    cap_pd_valid = 0;
    cap_pd_data = 'x;
    if (!$value$plusargs("reset_ns=%f", reset_ns))
      reset_ns = RESET_MIN_NS;

    // Drive link_in_valid unknown between packets, which the check must catch
    idle_valid_x = $test$plusargs("idle_valid_x");
    if (idle_valid_x)
      note("link_in_valid is driven unknown between packets");

    // Both resets from an unknown state
    #(0.3);
    reset_pulse(1, 1, reset_ns);

    // Idle status
    send(OP_STATUS);
    receive(packet, 200, "STATUS after power-on");
    expect_opcode(packet, 8'h81, 8'h00, "STATUS after power-on");

    // Registers and a capture
    tx_words.push_back(header(OP_WRITE, 3, '0));
    tx_words.push_back({16'h0000, 16'h0, 32'd3});
    tx_words.push_back({16'h0001, 16'h0, 32'd1});
    tx_words.push_back({16'h0002, 16'h0, 32'h3A80_0000});
    send(OP_CAPTURE);
    while (tx_words.size() > 0)
      @(posedge fabric_clk);
    #(CAPTURE_GUARD_NS);
    for (int n = 0; n < 2048 + 3; n++)
      fb_samples.push_back(next_sample());
    for (int n = 0; n < 2048 + 1; n++)
      pd_samples.push_back(next_sample());
    first_sample = fb_samples[3];
    note("streaming the capture");
    receive(packet, 4000, "CAPTURE_DONE");
    expect_opcode(packet, 8'h81, 8'h01, "CAPTURE_DONE");

    // Read back a stored sample
    send(OP_READ, {8'd0, 24'h000001, 16'd0});
    receive(packet, 400, "READ_DATA");
    expect_opcode(packet, 8'h83, 8'h00, "READ_DATA");
    if (packet.size() == 3 && packet[1] !== {32'h0, first_sample})
      fail($sformatf("READ_DATA word %h, expected %h", packet[1], first_sample));

    // Update, with a STATUS while it runs
    send(OP_UPDATE);
    send(OP_STATUS);
    receive(packet, 400, "STATUS during the update");
    expect_opcode(packet, 8'h81, 8'h00, "STATUS during the update");
    receive(packet, 100000, "update result");
    if (packet.size() > 0 && packet[0][63:56] == 8'h82) begin
      receive(packet, 400, "UPDATE_DONE");
      expect_opcode(packet, 8'h81, 8'h02, "UPDATE_DONE");
    end else begin
      expect_opcode(packet, 8'h81, 8'h03, "update result");
    end

    // Each reset alone, then a STATUS
    reset_pulse(1, 0, RESET_MIN_NS);
    send(OP_STATUS);
    receive(packet, 200, "STATUS after compute reset");
    expect_opcode(packet, 8'h81, 8'h00, "STATUS after compute reset");
    reset_pulse(0, 1, RESET_MIN_NS);
    send(OP_STATUS);
    receive(packet, 200, "STATUS after fabric reset");
    expect_opcode(packet, 8'h81, 8'h00, "STATUS after fabric reset");

    repeat (20) @(posedge fabric_clk);
    finish_run();
  end

endmodule
