// Packet link test
module tb_link;

  localparam logic [63:0] ABORTED_WORD = {8'h81, 8'h00, 8'h07, 8'h00, 8'h00, 24'h0};
  localparam int MINIMUM_RESET_PS = 16000;

  logic        compute_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        compute_rst_n = 1'b1;
  logic        fabric_rst_n = 1'b1;

  logic        compute_reset;
  logic        fabric_reset;

  logic        link_in_valid = 1'b0;
  logic [63:0] link_in_data = '0;
  logic        link_in_ready;
  logic        link_out_valid;
  logic [63:0] link_out_data;
  logic        link_out_ready = 1'b0;

  logic        link_open;
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_pop = 1'b0;
  logic        out_ready;
  logic        out_push = 1'b0;
  logic [63:0] out_data = '0;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  // Words seen at each end, with header marks
  logic [63:0] accepted [$];
  bit          accepted_header [$];
  logic [63:0] pushed [$];
  bit          pushed_header [$];
  int          pushed_epoch [$];
  int          delivered_count = 0;
  int          received_count = 0;
  int          aborted_count = 0;
  int          cuts_expected = 0;
  int          cuts_abandoned = 0;

  // Stimulus controls
  bit          traffic_on = 1'b1;
  int          in_packet_id = 0;
  int          out_packet_id = 0;
  int          in_lengths [$];
  int          out_lengths [$];
  realtime     last_release_time;
  int          reopen_cycles;
  int          worst_reopen_cycles = 0;
  bit          measuring_reopen = 1'b0;
  bit          fabric_in_reset_seen = 1'b0;

  always #370.35 compute_clk = ~compute_clk;
  always #1000 fabric_clk = ~fabric_clk;

  // Own-domain reset synchronizers as in the top
  dpda_reset_sync u_compute_reset_sync (
    .clk           (compute_clk),
    .async_reset_n (compute_rst_n),
    .reset         (compute_reset)
  );

  dpda_reset_sync u_fabric_reset_sync (
    .clk           (fabric_clk),
    .async_reset_n (fabric_rst_n),
    .reset         (fabric_reset)
  );

  dpda_link dut (
    .fabric_clk     (fabric_clk),
    .fabric_reset   (fabric_reset),
    .compute_rst_n  (compute_rst_n),
    .link_in_valid  (link_in_valid),
    .link_in_data   (link_in_data),
    .link_in_ready  (link_in_ready),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .link_out_ready (link_out_ready),
    .compute_clk    (compute_clk),
    .compute_reset  (compute_reset),
    .fabric_rst_n   (fabric_rst_n),
    .link_open      (link_open),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_pop         (in_pop),
    .out_ready      (out_ready),
    .out_push       (out_push),
    .out_data       (out_data)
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

  task automatic error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("  error at %0.3f ns: %s", $realtime / 1000.0, message);
    end
  endtask

  // Build a header or a payload word that names its packet
  function automatic logic [63:0] header_word(input logic [7:0] opcode, input int length, input int id);
    return {opcode, 8'(length), 16'(id), 32'h0000_0000};
  endfunction

  function automatic logic [63:0] payload_word(input int index, input int id);
    return {8'hE5, 8'(index), 16'(id), 32'(($urandom() | 1))};
  endfunction

  function automatic int random_length();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice == 0) begin
      return 32;
    end else if (choice < 3) begin
      return 0;
    end
    return $urandom_range(1, 6);
  endfunction

  // Fabric sender: drives just after the edge, restarts after its own reset
  bit in_taken = 1'b0;
  bit sender_reset = 1'b0;

  always @(negedge fabric_rst_n) begin
    sender_reset = 1'b1;
  end

  initial begin : fabric_sender
    int length;
    int index;
    forever begin
      @(posedge fabric_clk);
      #50;
      if (!fabric_rst_n || !traffic_on) begin
        link_in_valid = 1'b0;
        continue;
      end
      sender_reset = 1'b0;
      length = random_length();
      in_packet_id++;
      for (index = 0; index <= length; index++) begin
        if ($urandom_range(0, 3) == 0) begin
          link_in_valid = 1'b0;
          @(posedge fabric_clk);
          #50;
        end
        link_in_valid = 1'b1;
        link_in_data = (index == 0) ? header_word(8'h01, length, in_packet_id)
                                    : payload_word(index, in_packet_id);
        do begin
          @(posedge fabric_clk);
          #50;
        end while (!in_taken && !sender_reset);
        if (sender_reset) begin
          break;
        end
      end
      link_in_valid = 1'b0;
    end
  end

  // Record every accepted inbound word
  always @(posedge fabric_clk) begin
    in_taken = link_in_valid && link_in_ready;
    if (link_in_valid && link_in_ready) begin
      accepted.push_back(link_in_data);
      accepted_header.push_back(link_in_data[63:56] == 8'h01);
    end
  end

  // Compute receiver: contiguous words, and a header first after each closure
  int  in_match = 0;
  int  in_resync_from = 0;
  bit  in_resync = 1'b1;

  // Mark where new traffic starts once each side has closed after a reset
  // Words accepted or pushed until then are lost with the cut packet.
  bit  in_closing = 1'b0;
  bit  out_closing = 1'b0;
  int  out_epoch = 0;
  int  required_epoch = 0;

  always @(negedge compute_rst_n or negedge fabric_rst_n) begin
    in_closing = 1'b1;
    out_closing = 1'b1;
  end

  // Nothing pushed before a fabric reset closes the link may reach the port after it
  always @(negedge fabric_rst_n) begin
    required_epoch = out_epoch + 1;
  end

  always @(posedge fabric_clk) begin
    if (in_closing && !link_in_ready) begin
      in_resync_from = accepted.size();
      in_closing = 1'b0;
    end
  end

  always @(posedge compute_clk) begin
    if (out_closing && !link_open) begin
      out_epoch++;
      out_closing = 1'b0;
    end
  end

  always @(posedge compute_clk) begin
    in_pop <= ($urandom_range(0, 4) != 0);
    if (!link_open) begin
      in_resync <= 1'b1;
    end else if (in_valid && in_pop) begin
      delivered_count++;
      if (in_resync) begin
        while (in_resync_from < accepted.size() && !accepted_header[in_resync_from]) begin
          in_resync_from++;
        end
        if (in_resync_from >= accepted.size() || accepted[in_resync_from] !== in_data) begin
          error($sformatf("inbound word %h after reopen is not the first new header", in_data));
        end
        in_match = in_resync_from + 1;
        in_resync <= 1'b0;
      end else begin
        if (in_match >= accepted.size() || accepted[in_match] !== in_data) begin
          error($sformatf("inbound word %h out of order", in_data));
        end
        in_match++;
      end
    end
  end

  // Compute sender: drives just after the edge, abandons its packet when the link closes
  bit out_taken = 1'b0;

  initial begin : compute_sender
    int length;
    int index;
    forever begin
      @(posedge compute_clk);
      #50;
      if (!link_open || !traffic_on) begin
        out_push = 1'b0;
        continue;
      end
      length = random_length();
      out_packet_id++;
      for (index = 0; index <= length; index++) begin
        if ($urandom_range(0, 3) == 0) begin
          out_push = 1'b0;
          @(posedge compute_clk);
          #50;
        end
        out_push = 1'b1;
        out_data = (index == 0) ? header_word(8'h81, length, out_packet_id)
                                : payload_word(index, out_packet_id);
        do begin
          @(posedge compute_clk);
          #50;
        end while (!out_taken && link_open);
        if (!link_open) begin
          break;
        end
      end
      out_push = 1'b0;
    end
  end

  // Record every word that the outbound FIFO takes
  always @(posedge compute_clk) begin
    out_taken = out_push && out_ready;
    if (out_push && out_ready) begin
      pushed.push_back(out_data);
      pushed_header.push_back(out_data[63:56] == 8'h81);
      pushed_epoch.push_back(out_epoch);
    end
  end

  // Fabric receiver: packet framing, pads and ABORTED after a compute reset
  // Pushed words carry the number of link closures before them. A packet can
  // only be skipped across a closure, and a word that reaches the port more
  // than three fabric cycles after a compute reset, or at all after a fabric
  // reset, must have been pushed after that closure.
  int          out_match = 0;
  int          out_remaining = 0;
  bit          padding = 1'b0;
  bit          expect_abort = 1'b0;
  int          cut_edges = -1;
  realtime     word_loaded = 0;
  realtime     header_loaded = 0;
  bit          port_busy = 1'b0;
  int          word_epoch = 0;
  int          found;
  logic [63:0] held_word;
  bit          held_valid = 1'b0;

  always @(negedge compute_rst_n) begin
    cut_edges = 0;
  end

  // A fabric reset abandons pads and ABORTED of a cut packet
  always @(negedge fabric_rst_n) begin
    if (padding || expect_abort) begin
      cuts_abandoned++;
    end
    out_remaining = 0;
    padding = 1'b0;
    expect_abort = 1'b0;
    held_valid = 1'b0;
    port_busy = 1'b0;
  end

  always @(posedge fabric_clk) begin
    link_out_ready <= ($urandom_range(0, 3) != 0);

    // Close the port to old words three fabric cycles after a compute reset
    if (cut_edges >= 0) begin
      cut_edges++;
      if (cut_edges > 4) begin
        required_epoch = out_epoch;
        cut_edges = -1;
      end
    end

    // Check that a presented word holds until taken
    if (held_valid && fabric_rst_n && (!link_out_valid || link_out_data !== held_word)) begin
      error("outbound word changed before it was taken");
    end
    held_valid = link_out_valid && !link_out_ready;
    held_word = link_out_data;

    if (link_out_valid && !fabric_rst_n) begin
      error("link_out_valid high during fabric reset");
    end

    // Note the oldest closure a word may come from when it reaches the port
    if (link_out_valid && !port_busy) begin
      word_epoch = required_epoch;
      word_loaded = $realtime;
    end
    port_busy = link_out_valid && !link_out_ready;

    if (link_out_valid && link_out_ready) begin
      received_count++;
      if (expect_abort) begin
        if (link_out_data !== ABORTED_WORD) begin
          error($sformatf("expected ABORTED, got %h", link_out_data));
        end
        aborted_count++;
        expect_abort = 1'b0;
      end else if (padding) begin
        if (link_out_data !== 64'd0) begin
          error($sformatf("expected a zero pad word, got %h", link_out_data));
        end
        out_remaining--;
        if (out_remaining == 0) begin
          padding = 1'b0;
          expect_abort = 1'b1;
        end
      end else if (out_remaining != 0 && link_out_data === 64'd0) begin
        // Pads follow only a packet that had reached the port by the closure
        if (last_compute_fall < header_loaded - 4 * 2000) begin
          error("zero pad word without a compute reset");
        end
        cuts_expected++;
        out_remaining--;
        padding = (out_remaining != 0);
        expect_abort = (out_remaining == 0);
      end else begin
        // Find the word among those pushed and not yet received
        found = -1;
        for (int j = out_match; j < pushed.size(); j++) begin
          if (pushed[j] === link_out_data) begin
            found = j;
            break;
          end
        end
        if (found < 0) begin
          error($sformatf("outbound word %h was never pushed, or came twice", link_out_data));
        end else begin
          if (found > out_match) begin
            if (out_remaining != 0 || !pushed_header[found]) begin
              error($sformatf("outbound word %h skips %0d words inside a packet", link_out_data, found - out_match));
            end else if (pushed_epoch[found] == pushed_epoch[found - 1] || pushed_epoch[found] <= pushed_epoch[out_match]) begin
              error($sformatf("outbound header %h skips %0d words without a link closure", link_out_data, found - out_match));
            end
          end
          if (pushed_epoch[found] < word_epoch) begin
            error($sformatf("outbound word %h from before a reset reached the port after the link closed", link_out_data));
          end
          out_match = found + 1;
        end
        if (out_remaining == 0) begin
          out_remaining = int'(link_out_data[55:48]);
          header_loaded = word_loaded;
        end else begin
          out_remaining--;
        end
      end
    end
  end

  // Measure from the later reset release to the first ready cycle
  always @(posedge fabric_clk) begin
    if (measuring_reopen) begin
      reopen_cycles++;
      if (link_in_ready) begin
        measuring_reopen = 1'b0;
        if (reopen_cycles > worst_reopen_cycles) begin
          worst_reopen_cycles = reopen_cycles;
        end
      end
    end
  end

  // Check that the port closes at once on a fabric reset, within three fabric cycles on a compute reset
  int compute_low_edges = 0;

  always @(posedge fabric_clk) begin
    compute_low_edges = compute_rst_n ? 0 : compute_low_edges + 1;
    if (!fabric_rst_n && link_in_ready) begin
      error("link_in_ready high during a fabric reset");
    end
    if (compute_low_edges > 3 && link_in_ready) begin
      error($sformatf("link_in_ready high %0d fabric edges into a compute reset", compute_low_edges));
    end
  end

  // Check that each side's outputs change only at its own clock edges or its own reset
  realtime last_compute_edge = 0;
  realtime last_fabric_edge = 0;
  realtime last_compute_fall = -1;
  realtime last_fabric_fall = -1;
  bit      watch_outputs = 1'b0;
  int      compute_side_changes = 0;
  int      fabric_side_changes = 0;

  always @(posedge compute_clk) last_compute_edge = $realtime;
  always @(posedge fabric_clk) last_fabric_edge = $realtime;
  always @(negedge compute_rst_n) last_compute_fall = $realtime;
  always @(negedge fabric_rst_n) last_fabric_fall = $realtime;

  always @(link_open or in_valid or out_ready) begin
    if (watch_outputs && $realtime != last_compute_edge && $realtime != last_compute_fall) begin
      compute_side_changes++;
      error($sformatf("compute-side output changed between compute_clk edges (link_open %b, in_valid %b, out_ready %b)",
                      link_open, in_valid, out_ready));
    end
  end

  // A fabric reset may drop link_in_ready and link_out_valid at once, but not change the word
  logic [63:0] seen_out_data = '0;

  always @(link_in_ready or link_out_valid or link_out_data) begin
    if (watch_outputs && $realtime != last_fabric_edge
        && ($realtime != last_fabric_fall || link_in_ready || link_out_valid || link_out_data !== seen_out_data)) begin
      fabric_side_changes++;
      error($sformatf("fabric-side output changed between fabric_clk edges (link_in_ready %b, link_out_valid %b)",
                      link_in_ready, link_out_valid));
    end
    seen_out_data = link_out_data;
  end

  task automatic release_and_measure(input bit release_compute, input bit release_fabric);
    if (release_compute) begin
      compute_rst_n = 1'b1;
    end
    if (release_fabric) begin
      fabric_rst_n = 1'b1;
    end
    reopen_cycles = 0;
    measuring_reopen = 1'b1;
  endtask

  // Hold one or both resets for the given time
  task automatic pulse_reset(input bit on_compute, input bit on_fabric, input int length_ps);
    if (on_compute) begin
      compute_rst_n = 1'b0;
    end
    if (on_fabric) begin
      fabric_rst_n = 1'b0;
    end
    #(length_ps);
    release_and_measure(on_compute, on_fabric);
  endtask

  task automatic wait_open();
    int waited;
    waited = 0;
    while (!link_in_ready && waited < 40) begin
      @(posedge fabric_clk);
      waited++;
    end
  endtask

  initial begin : main
    int offset;
    int kind;
    int errors_before;
    $display("link test: compute 740.7 ps, fabric 2 ns");

    // Start from both resets, with a falling edge so that random start states clear
    #(10);
    compute_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(MINIMUM_RESET_PS);
    release_and_measure(1'b1, 1'b1);
    wait_open();
    watch_outputs = 1'b1;
    repeat (300) @(posedge fabric_clk);
    check("traffic both ways without reset", errors == 0 && delivered_count > 100 && received_count > 100);

    // Compute reset alone, swept over one fabric cycle
    errors_before = errors;
    for (offset = 60; offset < 2000; offset += 137) begin
      @(posedge fabric_clk);
      #(offset);
      pulse_reset(1'b1, 1'b0, MINIMUM_RESET_PS);
      wait_open();
      repeat (60) @(posedge fabric_clk);
    end
    check("compute reset alone, mid-packet, 15 phases", errors == errors_before);

    // Fabric reset alone, swept over one fabric cycle
    errors_before = errors;
    for (offset = 60; offset < 2000; offset += 137) begin
      @(posedge compute_clk);
      #(offset);
      pulse_reset(1'b0, 1'b1, MINIMUM_RESET_PS);
      wait_open();
      repeat (60) @(posedge fabric_clk);
    end
    check("fabric reset alone, mid-packet, 15 phases", errors == errors_before);

    // Both resets together and overlapping
    errors_before = errors;
    for (offset = 60; offset < 2000; offset += 251) begin
      @(posedge fabric_clk);
      #(offset);
      pulse_reset(1'b1, 1'b1, MINIMUM_RESET_PS);
      wait_open();
      repeat (40) @(posedge fabric_clk);
      #(23);
      compute_rst_n = 1'b0;
      #(offset * 3);
      fabric_rst_n = 1'b0;
      #(MINIMUM_RESET_PS);
      release_and_measure(1'b1, 1'b0);
      #(offset);
      release_and_measure(1'b0, 1'b1);
      wait_open();
      repeat (40) @(posedge fabric_clk);
    end
    check("both resets, together and overlapping", errors == errors_before);

    // Resets of random kind, start and length from the stated minimum
    errors_before = errors;
    for (int n = 0; n < 40; n++) begin
      kind = $urandom_range(0, 2);
      #($urandom_range(0, 6000));
      pulse_reset(kind != 1, kind != 0, MINIMUM_RESET_PS + $urandom_range(0, 6000));
      wait_open();
      repeat ($urandom_range(2, 60)) @(posedge fabric_clk);
    end
    check("resets at random offsets, 40 of either or both pins", errors == errors_before);
    check("compute-side outputs change only at compute_clk edges or compute_rst_n", compute_side_changes == 0);
    check("fabric-side outputs change only at fabric_clk edges or fabric_rst_n", fabric_side_changes == 0);

    // Short resets, below the stated minimum
    errors_before = errors;
    for (offset = 60; offset < 2000; offset += 173) begin
      @(posedge fabric_clk);
      #(offset);
      pulse_reset(offset % 2 == 1, offset % 2 == 0, 300 + offset);
      wait_open();
      repeat (40) @(posedge fabric_clk);
    end
    check("short resets of either pin", errors == errors_before);

    // Drain and compare counts
    traffic_on = 1'b0;
    repeat (400) @(posedge fabric_clk);
    check("every inbound word after the last reset delivered", in_match == accepted.size());
    check("every outbound word after the last reset received", out_match == pushed.size());
    check("one ABORTED for every cut packet", aborted_count == cuts_expected - cuts_abandoned && aborted_count > 0);
    check("no errors", errors == 0);
    check("link reopens within 16 fabric cycles", worst_reopen_cycles > 0 && worst_reopen_cycles <= 16);

    $display("FIGURE reopen_fabric_cycles %0d", worst_reopen_cycles);
    $display("cut outbound packets %0d (%0d abandoned by a fabric reset), inbound words %0d, outbound words %0d",
             cuts_expected, cuts_abandoned, delivered_count, received_count);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
