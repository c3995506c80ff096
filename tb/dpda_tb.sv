// Adaptation engine testbench
`timescale 1ns/1ps

module dpda_tb;

  localparam real FABRIC_HALF_NS = 1.0;
  localparam real RESET_MIN_NS = 16.0;
  localparam real WATCHDOG_NS = 2000000.0;

  // Update timeline of the specification's estimate, and the first pass with an idle lane (13 at three lanes)
  localparam int BASIS_CYCLES = 2150;
  localparam int PASS_CYCLES = 2070;
  localparam int IDLE_LANE_PASS = first_idle_lane_pass();

  // Correlation passes of the built lane count, 53 at three lanes
  localparam int PASS_COUNT = pass_count();

  // Outbound words that the held link takes before the engine stalls: the
  // port word, the FIFO's eight words and its output word, and the engine's own
  localparam int HELD_REPLIES = 11;

  // Compute cycles of scan shift in the shift run: the basis step, its head and
  // tail copies and the first correlation pass all fall inside
  localparam int SHIFT_CYCLES = 6000;

  // Sample tags of the numbered capture streams
  localparam logic [15:0] FEEDBACK_TAG = 16'hFB00;
  localparam logic [15:0] OUTPUT_TAG = 16'hD000;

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

  real         compute_period_ns;
  string       test_name;
  int unsigned seed_value;
  int          probe_tag;
  int          sweep_steps;
  int          cut_words;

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

  dpda_tb_host host (
    .compute_clk    (compute_clk),
    .fabric_clk     (fabric_clk),
    .compute_rst_n  (compute_rst_n),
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
    .link_out_ready (link_out_ready)
  );

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", compute_period_ns))
      compute_period_ns = 0.7407;
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    host.compute_period_ns = compute_period_ns;
    scan_en = 0;
    scan_in = '0;
    compute_clk = 0;
    #(0.05 + (seed_value % 7) * 0.09);
    forever begin
      #(compute_period_ns / 2.0);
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

  // Run summary
  task automatic finish_run();
    host.check_quiet("end of run");
    $display("link reopened %0d times, at most %0d fabric cycles after reset", host.link.reopen_events, host.link.reopen_max);
    $display("link ports changed between fabric_clk edges %0d times", host.link.port_changes);
    if (host.total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", host.total_errors());
      $display("BENCH FAIL");
      $error("%0d checks failed", host.total_errors());
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("watchdog expired at %0.3f ns", $realtime);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // Sustained workload: two captures and two updates back to back
  task automatic test_workload();
    host.power_on(0.3);
    host.feedback.junk = 1;
    host.output_stream.junk = 1;
    host.status("after power-on", 1, 8'h00);
    host.check_replies();

    host.load_case("pa_nominal");
    host.write_case_registers();
    host.capture();
    host.status("capture stored", 1, host.FLAG_CAPTURE_STORED);
    host.check_replies();
    host.update_success(1);
    host.status("coefficients valid", 1, host.FLAG_CAPTURE_STORED | host.FLAG_COEFFS_VALID);
    host.check_replies();
    host.check_results("pa_nominal");

    host.load_case("pa_second");
    host.write_case_registers();
    host.capture();
    host.update_success(1);
    host.check_results("pa_second");

    $display("FIGURE lanes %0d", dpda_params::LANES);
    $display("FIGURE update_cycles %0d", host.update_cycles_max);
    $display("FIGURE update_start_ns %0d", int'(host.update_start_time));
    $display("FIGURE update_end_ns %0d", int'(host.update_end_time));
    if (host.update_cycles_max > host.UPDATE_BOUND)
      host.fail($sformatf("update_cycles %0d over %0d", host.update_cycles_max, host.UPDATE_BOUND));
  endtask

  // One READ cut by a reset, then a READ offered in the first cycle after it
  task automatic probe_across_reset(bit compute, bit fabric, real offset_ns, string label);
    realtime          accepted;
    dpda_tb_packet    packet;
    logic [23:0]      first_tag;
    logic [23:0]      second_tag;
    logic [15:0]      address;
    bit               first_seen;
    bit               second_seen;
    int               aborted_before;

    probe_tag = probe_tag + 2;
    first_tag = probe_tag[23:0];
    second_tag = first_tag + 1;
    address = 16'(probe_tag % 2048);
    aborted_before = host.link.aborted_count;
    host.send_command(host.OP_READ, {host.SEL_FEEDBACK, first_tag, address});
    host.wait_sent(accepted);
    host.wait_until(accepted + offset_ns);
    host.clear_of_fabric_edge();
    if (compute)
      host.compute_rst_n = 0;
    if (fabric)
      host.fabric_rst_n = 0;
    #(RESET_MIN_NS / 2.0);
    host.send_command(host.OP_READ, {host.SEL_FEEDBACK, second_tag, address});
    #(RESET_MIN_NS / 2.0);
    host.clear_of_fabric_edge();
    host.compute_rst_n = 1;
    host.fabric_rst_n = 1;
    host.wait_link_open();

    first_seen = 0;
    second_seen = 0;
    while (!second_seen) begin
      host.next_reply(packet, 400);
      if (packet == null) begin
        host.fail($sformatf("%s: no reply to the READ offered after the reset", label));
        break;
      end
      if (packet.head[63:56] == host.OUT_READ_DATA && packet.head[39:16] == second_tag) begin
        second_seen = 1;
        if (packet.data[0] !== host.stream_word(host.fb_samples[host.skip_fb + address]) || packet.data[1] !== 64'h0)
          host.fail($sformatf("%s: READ after the reset gave %h_%h", label, packet.data[1], packet.data[0]));
      end else if (packet.head[63:56] == host.OUT_READ_DATA && packet.head[39:16] == first_tag && !first_seen) begin
        first_seen = 1;
      end else begin
        host.fail($sformatf("%s: unexpected reply %h", label, packet.head));
      end
    end
    host.fabric_cycles(20);
    while (host.link.events.size() > 0) begin
      packet = host.link.events.pop_front();
      if (!host.is_status(packet, host.EV_ABORTED))
        host.fail($sformatf("%s: unexpected packet %h", label, packet.head));
    end
    if (host.link.aborted_count - aborted_before > 1)
      host.fail($sformatf("%s: more than one ABORTED", label));
    host.check_quiet(label);
  endtask

  // Outbound READ_DATA cut after its header by one reset
  task automatic cut_outbound(bit compute, bit fabric);
    realtime       accepted;
    dpda_tb_packet packet;
    logic [127:0]  value;
    logic [7:0]    select;
    int            address;
    int            abandoned_before;
    int            waited;
    bit            padded;

    // Read a correlation whose upper payload word is not zero, once one is stored
    select = host.SEL_FEEDBACK;
    address = 5;
    value = host.stream_word(host.fb_samples[host.skip_fb + 5]);
    if (compute)
      for (int k = 0; k < host.correlation_count; k++)
        if (host.expect_corr[k][95:64] != 0) begin
          select = host.SEL_CORR;
          address = k;
          value = {32'h0, host.expect_corr[k]};
          break;
        end
    abandoned_before = host.link.abandoned;
    host.link.out_credit = 0;
    host.link.out_hold = 1;
    host.send_command(host.OP_READ, {select, 24'h00C0DE, 16'(address)});
    host.wait_sent(accepted);
    waited = 0;
    while (!(host.link.shown_valid && host.link.shown_word[63:56] == host.OUT_READ_DATA) && waited < 200) begin
      host.fabric_cycles(1);
      waited++;
    end
    host.link.out_credit = 1;
    host.fabric_cycles(3);
    if (host.link.rx_remaining != 2)
      host.fail("READ_DATA header was not taken before the cut");
    host.fabric_cycles(10);
    host.reset_pulse(compute, fabric, RESET_MIN_NS);
    host.link.out_hold = 0;
    host.wait_link_open();

    if (compute) begin
      host.next_reply(packet, 400);
      if (packet == null) begin
        host.fail("rest of the cut READ_DATA never came");
        return;
      end
      // The first payload word was already on the port, so it must arrive unchanged
      if (packet.data[0] !== value[63:0])
        host.fail($sformatf("cut packet word 1 is %h, expected %h held on the port", packet.data[0], value[63:0]));
      padded = packet.data[1] !== value[127:64];
      if (padded && packet.data[1] !== 64'h0)
        host.fail($sformatf("cut packet word 2 is %h, neither data nor zero", packet.data[1]));
      host.next_event(packet, 400, "ABORTED");
      if (!host.is_status(packet, host.EV_ABORTED))
        host.fail("no ABORTED after the cut outbound packet");
      host.note($sformatf("outbound cut by compute reset: last word %s, ABORTED count %0d",
                          padded ? "zero" : "data", host.link.aborted_count));
    end else begin
      if (host.link.abandoned != abandoned_before + 1)
        host.fail("fabric reset did not cut the READ_DATA packet");
      host.read_word(host.SEL_FEEDBACK, 6, host.stream_word(host.fb_samples[host.skip_fb + 6]), 1, "READ after outbound cut");
      host.check_replies();
    end
    host.check_quiet("outbound cut");
  endtask

  // Inbound WRITE cut after a few words by one reset
  task automatic cut_inbound(bit compute, bit fabric, int payload, int taken);
    logic [63:0] words[$];
    int          target;
    int          waited;

    words.push_back(host.header(host.OP_WRITE, payload, '0));
    for (int i = 0; i < payload; i++)
      if (payload == 3)
        words.push_back(host.register_word(16'(i), i == 0 ? host.skip_fb : (i == 1 ? host.skip_pd : host.lambda)));
      else
        case (i % 4)
          0: words.push_back(host.header(host.OP_STATUS, 0, '0));
          1: words.push_back(host.header(8'h06, 0, '0));
          2: words.push_back(host.header(host.OP_UPDATE, 0, '0));
          default: words.push_back(host.header(host.OP_READ, 0, 48'h0));
        endcase
    target = host.link.tx_accepted + taken;
    host.link.send(words);
    waited = 0;
    while (host.link.tx_accepted < target && waited < 400) begin
      host.fabric_cycles(1);
      waited++;
    end
    host.reset_pulse(compute, fabric, RESET_MIN_NS);
    if (fabric && host.link.tx_accepted != target)
      host.fail($sformatf("inbound cut after %0d words, planned after %0d", host.link.tx_accepted - target + taken, taken));
    host.wait_link_open();
    host.status($sformatf("STATUS after a %0d-word WRITE cut after %0d words by %s reset", payload + 1, taken, compute ? "compute" : "fabric"),
                compute, 8'h00);
    host.check_replies();
    host.check_quiet("inbound cut");
  endtask

  // Case 2: compute reset a set time ahead of the fabric edge that takes the next WRITE word
  task automatic compute_reset_in_write(real ahead_ns, int taken, string label);
    realtime edge_time;
    int      target;
    int      waited;

    target = host.link.tx_accepted + taken;
    host.write_case_registers();
    waited = 0;
    while (host.link.tx_accepted < target && waited < 100) begin
      host.fabric_cycles(1);
      waited++;
    end
    edge_time = $realtime;
    host.wait_until(edge_time + 2.0 * FABRIC_HALF_NS - ahead_ns);
    host.compute_rst_n = 0;
    #(RESET_MIN_NS);
    host.clear_of_fabric_edge();
    host.compute_rst_n = 1;
    host.wait_link_open();

    // Both ends must agree on every word, so the block expects a header now
    host.status(label, 1, 8'h00);
    host.check_replies();
    host.check_quiet(label);
  endtask

  // Case 4: COEFFS stalled after 12 words and cut by a fabric reset
  task automatic coeffs_cut_by_fabric_reset();
    realtime accepted;
    int      waited;
    int      taken_before;
    int      received;
    int      abandoned_before;

    host.link.out_credit = 0;
    host.link.out_hold = 1;
    host.start_update(accepted);
    waited = 0;
    while (!(host.link.shown_valid && host.link.shown_word[63:56] == host.OUT_COEFFS) && waited < 70000) begin
      host.fabric_cycles(1);
      waited++;
    end
    if (!host.link.shown_valid) begin
      host.fail("case 4: COEFFS never came");
      host.link.out_hold = 0;
      return;
    end

    // Take the header and 11 coefficients, then stall
    taken_before = host.link.rx_words;
    host.link.out_credit = 12;
    waited = 0;
    while (host.link.rx_words < taken_before + 12 && waited < 400) begin
      host.fabric_cycles(1);
      waited++;
    end
    host.fabric_cycles(20);
    if (host.link.rx_remaining != 21)
      host.fail($sformatf("case 4: COEFFS has %0d words left after 12 were taken", host.link.rx_remaining));
    for (int i = 0; i < host.link.current.data.size(); i++)
      if (host.link.current.data[i] !== host.expect_coef[i])
        host.fail($sformatf("case 4: coefficient %0d is %h, expected %h", i, host.link.current.data[i], host.expect_coef[i]));

    // Reset the fabric side alone
    abandoned_before = host.link.abandoned;
    received = host.link.rx_words;
    host.reset_pulse(0, 1, RESET_MIN_NS);
    host.link.out_hold = 0;
    host.wait_link_open();
    host.fabric_cycles(200);
    if (host.link.abandoned != abandoned_before + 1)
      host.fail("case 4: fabric reset did not cut the COEFFS packet");
    if (host.link.rx_words != received)
      host.fail($sformatf("case 4: %0d words sent after the fabric reset without a request", host.link.rx_words - received));

    // Expect a new packet, with the coefficients valid and no longer unsent
    host.status("case 4: STATUS after COEFFS cut by fabric reset", 1, host.FLAG_CAPTURE_STORED | host.FLAG_COEFFS_VALID);
    host.check_replies();
    if (host.link.rx_words != received + 1)
      host.fail($sformatf("case 4: %0d words came back for one STATUS", host.link.rx_words - received));
    host.coeffs_valid = 1;
    host.read_coefficients(host.expect_coef, "case 4: after COEFFS cut");
    host.check_replies();
    host.check_quiet("case 4");
    host.note("case 4: COEFFS cut by fabric reset, coefficients kept");
  endtask

  // Resets alone and together, in mid-traffic and across transfers
  task automatic test_resets();
    realtime accepted;
    real     offset;

    host.seed(seed_value);
    host.power_on(host.random_below(2000) / 1000.0);
    host.feedback.junk = 1;
    host.output_stream.junk = 1;
    host.load_case("pa_nominal");
    host.write_case_registers();
    host.status("after power-on", 1, 8'h00);
    host.check_replies();

    // Compute reset during a capture
    host.capture(0, 1, 0);
    host.compute_cycles(1000);
    host.reset_pulse(1, 0, RESET_MIN_NS);
    host.wait_link_open();
    host.wait_streams_idle();
    host.compute_cycles(100);
    host.status("after capture cut by compute reset", 1, 8'h00);
    host.send_command(host.OP_UPDATE);
    host.expect_status_reply(host.EV_NO_CAPTURE, "UPDATE after capture cut by compute reset");
    host.check_replies();
    host.check_quiet("capture cut by compute reset");

    // Fabric reset during a capture, which continues
    host.write_case_registers();
    host.capture(0, 1, 0);
    host.compute_cycles(500);
    host.reset_pulse(0, 1, RESET_MIN_NS);
    host.wait_link_open();
    host.expect_capture_done(10000, "CAPTURE_DONE after fabric reset");
    host.status("capture stored across fabric reset", 1, host.FLAG_CAPTURE_STORED);
    host.read_streams(8);
    host.check_replies();

    // Sweep each reset across a READ and its reply
    for (int step = 0; step < 2 * sweep_steps; step++) begin
      offset = 0.13 + (step % sweep_steps) * 0.45;
      probe_across_reset(step < sweep_steps, step >= sweep_steps, offset,
                         $sformatf("%s reset %0.2f ns into a READ", step < sweep_steps ? "compute" : "fabric", offset));
    end
    host.note("reset sweeps done");

    // Case 2: compute reset ahead of a fabric edge while a WRITE is taken
    for (int step = 0; step < 20; step++) begin
      offset = 0.1 + (step % 10) * 0.2;
      compute_reset_in_write(offset, 1 + step / 10,
                             $sformatf("case 2: compute reset %0.1f ns ahead of WRITE word %0d", offset, 2 + step / 10));
    end
    host.note("compute reset sweep across a WRITE done");

    // Cut packets, and case 4 inbound: a four-word WRITE cut after two words
    host.write_case_registers();
    cut_inbound(0, 1, cut_words, 5);
    cut_inbound(0, 1, 3, 2);
    cut_outbound(0, 1);
    cut_inbound(1, 0, cut_words, 5);

    // Fabric reset during an update, which continues
    host.load_case("pa_second");
    host.write_case_registers();
    host.capture();
    host.start_update(accepted);
    host.compute_cycles(8000);
    host.reset_pulse(0, 1, RESET_MIN_NS);
    host.wait_link_open();
    host.status("update running across fabric reset", 1, host.FLAG_CAPTURE_STORED | host.FLAG_UPDATE_RUNNING);
    host.check_replies();
    host.finish_update_success(accepted);
    host.read_correlations();
    host.check_replies();
    host.read_matrix();
    host.check_replies();

    // Case 4 outbound: a second update on the same capture, its COEFFS cut by a fabric reset
    coeffs_cut_by_fabric_reset();

    // Compute reset in a pass with an idle lane, in an update started right after
    host.start_update(accepted);
    host.status("case 4: UPDATE taken after the cut COEFFS", 1, host.FLAG_CAPTURE_STORED | host.FLAG_UPDATE_RUNNING);
    host.check_replies();
    host.wait_until(accepted + (BASIS_CYCLES + IDLE_LANE_PASS * PASS_CYCLES + PASS_CYCLES / 2) * compute_period_ns);
    reset_in_idle_lane_pass(accepted);
    host.wait_link_open();
    host.status("after update cut by compute reset", 1, 8'h00);
    host.send_command(host.OP_UPDATE);
    host.expect_status_reply(host.EV_NO_CAPTURE, "UPDATE after update cut by compute reset");
    host.check_replies();
    host.check_quiet("update cut by compute reset");
    cut_outbound(1, 0);

    // Both resets together from a random point
    offset = host.random_below(4000) / 1000.0;
    probe_across_reset(1, 1, offset, $sformatf("both resets %0.2f ns into a READ", offset));
  endtask

  // Hold the outbound link and queue STATUS replies until the engine stalls, so
  // that events wait in their slots while commands without a reply are taken
  task automatic fill_held_link(logic [7:0] flags, string label, int count = HELD_REPLIES);
    host.link.out_credit = 0;
    host.link.out_hold = 1;
    for (int n = 0; n < count; n++)
      host.status($sformatf("%s: STATUS %0d", label, n), 1, flags);
    host.fabric_cycles(60);
  endtask

  // Send a command right behind more replies than the held link can take, so
  // that it is decoded while the reply slot is full
  task automatic behind_held_replies(logic [7:0] opcode, logic [7:0] event_code, logic [7:0] flags, string label);
    fill_held_link(flags, label, HELD_REPLIES + 4);
    host.send_command(opcode);
    host.expect_status_reply(event_code, label);
    host.fabric_cycles(200);
    host.link.out_hold = 0;
    host.check_replies();
    host.check_quiet(label);
  endtask

  // Two captures completed while the held link keeps the first CAPTURE_DONE unsent
  task automatic captures_behind_held_link();
    fill_held_link(8'h00, "captures behind the held link");
    for (int n = 0; n < 2; n++) begin
      host.capture(0, 1, 0);
      host.wait_streams_idle();
      host.compute_cycles(20);
    end
    host.link.out_hold = 0;
    host.check_replies();
    host.expect_capture_done(4000, "first CAPTURE_DONE behind the held link");
    host.expect_capture_done(4000, "second CAPTURE_DONE behind the held link");
    host.check_quiet("captures behind the held link");
  endtask

  // Refusals, bad commands, pivot errors and a held outbound link
  task automatic test_errors();
    realtime     accepted;
    logic [63:0] words[$];
    logic [31:0] late_config[0:2];
    int          waited;
    int          taken_before;
    int          columns[$];

    host.seed(seed_value);
    host.power_on(0.7);
    host.feedback.junk = 1;
    host.output_stream.junk = 1;

    // Idle block
    host.status("after power-on", 1, 8'h00);
    host.send_command(host.OP_UPDATE);
    host.expect_status_reply(host.EV_NO_CAPTURE, "UPDATE with no capture");
    host.read_word(host.SEL_CORR, 3, '0, 0, "READ while idle");
    words = {host.header(8'h00, 0, '0)};
    host.link.send(words);
    host.expect_status_reply(host.EV_BAD_COMMAND, "opcode 0x00");
    words = {host.header(8'h06, 2, 48'h1234), host.header(host.OP_STATUS, 0, '0), host.header(host.OP_READ, 0, '0)};
    host.link.send(words);
    host.expect_status_reply(host.EV_BAD_COMMAND, "opcode 0x06 with payload");
    words = {host.header(8'h7F, 0, '0)};
    host.link.send(words);
    host.expect_status_reply(host.EV_BAD_COMMAND, "opcode 0x7F");
    words = {host.header(8'h81, 1, '0), host.header(host.OP_STATUS, 0, '0)};
    host.link.send(words);
    host.expect_status_reply(host.EV_BAD_COMMAND, "opcode 0x81 with payload");
    words = {host.header(host.OP_STATUS, 2, '0), host.header(host.OP_STATUS, 0, '0), host.header(host.OP_UPDATE, 0, '0)};
    host.link.send(words);
    host.expect_status_reply(host.EV_STATUS_REPLY, "STATUS with payload", 1, 8'h00);
    words = {host.header(host.OP_UPDATE, 1, '0), host.header(host.OP_STATUS, 0, '0)};
    host.link.send(words);
    host.expect_status_reply(host.EV_NO_CAPTURE, "UPDATE with payload and no capture");
    words = {host.header(host.OP_WRITE, 2, '0), host.register_word(16'h0003, 32'hFFFF_FFFF), host.register_word(16'hFFFF, 32'h1)};
    host.link.send(words);
    host.check_replies();
    host.check_quiet("idle commands");
    behind_held_replies(host.OP_UPDATE, host.EV_NO_CAPTURE, 8'h00, "UPDATE with no capture behind held replies");

    // Full-scale capture under stalls, with refusals while it runs
    $readmemh("tests/cases/late_pivot/config.hex", late_config);
    host.load_case("full_scale");
    host.write_case_registers();
    captures_behind_held_link();
    host.link.in_gap_pct = 30;
    host.link.out_stall_pct = 30;
    host.capture(25, 1, 0);
    host.status("capture running", 1, host.FLAG_CAPTURE_RUNNING);
    host.send_command(host.OP_CAPTURE);
    host.expect_status_reply(host.EV_BUSY, "CAPTURE during capture");
    host.send_command(host.OP_UPDATE);
    host.expect_status_reply(host.EV_BUSY, "UPDATE during capture");
    host.read_word(host.SEL_FEEDBACK, 0, '0, 0, "READ during capture");
    host.expected[$].kind = host.EV_BUSY;
    host.write_registers(late_config[0], late_config[1], host.lambda);
    host.check_replies();
    host.expect_capture_done(20000, "CAPTURE_DONE");
    host.status("capture stored", 1, host.FLAG_CAPTURE_STORED);
    host.check_replies();

    // Full-scale update with refusals while it runs
    host.start_update(accepted);
    host.status("update running", 1, host.FLAG_CAPTURE_STORED | host.FLAG_UPDATE_RUNNING);
    host.send_command(host.OP_CAPTURE);
    host.expect_status_reply(host.EV_BUSY, "CAPTURE during update");
    host.send_command(host.OP_UPDATE);
    host.expect_status_reply(host.EV_BUSY, "UPDATE during update");
    host.read_word(host.SEL_CORR, 0, '0, 0, "READ during update");
    host.expected[$].kind = host.EV_BUSY;
    words = {host.header(host.OP_WRITE, 1, '0), host.register_word(host.REG_LAMBDA, late_config[2])};
    host.link.send(words);
    words = {host.header(8'hC3, 0, '0)};
    host.link.send(words);
    host.expect_status_reply(host.EV_BAD_COMMAND, "opcode 0xC3 during update");
    host.check_replies();
    behind_held_replies(host.OP_UPDATE, host.EV_BUSY, host.FLAG_CAPTURE_STORED | host.FLAG_UPDATE_RUNNING,
                        "UPDATE during update behind held replies");

    // Case 3: CAPTURE in correlation pass 5 and late in the update, with both streams valid
    if (!host.feedback.junk || !host.output_stream.junk)
      host.fail("case 3: capture streams are not running during the update");
    host.wait_until(accepted + (BASIS_CYCLES + 5 * PASS_CYCLES + PASS_CYCLES / 2) * compute_period_ns);
    host.send_command(host.OP_CAPTURE);
    host.expect_status_reply(host.EV_BUSY, "case 3: CAPTURE in correlation pass 5");
    host.check_replies();
    host.wait_until(accepted + (BASIS_CYCLES + PASS_COUNT * PASS_CYCLES + 400) * compute_period_ns);
    send_late_capture();
    host.expect_status_reply(host.EV_BUSY, "case 3: CAPTURE late in the update");
    host.status("case 3: update running after the refused CAPTUREs", 1, host.FLAG_CAPTURE_STORED | host.FLAG_UPDATE_RUNNING);
    host.check_replies();

    // Hold the outbound link in the middle of COEFFS and send UPDATE
    host.link.out_credit = 0;
    host.link.out_hold = 1;
    waited = 0;
    while (!(host.link.shown_valid && host.link.shown_word[63:56] == host.OUT_COEFFS) && waited < 60000) begin
      host.fabric_cycles(1);
      waited++;
    end
    taken_before = host.link.rx_words;
    host.link.out_credit = 11;
    while (host.link.rx_words < taken_before + 11 && waited < 60100) begin
      host.fabric_cycles(1);
      waited++;
    end
    host.note("outbound link held after 10 COEFFS payload words");
    host.send_command(host.OP_UPDATE);
    host.expect_status_reply(host.EV_BUSY, "UPDATE while COEFFS unsent");
    host.read_word(host.SEL_MATRIX, 16, '0, 0, "READ while COEFFS unsent");
    host.fabric_cycles(1500);
    host.link.out_hold = 0;
    finish_after_late_capture(accepted);
    host.check_replies();
    host.status("coefficients valid", 1, host.FLAG_CAPTURE_STORED | host.FLAG_COEFFS_VALID);
    host.check_replies();
    host.check_results("full_scale");
    host.read_streams(24);
    host.check_replies();
    host.note("case 3: coefficients and stored streams unchanged by the refused CAPTUREs");
    host.keep_coefficients();

    // Late pivot, with the registers written while the previous case ran
    host.load_case("late_pivot");
    host.capture(25);
    host.read_streams(16);
    host.check_replies();
    columns.push_back(host.pivot_column());

    // Keep its PIVOT_ERROR unsent behind the held link while a zero pivot is captured and solved
    fill_held_link(host.FLAG_CAPTURE_STORED | host.FLAG_COEFFS_VALID, "pivot errors behind the held link");
    host.start_update(accepted);
    host.compute_cycles(host.UPDATE_BOUND);
    host.load_case("zero_pivot");
    host.write_case_registers();
    host.capture(25, 1, 0);
    host.wait_streams_idle();
    host.compute_cycles(20);
    host.start_update(accepted);
    host.compute_cycles(host.UPDATE_BOUND);
    columns.push_back(host.pivot_column());
    host.link.out_hold = 0;
    host.check_replies();

    // Both PIVOT_ERRORs in update order, with CAPTURE_DONE anywhere among them
    for (int n = 0; n < 3; n++) begin
      waited = 0;
      while (host.link.events.size() == 0 && waited < 4000) begin
        host.fabric_cycles(1);
        waited++;
      end
      if (host.link.events.size() > 0 && host.is_status(host.link.events[0], host.EV_CAPTURE_DONE))
        host.expect_capture_done(10, "CAPTURE_DONE behind the held link");
      else if (columns.size() > 0)
        host.finish_pivot_error(columns.pop_front());
    end
    host.status("after pivot errors", 1, host.FLAG_CAPTURE_STORED);
    host.read_coefficients(host.previous_coef, "after pivot errors");
    host.check_replies();
  endtask

  // Read one stream word and return its sample
  task automatic read_sample(logic [7:0] select, int address, output logic [31:0] sample, input string label);
    dpda_tb_packet packet;
    logic [47:0]   argument;

    sample = 'x;
    argument = {select, 24'h0, 16'(address)};
    host.send_command(host.OP_READ, argument);
    host.next_reply(packet, 4000);
    if (packet == null) begin
      host.fail($sformatf("%s: no reply to READ", label));
      return;
    end
    if (packet.head[63:56] != host.OUT_READ_DATA || packet.head[47:0] !== argument) begin
      host.fail($sformatf("%s: expected READ_DATA, got %h", label, packet.head));
      return;
    end
    if (packet.data[0][63:32] !== 32'h0 || packet.data[1] !== 64'h0)
      host.fail($sformatf("%s: stream word %h_%h has bits above 31 set", label, packet.data[1], packet.data[0]));
    sample = packet.data[0][31:0];
  endtask

  // Case 1: one capture, with CAPTURE taken a set number of cycles after a feedback sample
  task automatic pairing_step(int step, int fb_skip, int pd_skip, int difference, string label);
    realtime     accepted;
    real         phase;
    real         target;
    int          waited;
    int          first_index;
    int          last_index;
    int          address;
    logic [31:0] fb_word;
    logic [31:0] pd_word;
    logic [15:0] fb_first;
    logic [15:0] pd_first;
    logic [15:0] start;

    // Wait for a fabric edge whose next edge falls the chosen part of a cycle after a feedback sample
    target = (step % 3) + 0.35;
    waited = 0;
    do begin
      host.fabric_cycles(1);
      phase = ($realtime + 2.0 * FABRIC_HALF_NS - host.feedback.last_valid_edge) / host.compute_period_ns;
      phase = phase - 3.0 * $floor(phase / 3.0);
      waited++;
    end while (!(phase >= target && phase < target + 0.3) && waited < 40);
    if (waited >= 40)
      host.fail($sformatf("%s: no fabric edge at phase %0.2f", label, target));

    // Send CAPTURE for that edge and note the feedback samples around the arm point
    host.send_command(host.OP_CAPTURE);
    host.wait_sent(accepted);
    if (accepted - $realtime > 0.01 || $realtime - accepted > 0.01)
      host.note($sformatf("%s: CAPTURE taken at %0.3f ns, not at the planned edge", label, accepted));
    first_index = host.feedback.next_index();
    host.wait_until(accepted + 20.0);
    last_index = host.feedback.next_index();
    host.expect_capture_done(3 * (2048 + fb_skip + pd_skip) + 2000, label);

    // Decode the stored indices at both ends of the memories
    for (int n = 0; n < 3; n++) begin
      address = n < 2 ? n : 2047;
      read_sample(host.SEL_FEEDBACK, address, fb_word, label);
      read_sample(host.SEL_OUTPUT, address, pd_word, label);
      if (n == 0) begin
        fb_first = fb_word[15:0];
        pd_first = pd_word[15:0];
      end
      if (fb_word[31:16] !== FEEDBACK_TAG || fb_word[15:0] !== 16'(fb_first + address))
        host.fail($sformatf("%s: feedback word %0d is %h, expected sample %0d", label, address, fb_word, 16'(fb_first + address)));
      if (pd_word[31:16] !== OUTPUT_TAG || pd_word[15:0] !== 16'(pd_first + address))
        host.fail($sformatf("%s: predistorter word %0d is %h, expected sample %0d", label, address, pd_word, 16'(pd_first + address)));
      if (16'(pd_word[15:0] - fb_word[15:0]) !== 16'(difference))
        host.fail($sformatf("case 1: %s: address %0d pairs feedback %0d with predistorter %0d, a difference of %0d, expected %0d",
                            label, address, fb_word[15:0], pd_word[15:0], $signed(16'(pd_word[15:0] - fb_word[15:0])), difference));
    end

    // The first stored feedback sample follows the arm point by SKIP_FB
    start = 16'(fb_first - 16'(fb_skip));
    if (16'(start - 16'(first_index)) > 16'(last_index - first_index))
      host.fail($sformatf("%s: counting started at feedback %0d, outside samples %0d to %0d of the arm window",
                          label, start, first_index, last_index));
    host.note($sformatf("%s: feedback %0d stored with predistorter %0d", label, fb_first, pd_first));
  endtask

  task automatic pairing_sweep(int lag, int fb_skip, int pd_skip, int steps);
    int    difference;
    string order;

    order = "after";
    if (lag < 0)
      order = "before";
    difference = pd_skip - fb_skip + (lag < 0 ? 1 : 0);
    host.output_stream.pattern_origin = host.feedback.pattern_origin + lag;
    host.write_registers(fb_skip, pd_skip, 32'h0);
    host.compute_cycles(60);
    for (int step = 0; step < steps; step++)
      pairing_step(step, fb_skip, pd_skip, difference,
                   $sformatf("predistorter %0d cycle %s feedback, skips %0d and %0d, phase %0d", lag < 0 ? -lag : lag,
                             order, fb_skip, pd_skip, step % 3));
  endtask

  // Case 1: pairing of the stored streams at every phase of CAPTURE
  task automatic test_pairing();
    host.seed(seed_value);
    host.power_on(host.random_below(2000) / 1000.0);
    host.case_name = "pairing";
    host.status("after power-on", 1, 8'h00);
    host.check_replies();

    // Start both numbered streams, valid one cycle in three
    host.feedback.pattern_tag = FEEDBACK_TAG;
    host.output_stream.pattern_tag = OUTPUT_TAG;
    host.feedback.pattern_origin = host.feedback.cycle + 4;
    host.output_stream.pattern_origin = host.feedback.pattern_origin + 1;
    host.feedback.pattern_period = 3;
    host.output_stream.pattern_period = 3;
    if (host.feedback.cycle != host.output_stream.cycle)
      host.fail("stream cycle counts differ");

    pairing_sweep(1, 0, 0, 6);
    pairing_sweep(1, 5, 5, 6);
    pairing_sweep(-1, 0, 0, 6);
    pairing_sweep(-1, 5, 5, 6);
    pairing_sweep(-1, 1, 0, 6);
    host.status("after the pairing captures", 1, host.FLAG_CAPTURE_STORED);
    host.check_replies();

    // Completion waits for the last sample of each stream
    last_sample_late(1, "feedback");
    last_sample_late(0, "predistorter");
  endtask

  // Hold back one stream's last sample until the other stream has long completed
  task automatic last_sample_late(bit feedback_last, string label);
    realtime accepted;
    int      fb_count;
    int      pd_count;

    host.feedback.pattern_period = 0;
    host.output_stream.pattern_period = 0;
    host.feedback.junk = 0;
    host.output_stream.junk = 0;
    host.feedback.gap_pct = 0;
    host.output_stream.gap_pct = 0;
    host.load_case("pa_second");
    host.write_case_registers();
    host.compute_cycles(60);
    host.send_command(host.OP_CAPTURE);
    host.wait_sent(accepted);
    host.wait_until(accepted + host.CAPTURE_GUARD_NS);

    // Send all but the last sample of one stream
    fb_count = host.skip_fb + (feedback_last ? 2047 : 2048);
    pd_count = host.skip_pd + (feedback_last ? 2048 : 2047);
    host.feedback.started = 0;
    host.output_stream.follow = 1;
    for (int n = 0; n < fb_count; n++)
      host.feedback.samples.push_back(host.fb_samples[n]);
    for (int n = 0; n < pd_count; n++)
      host.output_stream.samples.push_back(host.pd_samples[n]);
    host.wait_streams_idle();
    host.compute_cycles(300);
    if (host.link.events.size() > 0)
      host.fail($sformatf("%s sample 2047 held back: %h came before it", label, host.link.events[0].head));
    host.status($sformatf("%s sample 2047 held back", label), 1, host.FLAG_CAPTURE_RUNNING);
    host.check_replies();

    // Send the last sample, then read both ends back
    if (feedback_last)
      host.feedback.samples.push_back(host.fb_samples[fb_count]);
    else
      host.output_stream.samples.push_back(host.pd_samples[pd_count]);
    host.expect_capture_done(400, $sformatf("CAPTURE_DONE after the last %s sample", label));
    for (int address = 2046; address < 2048; address++) begin
      host.read_word(host.SEL_FEEDBACK, address, host.stream_word(host.fb_samples[host.skip_fb + address]), 1,
                     $sformatf("%s sample late: feedback %0d", label, address));
      host.read_word(host.SEL_OUTPUT, address, host.stream_word(host.pd_samples[host.skip_pd + address]), 1,
                     $sformatf("%s sample late: output %0d", label, address));
    end
    host.check_replies();
    host.check_quiet($sformatf("%s sample late", label));
  endtask

  // Long skips and feedback on the rounding ties, under stream gaps
  task automatic test_rounding();
    host.seed(seed_value);
    host.power_on(host.random_below(2000) / 1000.0);
    host.feedback.junk = 1;
    host.output_stream.junk = 1;
    host.load_case("rounding_ties");
    host.write_case_registers();
    host.capture(5 + host.random_below(20));
    host.status("rounding capture stored", 1, host.FLAG_CAPTURE_STORED);
    host.read_streams(16);
    host.check_replies();
    host.update_success();
    host.status("rounding coefficients valid", 1, host.FLAG_CAPTURE_STORED | host.FLAG_COEFFS_VALID);
    host.check_replies();
    host.check_results("rounding_ties");
  endtask

  // Random stream gaps and link stalls on one full update
  task automatic test_random();
    host.seed(seed_value);
    host.power_on(host.random_below(2000) / 1000.0);
    host.link.in_gap_pct = 10 + host.random_below(50);
    host.link.out_stall_pct = 10 + host.random_below(50);
    host.feedback.junk = 1;
    host.output_stream.junk = 1;
    host.note($sformatf("seed %0d: inbound gaps %0d%%, outbound stalls %0d%%", seed_value, host.link.in_gap_pct, host.link.out_stall_pct));
    host.load_case(seed_value % 2 ? "pa_second" : "pa_nominal");
    host.write_case_registers();
    host.capture(10 + host.random_below(70));
    host.read_streams(16);
    host.check_replies();
    host.update_success();
    host.read_correlations();
    host.read_head_tail();
    host.check_replies();
  endtask

  // Scan shift across the start of an update, then both resets
  // With scan_en high no memory is accessed, so every memory keeps the words it
  // held. The run is for the RTL with the rules bound: a netlist shifts its
  // registers, which can leave a memory request in the first cycle after the shift.
  task automatic test_shift();
    realtime accepted;

    host.seed(seed_value);
    host.power_on(host.random_below(2000) / 1000.0);
    host.feedback.junk = 1;
    host.output_stream.junk = 1;
    host.load_case("pa_nominal");
    host.write_case_registers();
    host.capture();
    host.update_success();

    // Store the second case's capture and start its update
    host.load_case("pa_second");
    host.write_case_registers();
    host.capture();
    host.link.out_credit = 0;
    host.link.out_hold = 1;
    host.start_update(accepted);

    // Shift with random scan data, and reset both domains before leaving shift
    host.note($sformatf("scan shift for %0d compute cycles", SHIFT_CYCLES));
    scan_en = 1;
    for (int n = 0; n < SHIFT_CYCLES; n++) begin
      @(posedge compute_clk);
      #(0.1);
      scan_in = 16'(host.random_below(65536));
    end
    host.clear_of_fabric_edge();
    host.compute_rst_n = 0;
    host.fabric_rst_n = 0;
    #(RESET_MIN_NS / 2.0);
    scan_en = 0;
    scan_in = '0;
    #(RESET_MIN_NS / 2.0);
    host.clear_of_fabric_edge();
    host.compute_rst_n = 1;
    host.fabric_rst_n = 1;
    host.coeffs_valid = 0;
    host.link.out_hold = 0;
    host.wait_link_open();
    host.status("after the scan shift", 1, 8'h00);
    host.check_replies();
    host.check_quiet("after the scan shift");

    // The capture memories hold the second case, the rest the first case's update
    host.read_streams(8);
    host.check_replies();
    host.load_case("pa_nominal");
    host.read_basis(8);
    host.read_head_tail();
    host.read_correlations();
    host.check_replies();
    host.note("memories unchanged by the scan shift");

    // The block works again from a new capture
    host.load_case("pa_second");
    host.write_case_registers();
    host.capture();
    host.update_success();
    host.check_results("pa_second");
  endtask

  initial begin
    probe_tag = 16;
    sweep_steps = 30;
    cut_words = 12;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    #0;
    $display("test %s, compute period %0.4f ns, seed %0d", test_name, compute_period_ns, seed_value);
    if (!(test_name inside {"workload", "resets", "errors", "random", "rounding", "pairing", "shift"})) begin
      host.fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // Each test in a process of its own
  initial begin
    #0.001;
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "errors") begin
      test_errors();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "rounding") begin
      test_rounding();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "pairing") begin
      test_pairing();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "shift") begin
      test_shift();
      finish_run();
    end
  end

  // Pass schedule
  // Group a holds 40 - a jobs, and a pass takes up to LANES consecutive jobs of one group.
  function automatic int group_passes(int group);
    return (40 - group + dpda_params::LANES - 1) / dpda_params::LANES;
  endfunction

  function automatic int pass_count();
    int passes;

    passes = 0;
    for (int group = 0; group < 4; group++)
      passes += group_passes(group);
    return passes;
  endfunction

  function automatic int pass_jobs(int pass);
    int first;
    int jobs;

    first = 0;
    jobs = 0;
    for (int group = 0; group < 4; group++) begin
      if (pass >= first && pass < first + group_passes(group))
        jobs = 40 - group - (pass - first) * dpda_params::LANES;
      first += group_passes(group);
    end
    return jobs < dpda_params::LANES ? jobs : dpda_params::LANES;
  endfunction

  // A group whose jobs do not fill its last pass leaves lanes idle there
  function automatic int first_idle_lane_pass();
    int idle_pass;

    idle_pass = -1;
    for (int pass = pass_count() - 1; pass >= 0; pass--)
      if (pass_jobs(pass) < dpda_params::LANES)
        idle_pass = pass;
    return idle_pass;
  endfunction

  // Shortest phases that the specification allows, one access a cycle: the basis
  // reads the 2,048 feedback samples, a pass reads its B streams over the 2,041-sample
  // window, the fill writes 528 matrix and 32 right-hand-side entries, and the solver
  // issues 6,976 elements
  localparam int BASIS_MIN_CYCLES = 2048;
  localparam int PASS_MIN_CYCLES = 2041;
  localparam int TAIL_MIN_CYCLES = 528 + 32 + 6976;

  // Delay from a command's last word on the link to the compute domain taking it,
  // bounded by the 20 ns in which the interface arms a capture
  localparam int COMMAND_CYCLES = 27;

  realtime late_capture_sent;

  // Compute reset in the pass that the schedule leaves with idle lanes. Every
  // successful update at one lane count takes the same number of cycles, so the
  // update measured before bounds where that pass can start and end.
  task automatic reset_in_idle_lane_pass(realtime accepted);
    int reset_cycle;
    int latest_start;
    int earliest_end;

    reset_cycle = int'(($realtime - accepted) / compute_period_ns);
    latest_start = host.update_cycles_max - TAIL_MIN_CYCLES - (PASS_COUNT - IDLE_LANE_PASS) * PASS_MIN_CYCLES;
    earliest_end = BASIS_MIN_CYCLES + (IDLE_LANE_PASS + 1) * PASS_MIN_CYCLES;
    if (IDLE_LANE_PASS < 0 || pass_jobs(IDLE_LANE_PASS) >= dpda_params::LANES)
      host.fail($sformatf("pass %0d of %0d leaves no lane idle at %0d lanes", IDLE_LANE_PASS, PASS_COUNT, dpda_params::LANES));
    if (host.update_cycles_max == 0)
      host.fail("no update length measured ahead of the compute reset in a pass with an idle lane");
    else if (reset_cycle - COMMAND_CYCLES < latest_start || reset_cycle + 1 > earliest_end)
      host.fail($sformatf("compute reset at update cycle %0d is not inside pass %0d, which starts by cycle %0d and ends after cycle %0d",
                          reset_cycle, IDLE_LANE_PASS, latest_start, earliest_end));
    host.note($sformatf("compute reset at update cycle %0d, in pass %0d of %0d with %0d of %0d lanes busy, which covers at least cycles %0d to %0d",
                        reset_cycle, IDLE_LANE_PASS, PASS_COUNT, pass_jobs(IDLE_LANE_PASS), dpda_params::LANES, latest_start, earliest_end));
    host.reset_pulse(1, 0, RESET_MIN_NS);
  endtask

  task automatic send_late_capture();
    late_capture_sent = $realtime;
    host.send_command(host.OP_CAPTURE);
  endtask

  // The late CAPTURE must have gone out after every pass and before the update
  // ended, so that its BUSY reply is the one for the fill and the solver
  task automatic finish_after_late_capture(realtime accepted);
    int capture_cycle;
    int passes_end;

    host.finish_update_success(accepted);
    capture_cycle = int'((late_capture_sent - accepted) / compute_period_ns);
    passes_end = host.update_cycles_max - TAIL_MIN_CYCLES;
    if (host.update_cycles_max == 0)
      host.fail("case 3: no update length measured for the late CAPTURE");
    else if (capture_cycle - COMMAND_CYCLES < passes_end || capture_cycle >= host.update_cycles_max)
      host.fail($sformatf("case 3: late CAPTURE sent at update cycle %0d, not between the last pass (ends by cycle %0d) and the end (%0d)",
                          capture_cycle, passes_end, host.update_cycles_max));
    host.note($sformatf("case 3: late CAPTURE sent at update cycle %0d of %0d, after the %0d passes end by cycle %0d",
                        capture_cycle, host.update_cycles_max, PASS_COUNT, passes_end));
  endtask

endmodule
