// Packet link host
`timescale 1ns/1ps

class dpda_tb_packet;
  logic [63:0] head;
  logic [63:0] data[$];
  realtime     shown_time;
  realtime     end_time;
  bit          cut;
endclass

module dpda_tb_link #(
  parameter real PERIOD_NS = 2.0,
  parameter real DRIVE_NS = 0.2,
  parameter real PORT_DELAY_NS = 1.0,
  parameter real SETTLE_NS = 0.02
) (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        compute_rst_n,
  output logic        link_in_valid,
  output logic [63:0] link_in_data,
  input  logic        link_in_ready,
  input  logic        link_out_valid,
  input  logic [63:0] link_out_data,
  output logic        link_out_ready
);

  localparam int REOPEN_LIMIT = 16;
  localparam int CLOSE_LIMIT = 3;

  bit          armed;
  int          errors;
  int unsigned rng_state = 32'h1234_5678;

  // Inbound words waiting, with a mark on each header
  logic [63:0] tx_word[$];
  bit          tx_head[$];
  int          tx_accepted;
  realtime     tx_accept_time;
  int unsigned in_gap_pct;
  bit          presenting;

  // Outbound flow control
  int unsigned out_stall_pct;
  bit          out_hold;
  int          out_credit;

  // Received packets, split into replies and events
  dpda_tb_packet replies[$];
  dpda_tb_packet events[$];
  dpda_tb_packet current;
  int            rx_remaining;
  int            rx_words;
  int            abandoned;
  bit            abort_allowed;
  bit            compute_reset_seen;
  bit            expect_update_done;
  int            aborted_count;

  // Port state seen at the last sample
  bit          shown_valid;
  logic [63:0] shown_word;
  realtime     shown_since;
  bit          pending_untaken;
  logic [63:0] pending_word;

  // Ports as the far end sees them, one external delay ahead of the edge
  logic        early_in_ready;
  logic        early_out_valid;
  logic [63:0] early_out_data;
  bit          fabric_fell;
  bit          compute_fell;
  int          port_changes;
  int          compute_low_edges;

  // Reopen measurement
  bit          closed;
  int          reopen_count;
  int          reopen_last;
  int          reopen_max;
  int          reopen_events;

  function automatic int unsigned next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic bit chance(int unsigned percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("CHECK FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  // Queue one packet for sending
  function automatic void send(logic [63:0] words[$]);
    foreach (words[i]) begin
      tx_word.push_back(words[i]);
      tx_head.push_back(i == 0);
    end
  endfunction

  function automatic int queued();
    return tx_word.size();
  endfunction

  // Drop the rest of a packet whose header has gone out
  function automatic void flush_partial();
    while (tx_word.size() > 0 && !tx_head[0]) begin
      void'(tx_word.pop_front());
      void'(tx_head.pop_front());
    end
  endfunction

  function automatic bit is_reply(logic [63:0] head);
    if (head[63:56] == 8'h83)
      return 1;
    if (head[63:56] == 8'h81)
      return head[47:40] == 8'h00 || head[47:40] == 8'h04 || head[47:40] == 8'h05 || head[47:40] == 8'h06;
    return 0;
  endfunction

  function automatic void packet_done(dpda_tb_packet packet);
    bit is_aborted;

    is_aborted = packet.head[63:56] == 8'h81 && packet.head[47:40] == 8'h07;
    if (is_aborted) begin
      aborted_count++;
      if (!abort_allowed)
        fail($sformatf("ABORTED without a packet cut by a compute reset (%h)", packet.head));
      if (packet.head[39:0] != 40'h0)
        fail($sformatf("ABORTED carries nonzero fields (%h)", packet.head));
    end
    if (expect_update_done && !(packet.head[63:56] == 8'h81 && packet.head[47:40] == 8'h02))
      if (!is_aborted)
        fail($sformatf("COEFFS not followed directly by UPDATE_DONE (got %h)", packet.head));
    expect_update_done = packet.head[63:56] == 8'h82 && !packet.cut;
    abort_allowed = packet.cut;
    if (is_reply(packet.head))
      replies.push_back(packet);
    else
      events.push_back(packet);
  endfunction

  function automatic void receive(logic [63:0] word);
    rx_words++;
    if (rx_remaining == 0) begin
      current = new;
      current.head = word;
      current.shown_time = shown_since;
      case (word[63:56])
        8'h81: rx_remaining = 0;
        8'h82: rx_remaining = 32;
        8'h83: rx_remaining = 2;
        default: begin
          fail($sformatf("outbound word %h is not a header", word));
          rx_remaining = 0;
        end
      endcase
      if (word[63:56] inside {8'h81, 8'h82, 8'h83} && word[55:48] != rx_remaining[7:0])
        fail($sformatf("outbound header %h has the wrong LEN", word));
      if (word[63:56] == 8'h81 && word[47:40] > 8'h07)
        fail($sformatf("unknown status event in %h", word));
      if (word[63:56] == 8'h82 && word[47:0] != 48'h0)
        fail($sformatf("COEFFS argument is not zero (%h)", word));
    end else begin
      current.data.push_back(word);
      rx_remaining--;
    end
    if (rx_remaining == 0) begin
      current.end_time = $realtime + SETTLE_NS;
      current.cut = compute_reset_seen && current.head[55:48] != 8'h0;
      compute_reset_seen = 0;
      packet_done(current);
    end
  endfunction

  always @(negedge fabric_rst_n)
    fabric_fell = 1;

  always @(negedge compute_rst_n)
    compute_fell = 1;

  // Sample the ports one external delay ahead of the edge
  function automatic void early_sample();
    early_in_ready = link_in_ready;
    early_out_valid = link_out_valid;
    early_out_data = link_out_data;
    fabric_fell = 0;
    compute_fell = 0;
  endfunction

  // Fail a port that changed between the early sample and the edge
  // Only a fabric reset may drop link_in_ready and link_out_valid there.
  function automatic void check_port_hold();
    bit dropped_by_reset;

    if (!armed)
      return;
    if (early_in_ready !== link_in_ready) begin
      dropped_by_reset = fabric_fell && link_in_ready === 1'b0;
      if (!dropped_by_reset) begin
        port_changes++;
        fail($sformatf("case 2: link_in_ready changed from %b to %b between fabric_clk edges%s",
                       early_in_ready, link_in_ready, compute_fell ? " after compute_rst_n fell" : ""));
      end
    end
    if (early_out_valid !== link_out_valid) begin
      dropped_by_reset = fabric_fell && link_out_valid === 1'b0;
      if (!dropped_by_reset) begin
        port_changes++;
        fail($sformatf("case 2: link_out_valid changed from %b to %b between fabric_clk edges%s",
                       early_out_valid, link_out_valid, compute_fell ? " after compute_rst_n fell" : ""));
      end
    end
    if (early_out_data !== link_out_data) begin
      port_changes++;
      fail($sformatf("case 2: link_out_data changed from %h to %h between fabric_clk edges%s",
                     early_out_data, link_out_data, compute_fell ? " after compute_rst_n fell" : ""));
    end
  endfunction

  // Sample the ports just ahead of each rising edge
  // The block counts a transfer by the value at the edge, and the far end by
  // the value it saw one external delay earlier, so a port that changes in
  // between also shows as misframing.
  task automatic sample_step();
    bit taken;

    compute_low_edges = compute_rst_n ? 0 : compute_low_edges + 1;
    if (armed) begin
      if (!fabric_rst_n && link_in_ready !== 1'b0)
        fail("link_in_ready not low while fabric_rst_n is low");
      if (compute_low_edges > CLOSE_LIMIT && link_in_ready !== 1'b0)
        fail($sformatf("link_in_ready not low %0d fabric edges after compute_rst_n fell", compute_low_edges));
      if (!fabric_rst_n && link_out_valid !== 1'b0)
        fail("link_out_valid not low while fabric_rst_n is low");
      if (fabric_rst_n && $isunknown({link_in_ready, link_out_valid}))
        fail("link handshake output unknown after reset");
      if (fabric_rst_n && pending_untaken) begin
        if (link_out_valid !== 1'b1)
          fail($sformatf("link_out_valid fell before word %h was taken", pending_word));
        else if (link_out_data !== pending_word)
          fail($sformatf("link_out_data changed from %h to %h before it was taken", pending_word, link_out_data));
      end
    end

    // Sender and receiver in the fabric domain reset with it
    if (!fabric_rst_n) begin
      flush_partial();
      if (rx_remaining != 0) begin
        abandoned++;
        rx_remaining = 0;
      end
      expect_update_done = 0;
      pending_untaken = 0;
    end

    // Note a compute reset met by a packet from its header onwards
    if (!compute_rst_n)
      compute_reset_seen = 1;

    check_port_hold();

    // Inbound transfer, as the sender saw the ready
    if (fabric_rst_n && link_in_valid && early_in_ready === 1'b1) begin
      void'(tx_word.pop_front());
      void'(tx_head.pop_front());
      tx_accepted++;
      tx_accept_time = $realtime + SETTLE_NS;
      presenting = 0;
    end

    // Outbound transfer, as the receiver saw the word
    taken = armed && fabric_rst_n && early_out_valid === 1'b1 && link_out_ready;
    if (armed && fabric_rst_n && early_out_valid === 1'b1) begin
      if (!shown_valid || shown_word !== early_out_data) begin
        shown_since = $realtime + SETTLE_NS;
        if (rx_remaining == 0)
          compute_reset_seen = !compute_rst_n;
      end
      shown_valid = 1;
      shown_word = early_out_data;
    end else begin
      shown_valid = 0;
    end
    if (taken) begin
      if (out_hold && out_credit > 0)
        out_credit--;
      receive(early_out_data);
      shown_valid = 0;
    end
    pending_untaken = armed && fabric_rst_n && link_out_valid === 1'b1 && !link_out_ready;
    pending_word = link_out_data;

    // Reopen within the limit after the later reset rises
    if (!fabric_rst_n || !compute_rst_n) begin
      closed = 1;
      reopen_count = 0;
    end else if (closed) begin
      reopen_count++;
      if (link_in_ready === 1'b1) begin
        closed = 0;
        reopen_last = reopen_count;
        reopen_events++;
        if (reopen_count > reopen_max)
          reopen_max = reopen_count;
        if (armed && reopen_count > REOPEN_LIMIT)
          fail($sformatf("link reopened %0d fabric cycles after reset, limit %0d", reopen_count, REOPEN_LIMIT));
      end
    end
  endtask

  // Drive the ports just after each rising edge
  task automatic drive_step();
    if (!fabric_rst_n) begin
      link_in_valid = 0;
      presenting = 0;
    end else if (!presenting && tx_word.size() > 0 && !chance(in_gap_pct)) begin
      link_in_valid = 1;
      link_in_data = tx_word[0];
      presenting = 1;
    end else if (!presenting) begin
      link_in_valid = 0;
      link_in_data = {next_random(), next_random()};
    end

    if (!fabric_rst_n)
      link_out_ready = 0;
    else if (out_hold)
      link_out_ready = out_credit > 0;
    else
      link_out_ready = !chance(out_stall_pct);
  endtask

  // Clear every state variable, since gate-level runs start the bench from random values
  initial begin
    armed = 0;
    errors = 0;
    tx_accepted = 0;
    tx_accept_time = 0.0;
    in_gap_pct = 0;
    presenting = 0;
    out_stall_pct = 0;
    out_hold = 0;
    out_credit = 0;
    rx_remaining = 0;
    rx_words = 0;
    abandoned = 0;
    abort_allowed = 0;
    compute_reset_seen = 0;
    expect_update_done = 0;
    aborted_count = 0;
    shown_valid = 0;
    shown_word = '0;
    shown_since = 0.0;
    pending_untaken = 0;
    pending_word = '0;
    closed = 0;
    reopen_count = 0;
    reopen_last = 0;
    reopen_max = 0;
    reopen_events = 0;
    early_in_ready = 0;
    early_out_valid = 0;
    early_out_data = '0;
    fabric_fell = 0;
    compute_fell = 0;
    port_changes = 0;
    compute_low_edges = 0;
    link_in_valid = 0;
    link_in_data = '0;
    link_out_ready = 0;
    forever begin
      @(posedge fabric_clk);
      #(DRIVE_NS);
      drive_step();
      #(PERIOD_NS - DRIVE_NS - PORT_DELAY_NS);
      early_sample();
      #(PORT_DELAY_NS - SETTLE_NS);
      sample_step();
    end
  end

endmodule
