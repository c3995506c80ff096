--- a/tb/dpda_tb.sv
+++ b/tb/dpda_tb.sv
@@ -89,6 +89,17 @@
     .link_out_ready (link_out_ready)
   );
 
+  // Register read-back tests
+  dpda_tb_readback readback (.*);
+
+  initial begin
+    #0.001;
+    if (test_name inside {"readback", "cut_write"}) begin
+      readback.run(test_name);
+      finish_run();
+    end
+  end
+
   // Clocks
   initial begin
     if (!$value$plusargs("period_ns=%f", compute_period_ns))
@@ -1017,7 +1028,7 @@
       test_name = "workload";
     #0;
     $display("test %s, compute period %0.4f ns, seed %0d", test_name, compute_period_ns, seed_value);
-    if (!(test_name inside {"workload", "resets", "errors", "random", "rounding", "pairing", "shift"})) begin
+    if (!(test_name inside {"workload", "resets", "errors", "random", "rounding", "pairing", "shift", "readback", "cut_write"})) begin
       host.fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
--- a/tb/dpda_tb_readback.sv
+++ b/tb/dpda_tb_readback.sv
@@ -0,0 +1,866 @@
+// Register read-back tests
+`timescale 1ns/1ps
+
+module dpda_tb_readback (
+  input  logic        compute_clk,
+  input  logic        fabric_clk,
+  input  logic        fabric_rst_n,
+  input  logic        cap_fb_valid,
+  input  logic        cap_pd_valid,
+  input  logic        link_in_valid,
+  input  logic [63:0] link_in_data,
+  input  logic        link_in_ready,
+  input  logic        link_out_valid,
+  input  logic [63:0] link_out_data
+);
+
+  localparam logic [7:0] SEL_REGISTERS = 8'd12;
+  localparam real FABRIC_PERIOD_NS = 2.0;
+  localparam real RESET_MIN_NS = 16.0;
+  localparam real CAPTURE_GUARD_NS = 20.0;
+
+  // Cut WRITE payload: addresses written in order, so that every prefix leaves its own register values
+  localparam int CUT_PAYLOAD = 6;
+  localparam int CUT_HELD_READS = 5;
+
+  // Bench copy of the configuration registers
+  logic [15:0] model_skip_fb;
+  logic [15:0] model_skip_pd;
+  logic [31:0] model_lambda;
+  int          read_tag;
+  int          update_length;
+
+  // Inbound transfers and fabric reset edges as seen at the ports
+  int          fabric_edges;
+  bit          recording;
+  int          accept_edges[$];
+  logic [63:0] accept_words[$];
+  int          shown_edges[$];
+  logic [63:0] shown_words[$];
+  int          reset_fall_edge;
+
+  // Cut WRITE outcomes by kind and by the distance of each word's edge from edge r
+  int          cut_written[4][8];
+  int          cut_lost[4][8];
+  int          cut_held[4];
+  realtime     last_valid_sample;
+
+  always @(posedge fabric_clk) begin
+    fabric_edges++;
+    if (recording && link_in_valid === 1'b1 && link_in_ready === 1'b1) begin
+      accept_edges.push_back(fabric_edges);
+      accept_words.push_back(link_in_data);
+    end
+    if (recording && link_out_valid === 1'b1) begin
+      shown_edges.push_back(fabric_edges);
+      shown_words.push_back(link_out_data);
+    end
+  end
+
+  always @(negedge fabric_rst_n)
+    reset_fall_edge = fabric_edges;
+
+  function automatic void start_recording();
+    accept_edges.delete();
+    accept_words.delete();
+    shown_edges.delete();
+    shown_words.delete();
+    recording = 1;
+  endfunction
+
+  always @(posedge compute_clk)
+    if (cap_fb_valid === 1'b1 || cap_pd_valid === 1'b1)
+      last_valid_sample = $realtime;
+
+  // Register model
+
+  function automatic void model_clear();
+    model_skip_fb = '0;
+    model_skip_pd = '0;
+    model_lambda = '0;
+  endfunction
+
+  function automatic void model_write(logic [15:0] address, logic [31:0] value);
+    case (address)
+      16'h0000: model_skip_fb = value[15:0];
+      16'h0001: model_skip_pd = value[15:0];
+      16'h0002: model_lambda = value;
+      default: ;
+    endcase
+  endfunction
+
+  function automatic logic [127:0] register_value(logic [15:0] address);
+    case (address)
+      16'h0000: return {112'h0, model_skip_fb};
+      16'h0001: return {112'h0, model_skip_pd};
+      16'h0002: return {96'h0, model_lambda};
+      default: return '0;
+    endcase
+  endfunction
+
+  // Commands
+
+  function automatic void write_pairs(logic [15:0] addresses[$], logic [31:0] values[$]);
+    logic [63:0] words[$];
+
+    words.push_back(host.header(host.OP_WRITE, addresses.size(), '0));
+    foreach (addresses[i]) begin
+      words.push_back(host.register_word(addresses[i], values[i]));
+      model_write(addresses[i], values[i]);
+    end
+    host.link.send(words);
+  endfunction
+
+  function automatic void write_case_registers();
+    write_pairs('{16'h0000, 16'h0001, 16'h0002}, '{32'(host.skip_fb), 32'(host.skip_pd), host.lambda});
+  endfunction
+
+  function automatic logic [47:0] register_argument(logic [15:0] address);
+    read_tag++;
+    return {SEL_REGISTERS, read_tag[23:0], address};
+  endfunction
+
+  function automatic void read_register(logic [15:0] address, string label);
+    logic [47:0] argument;
+
+    argument = register_argument(address);
+    host.read_word(SEL_REGISTERS, address, register_value(address), 1, label, argument[39:16]);
+  endfunction
+
+  function automatic void read_registers(string label);
+    for (int address = 0; address < 3; address++)
+      read_register(16'(address), $sformatf("%s, register %0d", label, address));
+  endfunction
+
+  // Expect BUSY with the flags that stand when it is queued
+  function automatic void read_refused(logic [7:0] select, int address, logic [7:0] flags, string label);
+    host.read_word(select, address, '0, 0, label, 24'hB05E);
+    host.expected[$].kind = host.EV_BUSY;
+    host.expected[$].check_flags = 1;
+    host.expected[$].flags = flags;
+  endfunction
+
+  task automatic take_reply(output dpda_tb_packet packet, input string label);
+    host.next_reply(packet, 4000);
+    if (packet == null)
+      host.fail($sformatf("%s: no reply", label));
+  endtask
+
+  function automatic bit is_read_data(dpda_tb_packet packet, logic [47:0] argument);
+    return packet != null && packet.head[63:56] == host.OUT_READ_DATA && packet.head[47:0] === argument;
+  endfunction
+
+  function automatic void check_register_reply(dpda_tb_packet packet, logic [47:0] argument, logic [127:0] value, string label);
+    if (packet == null)
+      return;
+    if (!is_read_data(packet, argument))
+      host.fail($sformatf("%s: expected READ_DATA %h, got %h", label, argument, packet.head));
+    else if (packet.data[0] !== value[63:0] || packet.data[1] !== value[127:64])
+      host.fail($sformatf("%s: read %h_%h, expected %h_%h", label, packet.data[1], packet.data[0], value[127:64], value[63:0]));
+  endfunction
+
+  // Reset with a register READ offered while the link is closed
+  task automatic reset_with_read(bit compute, bit fabric, logic [7:0] flags, string label);
+    host.clear_of_fabric_edge();
+    if (compute)
+      host.compute_rst_n = 0;
+    if (fabric)
+      host.fabric_rst_n = 0;
+    if (compute)
+      model_clear();
+    host.note($sformatf("%s: reset low for %0.1f ns", label, RESET_MIN_NS));
+    #(RESET_MIN_NS / 2.0);
+    read_register(16'h0002, $sformatf("%s, READ offered during the reset", label));
+    #(RESET_MIN_NS / 2.0);
+    host.clear_of_fabric_edge();
+    host.compute_rst_n = 1;
+    host.fabric_rst_n = 1;
+    host.wait_link_open();
+    host.check_replies();
+    read_registers(label);
+    host.status(label, 1, flags);
+    host.check_replies();
+  endtask
+
+  // Values, addresses and selects
+  task automatic readback_values();
+    logic [15:0]  addresses[$];
+    logic [7:0]   selects[$];
+    logic [47:0]  argument;
+    logic [127:0] value;
+
+    read_registers("after power-on");
+    host.check_replies();
+
+    // Bits above each register's width are written but not kept
+    write_pairs('{16'h0000, 16'h0001, 16'h0002}, '{32'h5A5A_C3A5, 32'hFFFF_1E69, 32'h4B3C_2D1E});
+    addresses = '{16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0004, 16'h00FF, 16'h0100, 16'h0102, 16'h8000, 16'h8002, 16'hFFFE, 16'hFFFF};
+    foreach (addresses[i])
+      read_register(addresses[i], $sformatf("register address %h", addresses[i]));
+
+    // Full argument echoed
+    host.read_word(SEL_REGISTERS, 16'h0002, register_value(16'h0002), 1, "register read with all tag bits set", 24'hFFFFFF);
+
+    // Selects above 12 read zero, also at the register addresses
+    selects = '{8'd13, 8'd14, 8'd15, 8'd28, 8'd140, 8'd255};
+    foreach (selects[i])
+      for (int address = 0; address < 3; address++)
+        host.read_word(selects[i], address, '0, 1, $sformatf("select %0d address %0d", selects[i], address), 24'h5E1EC0 + 24'(i));
+    host.check_replies();
+
+    // A READ with payload skips it, even where it looks like a register word
+    argument = register_argument(16'h0000);
+    host.link.send('{host.header(host.OP_READ, 1, argument), host.register_word(16'h0000, 32'h0000_7777)});
+    value = register_value(16'h0000);
+    host.expected.push_back('{kind: host.OUT_READ_DATA, argument: argument, check_data: 1, word0: value[63:0],
+                              word1: value[127:64], check_flags: 0, flags: 8'h00});
+    host.expected_label.push_back("register READ with a payload word");
+    read_register(16'h0000, "register 0 after the READ with payload");
+    host.check_replies();
+    host.note("register values, addresses and selects checked");
+  endtask
+
+  // WRITE and READ back to back, in both orders
+  task automatic readback_order();
+    logic [15:0] address;
+    logic [15:0] addresses[$];
+    logic [31:0] values[$];
+    int          count;
+
+    write_pairs('{16'h0002, 16'h0000}, '{32'h1111_2222, 32'h0000_3333});
+    read_register(16'h0002, "READ right after a WRITE");
+    read_register(16'h0000, "second READ after a WRITE");
+    write_pairs('{16'h0002}, '{32'h4444_5555});
+    read_register(16'h0002, "READ between two WRITEs");
+    write_pairs('{16'h0001, 16'h0001, 16'hFFFF, 16'h0003}, '{32'h0000_6666, 32'h0000_7777, 32'hDEAD_BEEF, 32'hFEED_F00D});
+    read_register(16'h0001, "READ after a WRITE to one register twice");
+    read_register(16'h0002, "READ after a WRITE to unused addresses");
+    host.check_replies();
+
+    // Replies keep the order of their commands
+    host.status("order: STATUS", 1, 8'h00);
+    read_register(16'h0000, "order: register 0");
+    host.link.send('{host.header(8'h09, 0, '0)});
+    host.expect_status_reply(host.EV_BAD_COMMAND, "order: opcode 0x09");
+    host.read_word(host.SEL_FEEDBACK, 5, '0, 0, "order: feedback memory READ");
+    read_register(16'h0002, "order: register 2");
+    host.send_command(host.OP_UPDATE);
+    host.expect_status_reply(host.EV_NO_CAPTURE, "order: UPDATE with no capture");
+    host.read_word(8'd13, 1, '0, 1, "order: select 13");
+    read_register(16'h0001, "order: register 1");
+    host.status("order: last STATUS", 1, 8'h00);
+    host.check_replies();
+
+    // Random WRITEs and READs under link gaps and stalls
+    host.link.in_gap_pct = 20 + host.random_below(30);
+    host.link.out_stall_pct = 20 + host.random_below(30);
+    for (int i = 0; i < 60; i++) begin
+      if (host.random_below(2) == 0) begin
+        addresses.delete();
+        values.delete();
+        count = 1 + host.random_below(4);
+        for (int j = 0; j < count; j++) begin
+          address = host.random_below(5) == 4 ? 16'hFFFF : 16'(host.random_below(4));
+          addresses.push_back(address);
+          values.push_back(host.link.next_random());
+        end
+        write_pairs(addresses, values);
+      end else begin
+        read_register(16'(host.random_below(4)), $sformatf("random sequence step %0d", i));
+      end
+    end
+    host.check_replies();
+    host.link.in_gap_pct = 0;
+    host.link.out_stall_pct = 0;
+    host.note("WRITE and READ order checked");
+  endtask
+
+  // Feed the case samples from the next compute edge
+  function automatic void feed_case_samples();
+    host.feedback.gap_pct = 0;
+    host.output_stream.gap_pct = 0;
+    host.feedback.started = 0;
+    host.output_stream.follow = 1;
+    for (int n = 0; n < host.skip_fb + 2048; n++)
+      host.feedback.samples.push_back(host.fb_samples[n]);
+    for (int n = 0; n < host.skip_pd + 2048; n++)
+      host.output_stream.samples.push_back(host.pd_samples[n]);
+  endfunction
+
+  // Capture armed without samples, then running
+  task automatic capture_states();
+    realtime     accepted;
+    logic [7:0]  running;
+
+    host.feedback.junk = 0;
+    host.output_stream.junk = 0;
+    host.load_case("pa_nominal");
+    write_case_registers();
+    host.compute_cycles(2);
+    host.send_command(host.OP_CAPTURE);
+    host.wait_sent(accepted);
+    host.wait_until(accepted + CAPTURE_GUARD_NS);
+    running = host.FLAG_CAPTURE_RUNNING;
+
+    // Armed and waiting for samples
+    host.status("capture armed", 1, running);
+    read_registers("capture armed");
+    read_refused(host.SEL_FEEDBACK, 0, running, "feedback READ while armed");
+    read_refused(host.SEL_CORR, 1, running, "correlation READ while armed");
+    read_refused(8'd11, 2, running, "head/tail READ while armed");
+    read_refused(8'd13, 2, running, "select 13 READ while armed");
+    read_refused(8'd255, 0, running, "select 255 READ while armed");
+    read_register(16'h0003, "register address 3 while armed");
+    write_pairs('{16'h0002}, '{32'h3DCC_CCCD});
+    read_register(16'h0002, "LAMBDA written while armed");
+    host.check_replies();
+    host.fabric_cycles(300);
+    host.status("capture still armed", 1, running);
+    host.check_replies();
+
+    // A fabric reset leaves the capture waiting and the registers kept
+    reset_with_read(0, 1, running, "fabric reset while armed");
+    host.status("capture armed after fabric reset", 1, running);
+    read_refused(host.SEL_OUTPUT, 3, running, "output READ after fabric reset while armed");
+    host.check_replies();
+
+    // Samples flowing
+    feed_case_samples();
+    host.compute_cycles(300);
+    read_registers("capture running");
+    read_refused(host.SEL_FEEDBACK, 4, running, "feedback READ while the capture runs");
+    read_register(16'h0000, "register 0 while the capture runs");
+    host.status("capture running", 1, running);
+    host.check_replies();
+    host.expect_capture_done(4 * 2048, "CAPTURE_DONE after the armed checks");
+    host.status("capture stored", 1, host.FLAG_CAPTURE_STORED);
+    host.read_streams(4);
+    host.check_replies();
+    host.note("capture states checked");
+  endtask
+
+  // One capture whose last sample lands a set time ahead of a register READ
+  task automatic capture_end_step(real ahead_ns, string label, output bit served, output real measured_ns);
+    realtime       accepted;
+    realtime       edge_time;
+    realtime       arrival;
+    int            stream_cycles;
+    real           period;
+    dpda_tb_packet packet;
+    logic [47:0]   first_argument;
+    logic [47:0]   memory_argument;
+    logic [47:0]   second_argument;
+    logic [127:0]  stored;
+    logic [7:0]    running;
+    int            first_accept;
+
+    served = 0;
+    measured_ns = 0.0;
+    period = host.compute_period_ns;
+    running = host.FLAG_CAPTURE_RUNNING | (host.coeffs_valid ? host.FLAG_COEFFS_VALID : 8'h00);
+    host.send_command(host.OP_CAPTURE);
+    host.wait_sent(accepted);
+    host.wait_until(accepted + CAPTURE_GUARD_NS);
+
+    // Start the streams so that the last sample comes ahead_ns before the fabric edge that takes the READ
+    stream_cycles = (host.skip_fb > host.skip_pd ? host.skip_fb : host.skip_pd) + 2048;
+    @(posedge fabric_clk);
+    edge_time = $realtime;
+    arrival = edge_time + FABRIC_PERIOD_NS * $ceil(((stream_cycles + 8) * period + 12.0) / FABRIC_PERIOD_NS);
+    host.wait_until(arrival - ahead_ns - (stream_cycles + 0.5) * period);
+    @(posedge compute_clk);
+    feed_case_samples();
+
+    // Register READ, memory READ, register READ and STATUS, back to back
+    host.wait_until(arrival - FABRIC_PERIOD_NS + 0.05);
+    first_argument = register_argument(16'h0000);
+    memory_argument = {host.SEL_FEEDBACK, 24'hCA9, 16'd9};
+    second_argument = register_argument(16'h0002);
+    start_recording();
+    first_accept = fabric_edges + 1;
+    host.link.send('{host.header(host.OP_READ, 0, first_argument), host.header(host.OP_READ, 0, memory_argument),
+                     host.header(host.OP_READ, 0, second_argument), host.header(host.OP_STATUS, 0, '0)});
+    host.expect_capture_done(3 * stream_cycles, label);
+    recording = 0;
+    measured_ns = arrival - last_valid_sample;
+    if (accept_edges.size() == 0 || accept_edges[0] != first_accept)
+      host.fail($sformatf("%s: READ not taken at the planned fabric edge", label));
+
+    take_reply(packet, label);
+    check_register_reply(packet, first_argument, register_value(16'h0000), $sformatf("%s, first register READ", label));
+    take_reply(packet, label);
+    stored = host.stream_word(host.fb_samples[host.skip_fb + 9]);
+    if (is_read_data(packet, memory_argument)) begin
+      served = 1;
+      if (packet.data[0] !== stored[63:0] || packet.data[1] !== stored[127:64])
+        host.fail($sformatf("%s: memory READ gave %h_%h", label, packet.data[1], packet.data[0]));
+    end else if (packet != null && !(host.is_status(packet, host.EV_BUSY) && packet.head[39:32] == running)) begin
+      host.fail($sformatf("%s: memory READ answered with %h, expected data or BUSY with flags %h", label, packet.head, running));
+    end
+    take_reply(packet, label);
+    check_register_reply(packet, second_argument, register_value(16'h0002), $sformatf("%s, second register READ", label));
+    take_reply(packet, label);
+    if (packet != null && !host.is_status(packet, host.EV_STATUS_REPLY))
+      host.fail($sformatf("%s: expected STATUS_REPLY, got %h", label, packet.head));
+    else if (packet != null && served && packet.head[39:32] != host.capture_done_flags())
+      host.fail($sformatf("%s: STATUS after a served memory READ has flags %h", label, packet.head[39:32]));
+  endtask
+
+  // Sweep the READ across the cycles around the CAPTURE_DONE queueing
+  task automatic capture_end_sweep(int steps, real first_ns, real step_ns);
+    bit    served;
+    real   measured;
+    int    busy_count;
+    int    served_count;
+    real   last_busy;
+    real   first_served;
+
+    busy_count = 0;
+    served_count = 0;
+    last_busy = -1.0e9;
+    first_served = 1.0e9;
+    for (int step = 0; step < steps; step++) begin
+      capture_end_step(first_ns + step * step_ns, $sformatf("capture end sweep step %0d", step), served, measured);
+      host.note($sformatf("sweep step %0d: READ %0.3f ns after the last sample, memory READ %s", step, measured, served ? "served" : "refused"));
+      if (served) begin
+        served_count++;
+        if (measured < first_served)
+          first_served = measured;
+      end else begin
+        busy_count++;
+        if (measured > last_busy)
+          last_busy = measured;
+      end
+    end
+    host.note($sformatf("capture end sweep: memory READ refused in %0d steps (READ up to %0.3f ns after the last sample), served in %0d (from %0.3f ns)",
+                        busy_count, last_busy, served_count, first_served));
+    if (busy_count == 0 || served_count == 0)
+      host.fail("capture end sweep did not cross the CAPTURE_DONE queueing");
+  endtask
+
+  // Update running, then its COEFFS held with register READs behind it
+  task automatic update_during();
+    realtime       accepted;
+    logic [7:0]    running;
+    int            waited;
+    int            taken_before;
+    realtime       done_time;
+    logic [127:0]  coefficient;
+
+    write_case_registers();
+    read_registers("before the update");
+    host.check_replies();
+    host.start_update(accepted);
+    running = host.FLAG_CAPTURE_STORED | host.FLAG_UPDATE_RUNNING;
+    host.status("update running", 1, running);
+    read_registers("update running");
+    read_refused(host.SEL_CORR, 0, running, "correlation READ during the update");
+    read_refused(host.SEL_MATRIX + 2, 17, running, "matrix READ during the update");
+    read_refused(host.SEL_FEEDBACK, 1, running, "feedback READ during the update");
+    write_pairs('{16'h0000, 16'h0001, 16'h0002}, '{32'h0000_0102, 32'h0000_0304, 32'h3F80_0000});
+    read_registers("written during the update");
+    host.check_replies();
+
+    // Hold the outbound link after ten COEFFS payload words
+    host.link.out_credit = 0;
+    host.link.out_hold = 1;
+    waited = 0;
+    while (!(host.link.shown_valid && host.link.shown_word[63:56] == host.OUT_COEFFS) && waited < 2 * host.UPDATE_BOUND) begin
+      host.fabric_cycles(1);
+      waited++;
+    end
+    taken_before = host.link.rx_words;
+    host.link.out_credit = 11;
+    waited = 0;
+    while (host.link.rx_words < taken_before + 11 && waited < 200) begin
+      host.fabric_cycles(1);
+      waited++;
+    end
+    host.status("STATUS while COEFFS is unsent", 1, host.FLAG_CAPTURE_STORED | host.FLAG_COEFFS_VALID | host.FLAG_COEFFS_UNSENT);
+    write_pairs('{16'h0002}, '{32'h4049_0FDB});
+    read_register(16'h0002, "register READ while COEFFS is unsent");
+    coefficient = {64'h0, host.expect_coef[0]};
+    host.read_word(host.SEL_MATRIX, 16, coefficient, 1, "c[0] READ while COEFFS is unsent");
+    read_register(16'h0000, "second register READ while COEFFS is unsent");
+    host.fabric_cycles(600);
+    host.link.out_hold = 0;
+
+    // The held replies come after COEFFS and its UPDATE_DONE
+    waited = 0;
+    while (host.link.replies.size() < 4 && waited < 400) begin
+      host.fabric_cycles(1);
+      waited++;
+    end
+    done_time = 0.0;
+    foreach (host.link.events[i])
+      if (host.is_status(host.link.events[i], host.EV_UPDATE_DONE)) begin
+        done_time = host.link.events[i].end_time;
+        update_length = host.link.events[i].head[23:0];
+      end
+    if (done_time == 0.0)
+      host.fail("no UPDATE_DONE ahead of the replies held behind COEFFS");
+    foreach (host.link.replies[i])
+      if (host.link.replies[i].shown_time < done_time)
+        host.fail($sformatf("reply %h shown at %0.3f ns, before UPDATE_DONE ended at %0.3f ns",
+                            host.link.replies[i].head, host.link.replies[i].shown_time, done_time));
+    host.finish_update_success(accepted);
+    host.check_replies();
+    host.note($sformatf("update of %0d cycles: register READs served while it ran and after its COEFFS", update_length));
+  endtask
+
+  // Register READs, memory READs and STATUS in a burst across the end of an update
+  task automatic update_end_burst(int lead_cycles, int delay_cycles, int elements, string label);
+    realtime       accepted;
+    dpda_tb_packet packet;
+    logic [47:0]   arguments[$];
+    logic [127:0]  values[$];
+    logic [31:0]   value;
+    logic [7:0]    running;
+    logic [7:0]    unsent;
+    logic [7:0]    valid;
+    logic [7:0]    flags;
+    logic [127:0]  coefficient;
+    int            stage;
+    int            busy_count;
+    int            served_count;
+    string         step;
+
+    write_case_registers();
+    read_registers($sformatf("%s, before the update", label));
+    host.check_replies();
+    host.fabric_cycles(delay_cycles);
+    host.start_update(accepted);
+    host.wait_until(accepted + (update_length - lead_cycles) * host.compute_period_ns);
+
+    // Each element: WRITE LAMBDA, READ it back, then a memory READ or a STATUS
+    for (int i = 0; i < elements; i++) begin
+      value = {8'h3E, 8'(i), 16'hA5A5};
+      write_pairs('{16'h0002}, '{value});
+      arguments.push_back(register_argument(16'h0002));
+      values.push_back(register_value(16'h0002));
+      host.send_command(host.OP_READ, arguments[$]);
+      if (i % 2 == 0)
+        host.send_command(host.OP_READ, {host.SEL_MATRIX, 24'(i), 16'd16});
+      else
+        host.send_command(host.OP_STATUS);
+    end
+
+    running = host.FLAG_CAPTURE_STORED | host.FLAG_UPDATE_RUNNING;
+    unsent = host.FLAG_CAPTURE_STORED | host.FLAG_COEFFS_VALID | host.FLAG_COEFFS_UNSENT;
+    valid = host.FLAG_CAPTURE_STORED | host.FLAG_COEFFS_VALID;
+    coefficient = {64'h0, host.expect_coef[0]};
+    stage = 0;
+    busy_count = 0;
+    served_count = 0;
+    for (int i = 0; i < elements; i++) begin
+      step = $sformatf("%s, element %0d", label, i);
+      take_reply(packet, step);
+      check_register_reply(packet, arguments[i], values[i], step);
+      take_reply(packet, step);
+      if (packet == null)
+        break;
+      if (i % 2 == 0) begin
+        if (is_read_data(packet, {host.SEL_MATRIX, 24'(i), 16'd16})) begin
+          served_count++;
+          stage = stage < 1 ? 1 : stage;
+          if (packet.data[0] !== coefficient[63:0] || packet.data[1] !== coefficient[127:64])
+            host.fail($sformatf("%s: c[0] READ gave %h_%h", step, packet.data[1], packet.data[0]));
+        end else if (host.is_status(packet, host.EV_BUSY) && packet.head[39:32] == running) begin
+          busy_count++;
+          if (stage != 0)
+            host.fail($sformatf("%s: memory READ refused after the update ended", step));
+        end else begin
+          host.fail($sformatf("%s: memory READ answered with %h", step, packet.head));
+        end
+      end else begin
+        flags = packet.head[39:32];
+        if (!host.is_status(packet, host.EV_STATUS_REPLY) || !(flags == running || flags == unsent || flags == valid))
+          host.fail($sformatf("%s: STATUS answered with %h", step, packet.head));
+        else if ((flags == running && stage > 0) || (flags == unsent && stage > 1))
+          host.fail($sformatf("%s: STATUS flags %h after the update ended", step, flags));
+        else
+          stage = flags == running ? 0 : (flags == unsent ? 1 : 2);
+      end
+    end
+    host.finish_update_success(accepted);
+    host.note($sformatf("%s: memory READ refused %0d times, then served %0d times", label, busy_count, served_count));
+    if (busy_count == 0 || served_count == 0)
+      host.fail($sformatf("%s did not straddle the end of the update", label));
+    read_registers($sformatf("%s, after the update", label));
+    host.check_replies();
+  endtask
+
+  task automatic test_readback();
+    host.seed(dpda_tb.seed_value);
+    host.power_on(host.random_below(2000) / 1000.0);
+    host.case_name = "readback";
+    model_clear();
+    host.status("after power-on", 1, 8'h00);
+    host.check_replies();
+
+    readback_values();
+    readback_order();
+
+    // Resets alone and together
+    reset_with_read(0, 1, 8'h00, "fabric reset alone");
+    reset_with_read(1, 0, 8'h00, "compute reset alone");
+    write_pairs('{16'h0000, 16'h0001, 16'h0002}, '{32'h0000_0ACE, 32'h0000_0BED, 32'h3F00_0000});
+    read_registers("written after the compute reset");
+    host.check_replies();
+    reset_with_read(1, 1, 8'h00, "both resets");
+
+    capture_states();
+    capture_end_sweep(68, -18.0, 0.25);
+    update_during();
+
+    // Leads and delays put a register READ in the cycle that queues the result, and one and
+    // three cycles ahead of it, with this entry's seed
+    update_end_burst(63, 0, 14, "first burst");
+    update_end_burst(65, 1, 14, "second burst");
+    update_end_burst(66, 2, 14, "third burst");
+  endtask
+
+  function automatic int accepted_by(int payload_edges[$], int edge_index);
+    int count;
+
+    count = 0;
+    foreach (payload_edges[i])
+      if (payload_edges[i] <= edge_index)
+        count++;
+    return count;
+  endfunction
+
+  // Read the three registers and return their values
+  task automatic read_back(output logic [31:0] values[3], input string label);
+    logic [47:0]   arguments[3];
+    dpda_tb_packet packet;
+
+    for (int address = 0; address < 3; address++) begin
+      arguments[address] = register_argument(16'(address));
+      host.send_command(host.OP_READ, arguments[address]);
+    end
+    for (int address = 0; address < 3; address++) begin
+      values[address] = 'x;
+      take_reply(packet, label);
+      if (packet == null)
+        return;
+      if (!is_read_data(packet, arguments[address]))
+        host.fail($sformatf("%s: expected READ_DATA %h, got %h", label, arguments[address], packet.head));
+      else if (packet.data[1] !== 64'h0 || packet.data[0][63:32] !== 32'h0 || (address < 2 && packet.data[0][31:16] !== 16'h0))
+        host.fail($sformatf("%s: register %0d read %h_%h, bits beyond its width set", label, address, packet.data[1], packet.data[0]));
+      else
+        values[address] = packet.data[0][31:0];
+    end
+  endtask
+
+  // One WRITE cut by a fabric reset that falls offset_ns after the edge that takes its header
+  // Kind 0 has no reply pending, kind 1 a register READ just ahead with link_out free. Kind 2 has
+  // register READs ahead held by link_out_ready low, and kind 3 the same released four fabric cycles before the WRITE.
+  task automatic cut_write_run(int kind, int run_index, real offset_ns, string label);
+    logic [15:0]   addresses[CUT_PAYLOAD];
+    logic [31:0]   values[CUT_PAYLOAD];
+    logic [31:0]   base[3];
+    logic [31:0]   state[3];
+    logic [31:0]   read[3];
+    logic [47:0]   ahead[$];
+    logic [63:0]   words[$];
+    logic [63:0]   write_header;
+    logic [63:0]   reply_header;
+    int            payload_edges[$];
+    dpda_tb_packet packet;
+    realtime       header_time;
+    int            header_edge;
+    int            edge_r;
+    int            low;
+    int            high;
+    int            written;
+    int            index;
+    int            distance;
+    bit            held;
+    bit            seen;
+
+    // Known values before the cut
+    base[0] = {16'h0, 4'hA, 4'(kind), 8'(run_index)};
+    base[1] = {16'h0, 4'hB, 4'(kind), 8'(run_index)};
+    base[2] = {8'hB2, 8'(kind), 16'(run_index)};
+    write_pairs('{16'h0000, 16'h0001, 16'h0002}, '{base[0], base[1], base[2]});
+    read_registers($sformatf("%s, before the cut", label));
+    host.check_replies();
+
+    // Register READs held behind link_out_ready low
+    if (kind >= 2) begin
+      host.link.out_credit = 0;
+      host.link.out_hold = 1;
+      for (int i = 0; i < CUT_HELD_READS; i++) begin
+        ahead.push_back(register_argument(16'(i % 3)));
+        host.send_command(host.OP_READ, ahead[$]);
+      end
+      host.fabric_cycles(40);
+    end
+    if (kind == 3) begin
+      host.link.out_hold = 0;
+      host.fabric_cycles(4);
+    end
+
+    // Queue the WRITE right after a fabric edge, so that its words go on consecutive edges
+    @(posedge fabric_clk);
+    #(0.05);
+    start_recording();
+    header_edge = fabric_edges + 1;
+    if (kind == 1) begin
+      ahead.push_back(register_argument(16'h0002));
+      host.send_command(host.OP_READ, ahead[$]);
+      header_edge++;
+    end
+    header_time = $realtime - 0.05 + FABRIC_PERIOD_NS * (header_edge - fabric_edges);
+    write_header = host.header(host.OP_WRITE, CUT_PAYLOAD, '0);
+    words.push_back(write_header);
+    for (int i = 0; i < CUT_PAYLOAD; i++) begin
+      addresses[i] = 16'(i % 3);
+      values[i] = i % 3 == 2 ? {8'hC0 + 8'(i), 8'(kind), 16'(run_index)} : {16'h0, 4'(i), 4'(kind), 8'(run_index)};
+      words.push_back(host.register_word(addresses[i], values[i]));
+    end
+    host.link.send(words);
+
+    host.wait_until(header_time + offset_ns);
+    host.fabric_rst_n = 0;
+    #(RESET_MIN_NS);
+    recording = 0;
+    host.link.tx_word.delete();
+    host.link.tx_head.delete();
+    host.clear_of_fabric_edge();
+    host.fabric_rst_n = 1;
+    host.link.out_hold = 0;
+    host.wait_link_open();
+    host.fabric_cycles(40);
+
+    // Replies to the READs ahead may come, in order and with the values before the cut
+    index = 0;
+    while (host.link.replies.size() > 0) begin
+      packet = host.link.replies.pop_front();
+      while (index < ahead.size() && !is_read_data(packet, ahead[index]))
+        index++;
+      if (index == ahead.size()) begin
+        host.fail($sformatf("%s: unexpected reply %h after the reset", label, packet.head));
+        break;
+      end
+      if (packet.data[0] !== {32'h0, base[ahead[index][1:0]]} || packet.data[1] !== 64'h0)
+        host.fail($sformatf("%s: READ ahead of the WRITE gave %h_%h", label, packet.data[1], packet.data[0]));
+      index++;
+    end
+
+    // Payload words as accepted at the port
+    index = -1;
+    foreach (accept_words[i])
+      if (accept_words[i] === write_header && index < 0)
+        index = i;
+    if (index >= 0)
+      for (int i = index + 1; i < accept_words.size() && i <= index + CUT_PAYLOAD; i++)
+        payload_edges.push_back(accept_edges[i]);
+    if (index >= 0 && accept_edges[index] != header_edge)
+      host.fail($sformatf("%s: WRITE header taken at edge %0d, planned at %0d", label, accept_edges[index], header_edge));
+
+    // Allowed prefixes from the interface's rule
+    edge_r = reset_fall_edge + 1;
+    held = 0;
+    if (ahead.size() > 0) begin
+      reply_header = {host.OUT_READ_DATA, 8'd2, ahead[$]};
+      seen = 0;
+      foreach (shown_words[i])
+        if (shown_words[i] === reply_header && shown_edges[i] < edge_r)
+          seen = 1;
+      held = !seen;
+    end
+    if (held)
+      cut_held[kind]++;
+    high = accepted_by(payload_edges, edge_r - 2);
+    low = held ? 0 : accepted_by(payload_edges, edge_r - 4);
+
+    // Find the prefix that the registers show
+    read_back(read, label);
+    written = -1;
+    state = base;
+    for (int k = 0; k <= CUT_PAYLOAD && written < 0; k++) begin
+      if (k > 0)
+        state[addresses[k - 1]] = values[k - 1];
+      if (read[0] === state[0] && read[1] === state[1] && read[2] === state[2])
+        written = k;
+    end
+    if (written < 0)
+      host.fail($sformatf("%s: registers %h %h %h are no prefix of the WRITE", label, read[0], read[1], read[2]));
+    else if (written < low || written > high)
+      host.fail($sformatf("%s: %0d payload words written, the rule allows %0d to %0d (edge r %0d, payload at %p, %s)",
+                          label, written, low, high, edge_r, payload_edges, held ? "held" : "not held"));
+    for (int address = 0; address < 3; address++)
+      model_write(16'(address), read[address]);
+
+    // Tally each word by its distance from edge r
+    foreach (payload_edges[i]) begin
+      distance = edge_r - payload_edges[i];
+      distance = distance > 7 ? 7 : (distance < 0 ? 0 : distance);
+      if (written > i)
+        cut_written[kind][distance]++;
+      else
+        cut_lost[kind][distance]++;
+    end
+  endtask
+
+  task automatic cut_write_sweep(int kind, real step_ns, string label);
+    int    steps;
+    real   offset;
+    string line;
+
+    steps = int'((2.0 * (CUT_PAYLOAD + 6)) / step_ns);
+    for (int step = 0; step < steps; step++) begin
+      offset = -FABRIC_PERIOD_NS + step_ns / 2.0 + step * step_ns;
+      cut_write_run(kind, step, offset, $sformatf("%s, fall %0.2f ns after the header edge", label, offset));
+    end
+    line = "";
+    for (int distance = 1; distance < 8; distance++)
+      line = {line, $sformatf(" r-a=%0d%s %0d/%0d", distance, distance == 7 ? "+" : "", cut_written[kind][distance], cut_lost[kind][distance])};
+    host.note($sformatf("%s: %0d falls, %0d with a reply pending, words written/lost by edge:%s", label, steps, cut_held[kind], line));
+  endtask
+
+  task automatic test_cut_write();
+    host.seed(dpda_tb.seed_value);
+    host.power_on(host.random_below(2000) / 1000.0);
+    host.case_name = "cut_write";
+    model_clear();
+    host.status("after power-on", 1, 8'h00);
+    read_registers("after power-on");
+    host.check_replies();
+
+    cut_write_sweep(0, 0.1, "cut WRITE");
+    cut_write_sweep(1, 0.1, "cut WRITE behind a READ");
+    cut_write_sweep(2, 0.1, "cut WRITE behind held READs");
+    cut_write_sweep(3, 0.1, "cut WRITE behind READs released four cycles before it");
+    host.status("after the cut WRITE sweeps", 1, 8'h00);
+    read_registers("after the cut WRITE sweeps");
+    host.check_replies();
+  endtask
+
+  task automatic run(string name);
+    if (name == "readback")
+      test_readback();
+    else
+      test_cut_write();
+  endtask
+
+  initial begin
+    model_clear();
+    read_tag = 0;
+    update_length = 0;
+    fabric_edges = 0;
+    recording = 0;
+    reset_fall_edge = 0;
+    foreach (cut_held[kind]) begin
+      cut_held[kind] = 0;
+      for (int distance = 0; distance < 8; distance++) begin
+        cut_written[kind][distance] = 0;
+        cut_lost[kind][distance] = 0;
+      end
+    end
+    last_valid_sample = 0.0;
+  end
+
+endmodule
