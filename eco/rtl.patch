--- a/rtl/dpda_control.sv
+++ b/rtl/dpda_control.sv
@@ -161,6 +161,10 @@
   logic [3:0]      response_select;
   logic [127:0]    response_data;
 
+  // Register read-back
+  logic            read_registers;
+  logic [31:0]     register_word;
+
   // Status flags
   assign coeffs_unsent = update_slot_valid & update_slot_coeffs;
   assign busy_running = capture_running | update_running;
@@ -170,6 +174,7 @@
   assign header_present = in_valid && (payload_remaining == 8'd0) && !read_waiting;
   assign opcode = in_data[63:56];
   assign reply_free = !reply_valid;
+  assign read_registers = (in_data[47:40] == 8'd12);
 
   always_comb begin
     accept_header = 1'b0;
@@ -208,7 +213,7 @@
           end
         end
         OP_READ: begin
-          if (busy_running) begin
+          if (busy_running && !read_registers) begin
             accept_header = reply_free;
             queue_reply = reply_free;
             reply_event = EVENT_BUSY;
@@ -262,6 +267,17 @@
     end
   end
 
+  // Select the register that a READ of select 12 returns
+  always_comb begin
+    register_word = 32'd0;
+    case (in_data[15:0])
+      16'h0000: register_word = {16'd0, skip_fb};
+      16'h0001: register_word = {16'd0, skip_pd};
+      16'h0002: register_word = lambda_register;
+      default: ;
+    endcase
+  end
+
   // Hold the decoder while a READ fetches its word
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -288,9 +304,14 @@
       end else if (start_read) begin
         reply_is_read <= 1'b1;
         reply_header <= {8'h83, 8'd2, in_data[47:0]};
+        reply_data[31:0] <= register_word;
       end else if (read_waiting && response_ready && response_for_read) begin
         reply_valid <= 1'b1;
-        reply_data <= response_data;
+        reply_data[127:32] <= response_data[127:32];
+        // Keep the register word taken when the READ was accepted
+        if (response_select != 4'd12) begin
+          reply_data[31:0] <= response_data[31:0];
+        end
       end else if ((engine_finish || engine_abandon) && active_slot == SLOT_REPLY) begin
         reply_valid <= 1'b0;
       end
