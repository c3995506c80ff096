// Control unit test
module tb_control;

  logic clk = 1'b0;
  logic reset = 1'b1;

  logic        link_open = 1'b0;
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_pop;
  logic        out_ready;
  logic        out_push;
  logic [63:0] out_data;

  logic        capture_start;
  logic        capture_done = 1'b0;
  logic [15:0] skip_fb;
  logic [15:0] skip_pd;
  logic        basis_start;
  logic        basis_done = 1'b0;
  logic        correlator_start;
  logic        correlator_done = 1'b0;
  logic        fill_start;
  logic        fill_done = 1'b0;
  logic        solver_start;
  logic        solver_done = 1'b0;
  logic        pivot_error = 1'b0;
  logic [4:0]  pivot_index = 5'd0;
  logic [31:0] lambda;

  logic [4:0]            stream_ce;
  logic [4:0]            stream_we;
  logic [4:0][10:0]      stream_addr;
  logic [4:0][38:0]      stream_wdata;
  logic [4:0][38:0]      stream_rdata;
  logic                  corr_ce;
  logic                  corr_we;
  logic [7:0]            corr_addr;
  logic [127:0]          corr_wdata;
  logic [127:0]          corr_rdata;
  logic [1:0]            ht_ce;
  logic [1:0]            ht_we;
  logic [1:0][6:0]       ht_addr;
  logic [1:0][63:0]      ht_wdata;
  logic [1:0][63:0]      ht_rdata;
  logic [3:0]            mat_ce;
  logic [3:0]            mat_we;
  logic [3:0][7:0]       mat_addr;
  logic [3:0][63:0]      mat_wdata;
  logic [3:0][63:0]      mat_rdata;

  int passed = 0;
  int failed = 0;

  logic [63:0] inbound [$];
  logic [63:0] received [$];
  bit          ready_enable = 1'b1;
  bit          solver_pivot_error = 1'b0;
  int          cycle = 0;
  int          update_accept_cycle;
  int          update_done_cycle;
  int          accesses_while_idle = 0;

  always #370 clk = ~clk;

  dpda_control dut (
    .clk              (clk),
    .reset            (reset),
    .link_open        (link_open),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_pop           (in_pop),
    .out_ready        (out_ready),
    .out_push         (out_push),
    .out_data         (out_data),
    .capture_start    (capture_start),
    .capture_done     (capture_done),
    .skip_fb          (skip_fb),
    .skip_pd          (skip_pd),
    .basis_start      (basis_start),
    .basis_done       (basis_done),
    .correlator_start (correlator_start),
    .correlator_done  (correlator_done),
    .fill_start       (fill_start),
    .fill_done        (fill_done),
    .solver_start     (solver_start),
    .solver_done      (solver_done),
    .pivot_error      (pivot_error),
    .pivot_index      (pivot_index),
    .lambda           (lambda),
    .stream_ce        (stream_ce),
    .stream_we        (stream_we),
    .stream_addr      (stream_addr),
    .stream_wdata     (stream_wdata),
    .stream_rdata     (stream_rdata),
    .corr_ce          (corr_ce),
    .corr_we          (corr_we),
    .corr_addr        (corr_addr),
    .corr_wdata       (corr_wdata),
    .corr_rdata       (corr_rdata),
    .ht_ce            (ht_ce),
    .ht_we            (ht_we),
    .ht_addr          (ht_addr),
    .ht_wdata         (ht_wdata),
    .ht_rdata         (ht_rdata),
    .mat_ce           (mat_ce),
    .mat_we           (mat_we),
    .mat_addr         (mat_addr),
    .mat_wdata        (mat_wdata),
    .mat_rdata        (mat_rdata)
  );

  // Memory contents that name their memory and address
  function automatic logic [63:0] pattern(input int select, input int address);
    return {8'hC0 + 8'(select), 24'(address), 8'h5A, 24'(address * 3 + select)};
  endfunction

  always @(posedge clk) begin
    for (int index = 0; index < 5; index++) begin
      stream_rdata[index] <= stream_ce[index] ? {7'd0, pattern(index, 32'(stream_addr[index]))[31:0]} : 'x;
    end
    corr_rdata <= corr_ce ? {32'd0, pattern(5, 32'(corr_addr))[31:0], pattern(5, 32'(corr_addr))} : 'x;
    for (int index = 0; index < 4; index++) begin
      mat_rdata[index] <= mat_ce[index] ? pattern(6 + index, 32'(mat_addr[index])) : 'x;
    end
    for (int index = 0; index < 2; index++) begin
      ht_rdata[index] <= ht_ce[index] ? pattern(10 + index, 32'(ht_addr[index])) : 'x;
    end
    if ((|stream_we) || corr_we || (|ht_we) || (|mat_we)) begin
      accesses_while_idle++;
    end
  end

  // Inbound words, presented while the link is open
  always_comb begin
    in_valid = link_open && inbound.size() > 0;
    in_data = (inbound.size() > 0) ? inbound[0] : 64'd0;
  end
  assign out_ready = link_open && ready_enable;

  always @(posedge clk) begin
    cycle++;
    if (in_valid && in_pop) begin
      if (inbound[0][63:56] == 8'h03 && dut.start_update_command) begin
        update_accept_cycle = cycle;
      end
      void'(inbound.pop_front());
    end
    if (out_push && out_ready) begin
      received.push_back(out_data);
    end
    if (solver_done) begin
      update_done_cycle = cycle;
    end
  end

  // Stand-ins for the units
  task automatic pulse_after(ref logic signal, input int cycles);
    repeat (cycles) @(posedge clk);
    #10;
    signal = 1'b1;
    @(posedge clk);
    #10;
    signal = 1'b0;
  endtask

  // Ignore starts until reset has acted
  always @(posedge clk) begin
    if (!reset) begin
      if (capture_start) fork pulse_after(capture_done, 60); join_none
      if (basis_start) fork pulse_after(basis_done, 25); join_none
      if (correlator_start) fork pulse_after(correlator_done, 40); join_none
      if (fill_start) fork pulse_after(fill_done, 15); join_none
      if (solver_start) begin
        fork
          begin
            repeat (30) @(posedge clk);
            #10;
            solver_done = 1'b1;
            pivot_error = solver_pivot_error;
            pivot_index = solver_pivot_error ? 5'd7 : 5'd0;
            @(posedge clk);
            #10;
            solver_done = 1'b0;
          end
        join_none
      end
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

  function automatic logic [63:0] status(input int event_code, input int flags, input int pivot, input int cycles);
    return {8'h81, 8'h00, 8'(event_code), 8'(flags), 8'(pivot), 24'(cycles)};
  endfunction

  function automatic logic [63:0] header(input int opcode, input int length, input logic [47:0] argument);
    return {8'(opcode), 8'(length), argument};
  endfunction

  // Wait for a number of outbound words, with a time limit
  task automatic collect(input int count, output logic [63:0] words [$]);
    int waited;
    waited = 0;
    while (received.size() < count && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    words = received;
    received.delete();
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
    #10;
  endtask

  task automatic expect_words(input string name, input logic [63:0] expected [$]);
    logic [63:0] words [$];
    bit          same;
    collect(expected.size(), words);
    settle(20);
    words = {words, received};
    received.delete();
    same = (words.size() == expected.size());
    for (int index = 0; same && index < expected.size(); index++) begin
      if (words[index] !== expected[index]) begin
        same = 1'b0;
        $display("    word %0d: got %h, expected %h", index, words[index], expected[index]);
      end
    end
    if (words.size() != expected.size()) begin
      $display("    got %0d words, expected %0d", words.size(), expected.size());
      foreach (words[index]) begin
        $display("    word %0d: %h", index, words[index]);
      end
    end
    check(name, same);
  endtask

  function automatic void coeffs_expected(ref logic [63:0] words [$]);
    words.push_back(header(8'h82, 32, 48'd0));
    for (int index = 0; index < 32; index++) begin
      words.push_back(pattern(6 + index % 4, 16 + index / 4));
    end
  endfunction

  initial begin : main
    logic [63:0] expected [$];
    int          update_cycles;
    $display("control test");

    settle(4);
    reset = 1'b0;
    settle(4);
    link_open = 1'b1;

    // Replies without a capture
    inbound.push_back(header(8'h05, 0, 48'd0));
    expect_words("STATUS after reset", '{status(0, 0, 0, 0)});

    inbound.push_back(header(8'h77, 2, 48'd0));
    inbound.push_back(64'hFFFF_FFFF_FFFF_FFFF);
    inbound.push_back(64'h0500_0000_0000_0000);
    inbound.push_back(header(8'h05, 0, 48'd0));
    expect_words("unknown opcode gets BAD_COMMAND, payload skipped", '{status(6, 0, 0, 0), status(0, 0, 0, 0)});

    inbound.push_back(header(8'h03, 0, 48'd0));
    expect_words("UPDATE without capture gets NO_CAPTURE", '{status(5, 0, 0, 0)});

    // Registers, then a capture
    inbound.push_back(header(8'h01, 4, 48'd0));
    inbound.push_back({16'h0000, 16'd0, 32'd12});
    inbound.push_back({16'h0001, 16'd0, 32'd34});
    inbound.push_back({16'h0002, 16'd0, 32'h3F80_0000});
    inbound.push_back({16'h0009, 16'd0, 32'hDEAD_BEEF});
    inbound.push_back(header(8'h02, 0, 48'd0));
    settle(8);
    check("WRITE sets SKIP_FB and SKIP_PD", skip_fb == 16'd12 && skip_pd == 16'd34);
    inbound.push_back(header(8'h05, 0, 48'd0));
    inbound.push_back(header(8'h02, 0, 48'd0));
    inbound.push_back(header(8'h04, 0, {8'd0, 24'd0, 16'd5}));
    inbound.push_back(header(8'h03, 0, 48'd0));
    expect_words("requests during a capture", '{status(0, 8'h01, 0, 0), status(4, 8'h01, 0, 0),
                                                status(4, 8'h01, 0, 0), status(4, 8'h01, 0, 0),
                                                status(1, 8'h02, 0, 0)});

    // Update and its packets
    inbound.push_back(header(8'h03, 0, 48'd0));
    settle(4);
    check("LAMBDA taken at update start", lambda == 32'h3F80_0000);
    settle(150);
    update_cycles = update_done_cycle - update_accept_cycle + 1;
    expected.delete();
    coeffs_expected(expected);
    expected.push_back(status(2, 8'h1A, 0, update_cycles));
    expect_words("COEFFS then UPDATE_DONE", expected);
    $display("    update cycles %0d", update_cycles);

    // Update refused while coefficients are unsent
    ready_enable = 1'b0;
    inbound.push_back(header(8'h03, 0, 48'd0));
    settle(150);
    inbound.push_back(header(8'h03, 0, 48'd0));
    inbound.push_back(header(8'h04, 0, {8'd6, 24'd0, 16'd17}));
    settle(50);
    check("READ held while coefficients are unsent", inbound.size() == 1);
    update_cycles = update_done_cycle - update_accept_cycle + 1;
    ready_enable = 1'b1;
    expected.delete();
    coeffs_expected(expected);
    expected.push_back(status(2, 8'h1A, 0, update_cycles));
    expected.push_back(status(4, 8'h1A, 0, 0));
    expected.push_back(header(8'h83, 2, {8'd6, 24'd0, 16'd17}));
    expected.push_back(pattern(6, 17));
    expected.push_back(64'd0);
    expect_words("UPDATE gets BUSY behind unsent COEFFS, READ served after", expected);

    // Read path of every memory
    for (int select = 0; select < 13; select++) begin
      logic [63:0] word;
      logic [63:0] high_word;
      int          address;
      address = 3 + select * 5;
      word = 64'd0;
      high_word = 64'd0;
      if (select < 5) begin
        word = {32'd0, pattern(select, address)[31:0]};
      end else if (select == 5) begin
        word = pattern(5, address);
        high_word = {32'd0, pattern(5, address)[31:0]};
      end else if (select < 12) begin
        word = pattern(select, address);
      end
      inbound.push_back(header(8'h04, 0, {8'(select), 24'd0, 16'(address)}));
      expected.delete();
      expected.push_back(header(8'h83, 2, {8'(select), 24'd0, 16'(address)}));
      expected.push_back(word);
      expected.push_back(high_word);
      expect_words($sformatf("READ select %0d", select), expected);
    end

    // Pivot error leaves coefficients invalid
    solver_pivot_error = 1'b1;
    inbound.push_back(header(8'h03, 0, 48'd0));
    settle(150);
    update_cycles = update_done_cycle - update_accept_cycle + 1;
    inbound.push_back(header(8'h05, 0, 48'd0));
    expect_words("PIVOT_ERROR with column and cycles", '{status(3, 8'h02, 7, update_cycles), status(0, 8'h02, 0, 0)});
    solver_pivot_error = 1'b0;

    // Link closes during COEFFS
    inbound.push_back(header(8'h03, 0, 48'd0));
    settle(150);
    settle(12);
    link_open = 1'b0;
    settle(10);
    received.delete();
    link_open = 1'b1;
    inbound.push_back(header(8'h05, 0, 48'd0));
    expect_words("COEFFS abandoned when the link closes", '{status(0, 8'h0A, 0, 0)});

    // Partial inbound packet dropped when the link closes
    inbound.push_back(header(8'h01, 3, 48'd0));
    inbound.push_back({16'h0000, 16'd0, 32'd99});
    settle(6);
    link_open = 1'b0;
    inbound.delete();
    settle(6);
    link_open = 1'b1;
    inbound.push_back(header(8'h05, 0, 48'd0));
    expect_words("decoder expects a header after the link reopens", '{status(0, 8'h0A, 0, 0)});

    // A new capture while CAPTURE_DONE still waits
    ready_enable = 1'b0;
    inbound.push_back(header(8'h02, 0, 48'd0));
    settle(100);
    inbound.push_back(header(8'h02, 0, 48'd0));
    settle(100);
    inbound.push_back(header(8'h02, 0, 48'd0));
    settle(20);
    ready_enable = 1'b1;
    expect_words("second capture stays running until its CAPTURE_DONE is queued",
                 '{status(1, 8'h0A, 0, 0), status(4, 8'h09, 0, 0), status(1, 8'h0A, 0, 0)});

    check("control never writes a memory", accesses_while_idle == 0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
