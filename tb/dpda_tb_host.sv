// Testbench host for the adaptation engine
`timescale 1ns/1ps

module dpda_tb_host #(
  parameter int LANES = dpda_params::LANES
) (
  input  logic        compute_clk,
  input  logic        fabric_clk,
  output logic        compute_rst_n,
  output logic        fabric_rst_n,
  output logic        cap_fb_valid,
  output logic [31:0] cap_fb_data,
  output logic        cap_pd_valid,
  output logic [31:0] cap_pd_data,
  output logic        link_in_valid,
  output logic [63:0] link_in_data,
  input  logic        link_in_ready,
  input  logic        link_out_valid,
  input  logic [63:0] link_out_data,
  output logic        link_out_ready
);

  localparam real FABRIC_PERIOD_NS = 2.0;
  localparam real RESET_MIN_NS = 16.0;
  localparam real CAPTURE_GUARD_NS = 20.0;
  localparam int  UPDATE_BOUND = 22000 + 336000 / LANES;
  localparam int  MEASURE_SLACK = 100;
  localparam int  FAIL_PRINT_LIMIT = 200;

  // Update length of the schedule built at three lanes. The issue order does
  // not depend on the data, so every successful update takes exactly this long.
  localparam int  BUILT_LANES = 3;
  localparam int  BUILT_UPDATE_CYCLES = 119214;

  // Opcodes and status events
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_CAPTURE = 8'h02;
  localparam logic [7:0] OP_UPDATE = 8'h03;
  localparam logic [7:0] OP_READ = 8'h04;
  localparam logic [7:0] OP_STATUS = 8'h05;
  localparam logic [7:0] OUT_STATUS = 8'h81;
  localparam logic [7:0] OUT_COEFFS = 8'h82;
  localparam logic [7:0] OUT_READ_DATA = 8'h83;
  localparam logic [7:0] EV_STATUS_REPLY = 8'h00;
  localparam logic [7:0] EV_CAPTURE_DONE = 8'h01;
  localparam logic [7:0] EV_UPDATE_DONE = 8'h02;
  localparam logic [7:0] EV_PIVOT_ERROR = 8'h03;
  localparam logic [7:0] EV_BUSY = 8'h04;
  localparam logic [7:0] EV_NO_CAPTURE = 8'h05;
  localparam logic [7:0] EV_BAD_COMMAND = 8'h06;
  localparam logic [7:0] EV_ABORTED = 8'h07;

  // Status flags
  localparam logic [7:0] FLAG_CAPTURE_RUNNING = 8'h01;
  localparam logic [7:0] FLAG_CAPTURE_STORED = 8'h02;
  localparam logic [7:0] FLAG_UPDATE_RUNNING = 8'h04;
  localparam logic [7:0] FLAG_COEFFS_VALID = 8'h08;
  localparam logic [7:0] FLAG_COEFFS_UNSENT = 8'h10;

  // Register addresses
  localparam logic [15:0] REG_SKIP_FB = 16'h0000;
  localparam logic [15:0] REG_SKIP_PD = 16'h0001;
  localparam logic [15:0] REG_LAMBDA = 16'h0002;

  // Memory selects of the read path
  localparam logic [7:0] SEL_FEEDBACK = 8'd0;
  localparam logic [7:0] SEL_OUTPUT = 8'd1;
  localparam logic [7:0] SEL_BASIS = 8'd2;
  localparam logic [7:0] SEL_CORR = 8'd5;
  localparam logic [7:0] SEL_MATRIX = 8'd6;
  localparam logic [7:0] SEL_HEAD_TAIL = 8'd10;

  // Loop bounds kept in variables so that the simulator does not unroll them
  int  coef_count;
  int  correlation_count;
  int  ht_copies;
  int  ht_words;
  int  branches;

  real compute_period_ns = 0.7407;
  int  errors;
  int  update_cycles_max;
  int  update_count;
  realtime last_fabric_edge;
  realtime update_start_time;
  realtime update_end_time;

  // Case in use
  string       case_name;
  logic [31:0] case_config[0:2];
  logic [31:0] fb_samples[0:8191];
  logic [31:0] pd_samples[0:8191];
  logic [31:0] expect_basis[0:6143];
  logic [63:0] expect_ht[0:27];
  logic [95:0] expect_corr[0:153];
  logic [63:0] expect_mat[0:623];
  logic [63:0] expect_coef[0:31];
  logic [31:0] expect_status[0:0];
  logic [63:0] previous_coef[0:31];
  int          skip_fb;
  int          skip_pd;
  logic [31:0] lambda;

  // Coefficients-valid flag as the block must hold it
  bit          coeffs_valid;

  // Replies expected, in command order
  typedef struct packed {
    logic [7:0]  kind;
    logic [47:0] argument;
    logic        check_data;
    logic [63:0] word0;
    logic [63:0] word1;
    logic        check_flags;
    logic [7:0]  flags;
  } reply_t;

  reply_t expected[$];
  string  expected_label[$];

  dpda_tb_link #(.PERIOD_NS(FABRIC_PERIOD_NS)) link (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .compute_rst_n  (compute_rst_n),
    .link_in_valid  (link_in_valid),
    .link_in_data   (link_in_data),
    .link_in_ready  (link_in_ready),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .link_out_ready (link_out_ready)
  );

  logic feedback_started;

  dpda_tb_stream feedback (
    .clk            (compute_clk),
    .leader_started (1'b1),
    .started        (feedback_started),
    .valid          (cap_fb_valid),
    .data           (cap_fb_data)
  );

  dpda_tb_stream output_stream (
    .clk            (compute_clk),
    .leader_started (feedback_started),
    .started        (),
    .valid          (cap_pd_valid),
    .data           (cap_pd_data)
  );

  always @(posedge fabric_clk)
    last_fabric_edge = $realtime;

  // Clear the coefficients-valid flag on every compute reset
  always @(negedge compute_rst_n)
    coeffs_valid = 0;

  // Measure the compute period as simulated, after rounding to the time precision
  realtime last_compute_edge;

  always @(posedge compute_clk) begin
    if (last_compute_edge > 0.0)
      compute_period_ns = $realtime - last_compute_edge;
    last_compute_edge = $realtime;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= FAIL_PRINT_LIMIT)
      $display("CHECK FAIL %0.3f ns [%s]: %s", $realtime, case_name, message);
  endfunction

  function automatic int total_errors();
    return errors + link.errors;
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // Seed every random source from one number
  function automatic void seed(int unsigned value);
    link.rng_state = 32'h2545_F491 ^ (value * 32'h9E37_79B9) | 1;
    feedback.rng_state = 32'h6C8E_9CF5 ^ (value * 32'h85EB_CA6B) | 1;
    output_stream.rng_state = 32'h1B87_3593 ^ (value * 32'hC2B2_AE35) | 1;
    void'(link.next_random());
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return link.next_random() % limit;
  endfunction

  // Clocks and waits

  task automatic compute_cycles(int count);
    repeat (count) @(posedge compute_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic wait_until(realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  // Keep reset edges away from the sampling point ahead of a fabric edge
  task automatic clear_of_fabric_edge();
    realtime phase;

    phase = $realtime - last_fabric_edge;
    if (phase < 0.05 || phase > FABRIC_PERIOD_NS - 0.08)
      #(0.15);
  endtask

  task automatic reset_pulse(bit compute, bit fabric, real length_ns);
    clear_of_fabric_edge();
    if (compute)
      compute_rst_n = 0;
    if (fabric)
      fabric_rst_n = 0;
    note($sformatf("reset%s%s low for %0.1f ns", compute ? " compute" : "", fabric ? " fabric" : "", length_ns));
    #(length_ns);
    clear_of_fabric_edge();
    compute_rst_n = 1;
    fabric_rst_n = 1;
  endtask

  task automatic wait_link_open(int limit_cycles = 64);
    int count;

    count = 0;
    while (link.closed) begin
      @(posedge fabric_clk);
      count++;
      if (count > limit_cycles) begin
        fail("link did not reopen");
        return;
      end
    end
  endtask

  // Start of every run: both resets from an unknown state
  task automatic power_on(real offset_ns);
    compute_rst_n = 1;
    fabric_rst_n = 1;
    link.out_hold = 0;
    link.out_stall_pct = 0;
    link.in_gap_pct = 0;
    feedback.junk = 0;
    output_stream.junk = 0;
    #(0.5 + offset_ns);
    reset_pulse(1, 1, RESET_MIN_NS);
    link.armed = 1;
    wait_link_open();
    note($sformatf("out of reset, link open after %0d fabric cycles", link.reopen_last));
  endtask

  // Packets

  function automatic logic [63:0] header(logic [7:0] opcode, int length, logic [47:0] argument);
    return {opcode, length[7:0], argument};
  endfunction

  function automatic logic [63:0] register_word(logic [15:0] address, logic [31:0] value);
    return {address, 16'h0, value};
  endfunction

  function automatic void send_command(logic [7:0] opcode, logic [47:0] argument = '0);
    logic [63:0] words[$];

    words.push_back(header(opcode, 0, argument));
    link.send(words);
  endfunction

  function automatic void write_registers(int fb_skip, int pd_skip, logic [31:0] lambda_bits);
    logic [63:0] words[$];

    words.push_back(header(OP_WRITE, 3, '0));
    words.push_back(register_word(REG_SKIP_FB, fb_skip));
    words.push_back(register_word(REG_SKIP_PD, pd_skip));
    words.push_back(register_word(REG_LAMBDA, lambda_bits));
    link.send(words);
  endfunction

  function automatic void write_case_registers();
    write_registers(skip_fb, skip_pd, lambda);
  endfunction

  // Wait until every queued inbound word is accepted
  task automatic wait_sent(output realtime accepted, input int limit_cycles = 200000);
    int count;

    count = 0;
    while (link.queued() > 0) begin
      @(posedge fabric_clk);
      count++;
      if (count > limit_cycles) begin
        fail("inbound words not accepted");
        break;
      end
    end
    accepted = link.tx_accept_time;
  endtask

  // Replies

  function automatic void expect_status_reply(logic [7:0] event_code, string label, bit check_flags = 0, logic [7:0] flags = 0);
    reply_t reply;

    reply = '0;
    reply.kind = event_code;
    reply.check_flags = check_flags;
    reply.flags = flags;
    expected.push_back(reply);
    expected_label.push_back(label);
  endfunction

  function automatic void status(string label, bit check_flags = 0, logic [7:0] flags = 0);
    send_command(OP_STATUS);
    expect_status_reply(EV_STATUS_REPLY, label, check_flags, flags);
  endfunction

  function automatic void read_word(logic [7:0] select, int address, logic [127:0] value, bit check, string label, logic [23:0] tag = '0);
    reply_t reply;

    reply = '0;
    reply.kind = OUT_READ_DATA;
    reply.argument = {select, tag, address[15:0]};
    reply.check_data = check;
    reply.word0 = value[63:0];
    reply.word1 = value[127:64];
    send_command(OP_READ, reply.argument);
    expected.push_back(reply);
    expected_label.push_back(label);
  endfunction

  task automatic next_reply(output dpda_tb_packet packet, input int limit_cycles);
    int count;

    count = 0;
    packet = null;
    while (link.replies.size() == 0) begin
      @(posedge fabric_clk);
      count++;
      if (count > limit_cycles)
        return;
    end
    packet = link.replies.pop_front();
  endtask

  task automatic check_replies(int limit_cycles = 4000);
    dpda_tb_packet packet;
    reply_t        reply;
    string         label;

    while (expected.size() > 0) begin
      reply = expected.pop_front();
      label = expected_label.pop_front();
      next_reply(packet, limit_cycles);
      if (packet == null) begin
        fail($sformatf("no reply for %s", label));
        expected.delete();
        expected_label.delete();
        return;
      end
      if (reply.kind == OUT_READ_DATA) begin
        if (packet.head[63:56] != OUT_READ_DATA)
          fail($sformatf("%s: expected READ_DATA, got %h", label, packet.head));
        else if (packet.head[47:0] !== reply.argument)
          fail($sformatf("%s: READ_DATA argument %h, expected %h", label, packet.head[47:0], reply.argument));
        else if (reply.check_data && (packet.data[0] !== reply.word0 || packet.data[1] !== reply.word1))
          fail($sformatf("%s: read %h_%h, expected %h_%h", label, packet.data[1], packet.data[0], reply.word1, reply.word0));
      end else begin
        if (packet.head[63:56] != OUT_STATUS || packet.head[47:40] != reply.kind)
          fail($sformatf("%s: expected status event %h, got %h", label, reply.kind, packet.head));
        else if (packet.head[31:0] != 32'h0)
          fail($sformatf("%s: pivot and cycle fields not zero in %h", label, packet.head));
        else if (reply.check_flags && packet.head[39:32] != reply.flags)
          fail($sformatf("%s: flags %h, expected %h", label, packet.head[39:32], reply.flags));
      end
    end
  endtask

  // Nothing unexpected may be waiting
  task automatic check_quiet(string label);
    fabric_cycles(40);
    while (link.replies.size() > 0)
      fail($sformatf("%s: unexpected reply %h", label, link.replies.pop_front().head));
    while (link.events.size() > 0)
      fail($sformatf("%s: unexpected packet %h", label, link.events.pop_front().head));
  endtask

  // Events

  task automatic next_event(output dpda_tb_packet packet, input int limit_cycles, input string label);
    int count;

    count = 0;
    packet = null;
    while (link.events.size() == 0) begin
      @(posedge compute_clk);
      count++;
      if (count > limit_cycles) begin
        fail($sformatf("timed out waiting for %s", label));
        return;
      end
    end
    packet = link.events.pop_front();
  endtask

  function automatic bit is_status(dpda_tb_packet packet, logic [7:0] event_code);
    return packet != null && packet.head[63:56] == OUT_STATUS && packet.head[47:40] == event_code;
  endfunction

  // Check the flags that an event packet carries right after its event
  function automatic void check_event_flags(dpda_tb_packet packet, logic [7:0] flags, string label);
    if (packet != null && packet.head[39:32] !== flags)
      fail($sformatf("%s flags %h, expected %h", label, packet.head[39:32], flags));
  endfunction

  function automatic logic [7:0] capture_done_flags();
    return FLAG_CAPTURE_STORED | (coeffs_valid ? FLAG_COEFFS_VALID : 8'h00);
  endfunction

  task automatic expect_capture_done(input int limit_cycles, input string label);
    dpda_tb_packet packet;

    next_event(packet, limit_cycles, label);
    if (packet != null && (!is_status(packet, EV_CAPTURE_DONE) || packet.head[31:0] != 0))
      fail($sformatf("expected CAPTURE_DONE, got %h", packet.head));
    else if (packet != null) begin
      check_event_flags(packet, capture_done_flags(), "CAPTURE_DONE");
      note($sformatf("capture of %s done", case_name));
    end
  endtask

  // Case files

  task automatic load_case(string name);
    string path;

    case_name = name;
    path = {"tests/cases/", name, "/"};
    $readmemh({path, "config.hex"}, case_config);
    $readmemh({path, "fb.hex"}, fb_samples);
    $readmemh({path, "pd.hex"}, pd_samples);
    $readmemh({path, "expect_basis.hex"}, expect_basis);
    $readmemh({path, "expect_ht.hex"}, expect_ht);
    $readmemh({path, "expect_corr.hex"}, expect_corr);
    $readmemh({path, "expect_mat.hex"}, expect_mat);
    $readmemh({path, "expect_coef.hex"}, expect_coef);
    $readmemh({path, "expect_status.hex"}, expect_status);
    skip_fb = case_config[0][15:0];
    skip_pd = case_config[1][15:0];
    lambda = case_config[2];
    if ($isunknown({case_config[0], case_config[1], case_config[2], expect_status[0]}))
      fail($sformatf("case %s did not load", name));
    note($sformatf("case %s: SKIP_FB %0d, SKIP_PD %0d, LAMBDA %h", name, skip_fb, skip_pd, lambda));
  endtask

  function automatic void keep_coefficients();
    for (int i = 0; i < coef_count; i++)
      previous_coef[i] = expect_coef[i];
  endfunction

  function automatic logic [127:0] stream_word(logic [31:0] sample);
    return {96'h0, sample};
  endfunction

  // Capture

  task automatic capture(int gap_pct = 0, bit junk_after = 1, bit wait_done = 1);
    realtime accepted;

    feedback.junk = 0;
    output_stream.junk = 0;
    compute_cycles(2);
    send_command(OP_CAPTURE);
    wait_sent(accepted);
    wait_until(accepted + CAPTURE_GUARD_NS);
    feedback.gap_pct = gap_pct;
    output_stream.gap_pct = gap_pct;

    // Hold the predistorter stream until the first feedback sample, because
    // counting starts there and an earlier predistorter sample is not stored
    feedback.started = 0;
    output_stream.follow = 1;
    for (int n = 0; n < skip_fb + 2048; n++)
      feedback.samples.push_back(fb_samples[n]);
    for (int n = 0; n < skip_pd + 2048; n++)
      output_stream.samples.push_back(pd_samples[n]);
    feedback.junk = junk_after;
    output_stream.junk = junk_after;
    if (wait_done)
      expect_capture_done(20 * (2048 + skip_fb + skip_pd) + 4000, "CAPTURE_DONE");
  endtask

  task automatic wait_streams_idle();
    while (feedback.samples.size() > 0 || output_stream.samples.size() > 0)
      @(posedge compute_clk);
  endtask

  // Update

  task automatic start_update(output realtime accepted);
    send_command(OP_UPDATE);
    wait_sent(accepted);
    coeffs_valid = 0;
  endtask

  task automatic finish_update_success(realtime accepted, bit print_figure = 0);
    dpda_tb_packet packet;
    int            cycles;
    int            measured;

    next_event(packet, UPDATE_BOUND * 3 / 2, "COEFFS");
    if (packet == null)
      return;
    if (packet.head[63:56] != OUT_COEFFS) begin
      fail($sformatf("expected COEFFS, got %h", packet.head));
      return;
    end
    measured = int'((packet.shown_time - accepted) / compute_period_ns);
    for (int i = 0; i < coef_count; i++)
      if (packet.data[i] !== expect_coef[i])
        fail($sformatf("coefficient %0d is %h, expected %h", i, packet.data[i], expect_coef[i]));

    next_event(packet, 20000, "UPDATE_DONE");
    if (packet == null)
      return;
    if (!is_status(packet, EV_UPDATE_DONE)) begin
      fail($sformatf("expected UPDATE_DONE, got %h", packet.head));
      return;
    end
    cycles = packet.head[23:0];
    if (packet.head[31:24] != 0)
      fail($sformatf("UPDATE_DONE pivot field not zero (%h)", packet.head));
    if (cycles == 0 || cycles > UPDATE_BOUND)
      fail($sformatf("update took %0d cycles, bound %0d", cycles, UPDATE_BOUND));
    if (cycles > measured + 2 || measured - cycles > MEASURE_SLACK)
      fail($sformatf("update cycle count %0d does not match %0d measured from UPDATE to COEFFS", cycles, measured));
    if (LANES == BUILT_LANES && cycles != BUILT_UPDATE_CYCLES)
      fail($sformatf("update took %0d cycles, the built schedule takes %0d", cycles, BUILT_UPDATE_CYCLES));
    check_event_flags(packet, FLAG_CAPTURE_STORED | FLAG_COEFFS_VALID | FLAG_COEFFS_UNSENT, "UPDATE_DONE");
    coeffs_valid = 1;
    note($sformatf("update of %s: %0d cycles (measured %0d, bound %0d)", case_name, cycles, measured, UPDATE_BOUND));
    update_count++;
    if (cycles > update_cycles_max)
      update_cycles_max = cycles;
    if (print_figure && update_count == 1) begin
      update_start_time = accepted;
      update_end_time = packet.end_time;
    end
  endtask

  task automatic update_success(bit print_figure = 0);
    realtime accepted;

    start_update(accepted);
    finish_update_success(accepted, print_figure);
  endtask

  function automatic int pivot_column();
    if (expect_status[0][7:0] != 8'h01)
      fail("case is not a pivot-error case");
    return expect_status[0][15:8];
  endfunction

  task automatic finish_pivot_error(int column);
    dpda_tb_packet packet;
    int            cycles;

    next_event(packet, UPDATE_BOUND * 3 / 2, "PIVOT_ERROR");
    if (packet == null)
      return;
    if (!is_status(packet, EV_PIVOT_ERROR)) begin
      fail($sformatf("expected PIVOT_ERROR %0d, got %h", column, packet.head));
      return;
    end
    cycles = packet.head[23:0];
    if (packet.head[31:24] != column)
      fail($sformatf("PIVOT_ERROR at column %0d, expected %0d", packet.head[31:24], column));
    if (cycles == 0 || cycles > UPDATE_BOUND)
      fail($sformatf("pivot-error update took %0d cycles", cycles));
    check_event_flags(packet, FLAG_CAPTURE_STORED, "PIVOT_ERROR");
    note($sformatf("PIVOT_ERROR at column %0d after %0d cycles", packet.head[31:24], cycles));
  endtask

  // Read path checks

  function automatic int bank_of(int row);
    return row % 4;
  endfunction

  function automatic void read_coefficients(logic [63:0] values[0:31], string label);
    for (int i = 0; i < coef_count; i++)
      read_word(SEL_MATRIX + bank_of(i), 16 + i / 4, {64'h0, values[i]}, 1, $sformatf("%s c[%0d]", label, i));
  endfunction

  function automatic void read_correlations();
    for (int k = 0; k < correlation_count; k++)
      read_word(SEL_CORR, k, {32'h0, expect_corr[k]}, 1, $sformatf("correlation %0d", k));
  endfunction

  function automatic void read_matrix();
    int entry;

    entry = 0;
    for (int i = 0; i < coef_count; i++)
      for (int j = 0; j <= i; j++) begin
        read_word(SEL_MATRIX + bank_of(i), 32 * (i / 4) + j, {64'h0, expect_mat[entry]}, 1,
                  i == j ? $sformatf("D[%0d]", i) : $sformatf("L[%0d][%0d]", i, j));
        entry++;
      end
    for (int i = 0; i < coef_count; i++)
      read_word(SEL_MATRIX + bank_of(i), 8 + i / 4, {64'h0, expect_mat[528 + i]}, 1, $sformatf("r[%0d]", i));
    for (int i = 0; i < coef_count; i++)
      read_word(SEL_MATRIX + bank_of(i), 16 + i / 4, {64'h0, expect_mat[560 + i]}, 1, $sformatf("c[%0d]", i));
    for (int i = 0; i < coef_count; i++)
      read_word(SEL_MATRIX + bank_of(i), 24 + i / 4, {64'h0, expect_mat[592 + i]}, 1, $sformatf("1/D[%0d]", i));
  endfunction

  function automatic void read_head_tail();
    for (int copy = 0; copy < ht_copies; copy++)
      for (int w = 0; w < ht_words; w++)
        read_word(SEL_HEAD_TAIL + copy, 8 * (w / 7) + w % 7, {64'h0, expect_ht[w]}, 1,
                  $sformatf("head/tail copy %0d word %0d", copy, 8 * (w / 7) + w % 7));
  endfunction

  // Sample the stream memories at both ends and at spread addresses
  function automatic void read_streams(int count);
    int address;

    for (int n = 0; n < count; n++) begin
      address = n < 4 ? n : (n < 8 ? 2040 + n : (n * 2039 + 17) % 2048);
      read_word(SEL_FEEDBACK, address, stream_word(fb_samples[skip_fb + address]), 1, $sformatf("feedback %0d", address));
      read_word(SEL_OUTPUT, address, stream_word(pd_samples[skip_pd + address]), 1, $sformatf("output %0d", address));
    end
  endfunction

  function automatic void read_basis(int count);
    int address;

    for (int b = 0; b < branches; b++)
      for (int n = 0; n < count; n++) begin
        address = n < 4 ? n : (n < 8 ? 2040 + n : (n * 1021 + 5 * b) % 2048);
        read_word(SEL_BASIS + b, address, stream_word(expect_basis[2048 * b + address]), 1,
                  $sformatf("branch %0d sample %0d", b + 1, address));
      end
  endfunction

  task automatic check_results(string label);
    note($sformatf("reading back %s", label));
    read_correlations();
    check_replies();
    read_matrix();
    check_replies();
    read_head_tail();
    read_basis(24);
    read_streams(16);
    check_replies();
  endtask

  initial begin
    compute_rst_n = 1;
    fabric_rst_n = 1;
    errors = 0;
    last_fabric_edge = 0.0;
    last_compute_edge = 0.0;
    update_start_time = 0.0;
    update_end_time = 0.0;
    update_count = 0;
    update_cycles_max = 0;
    case_name = "none";
    coeffs_valid = 0;
    coef_count = 32;
    correlation_count = 154;
    ht_copies = 2;
    ht_words = 28;
    branches = 3;
  end

endmodule
