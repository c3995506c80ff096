// Command decoder, sequencer and outbound packets
module dpda_control (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  link_open,
  input  logic                  in_valid,
  input  logic [63:0]           in_data,
  output logic                  in_pop,
  input  logic                  out_ready,
  output logic                  out_push,
  output logic [63:0]           out_data,

  output logic                  capture_start,
  input  logic                  capture_done,
  output logic [15:0]           skip_fb,
  output logic [15:0]           skip_pd,
  output logic                  basis_start,
  input  logic                  basis_done,
  output logic                  correlator_start,
  input  logic                  correlator_done,
  output logic                  fill_start,
  input  logic                  fill_done,
  output logic                  solver_start,
  input  logic                  solver_done,
  input  logic                  pivot_error,
  input  logic [4:0]            pivot_index,
  output logic [31:0]           lambda,

  output logic [4:0]            stream_ce,
  output logic [4:0]            stream_we,
  output logic [4:0][10:0]      stream_addr,
  output logic [4:0][38:0]      stream_wdata,
  input  logic [4:0][38:0]      stream_rdata,
  output logic                  corr_ce,
  output logic                  corr_we,
  output logic [7:0]            corr_addr,
  output logic [127:0]          corr_wdata,
  input  logic [127:0]          corr_rdata,
  output logic [1:0]            ht_ce,
  output logic [1:0]            ht_we,
  output logic [1:0][6:0]       ht_addr,
  output logic [1:0][63:0]      ht_wdata,
  input  logic [1:0][63:0]      ht_rdata,
  output logic [3:0]            mat_ce,
  output logic [3:0]            mat_we,
  output logic [3:0][7:0]       mat_addr,
  output logic [3:0][63:0]      mat_wdata,
  input  logic [3:0][63:0]      mat_rdata
);

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_CAPTURE = 8'h02;
  localparam logic [7:0] OP_UPDATE = 8'h03;
  localparam logic [7:0] OP_READ = 8'h04;
  localparam logic [7:0] OP_STATUS = 8'h05;

  localparam logic [7:0] EVENT_STATUS_REPLY = 8'h00;
  localparam logic [7:0] EVENT_CAPTURE_DONE = 8'h01;
  localparam logic [7:0] EVENT_UPDATE_DONE = 8'h02;
  localparam logic [7:0] EVENT_PIVOT_ERROR = 8'h03;
  localparam logic [7:0] EVENT_BUSY = 8'h04;
  localparam logic [7:0] EVENT_NO_CAPTURE = 8'h05;
  localparam logic [7:0] EVENT_BAD_COMMAND = 8'h06;

  localparam logic [63:0] COEFFS_HEADER = {8'h82, 8'd32, 48'd0};

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_BASIS,
    SEQ_CORRELATE,
    SEQ_FILL,
    SEQ_SOLVE,
    SEQ_RESULT
  } sequence_state_t;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_SEND,
    ENGINE_FETCH
  } engine_state_t;

  typedef enum logic [1:0] {
    SLOT_UPDATE,
    SLOT_CAPTURE,
    SLOT_REPLY
  } slot_t;

  function automatic logic [63:0] status_word(input logic [7:0] event_code, input logic [4:0] flags,
                                              input logic [4:0] pivot, input logic [23:0] cycles);
    return {8'h81, 8'h00, event_code, 3'b000, flags, 3'b000, pivot, cycles};
  endfunction

  // Registers and flags
  logic [31:0]     lambda_register;
  logic            capture_running;
  logic            capture_stored;
  logic            capture_complete;
  logic            update_running;
  logic            coeffs_valid;
  logic            coeffs_unsent;
  logic            busy_running;
  logic [4:0]      flags;

  // Decoder
  logic [7:0]      payload_remaining;
  logic            payload_write;
  logic            header_present;
  logic [7:0]      opcode;
  logic            reply_free;
  logic            accept_header;
  logic            queue_reply;
  logic [7:0]      reply_event;
  logic            start_capture_command;
  logic            start_update_command;
  logic            start_read;
  logic            read_waiting;

  // Pending packets
  logic            reply_valid;
  logic            reply_is_read;
  logic [63:0]     reply_header;
  logic [127:0]    reply_data;
  logic            capture_slot_valid;
  logic [4:0]      capture_slot_flags;
  logic            update_slot_valid;
  logic            update_slot_coeffs;
  logic [4:0]      update_slot_flags;
  logic [4:0]      update_slot_pivot;
  logic [23:0]     update_slot_cycles;
  logic            queue_capture;
  logic            queue_update;

  // Sequencer
  sequence_state_t sequence_state;
  logic [23:0]     cycle_count;
  logic            result_pivot_error;
  logic [4:0]      result_pivot_index;
  logic [23:0]     result_cycles;

  // Outbound engine
  engine_state_t   engine_state;
  slot_t           active_slot;
  logic [5:0]      word_index;
  logic            out_word_valid;
  logic [63:0]     out_word;
  logic            push;
  logic            engine_last;
  logic            engine_finish;
  logic            engine_abandon;

  // Memory read path
  logic            request_valid;
  logic [3:0]      request_select;
  logic [15:0]     request_address;
  logic            access_pending;
  logic            response_ready;
  logic            access_for_read;
  logic            response_for_read;
  logic [3:0]      access_select;
  logic [3:0]      response_select;
  logic [127:0]    response_data;

  // Status flags
  assign coeffs_unsent = update_slot_valid & update_slot_coeffs;
  assign busy_running = capture_running | update_running;
  assign flags = {coeffs_unsent, coeffs_valid, update_running, capture_stored, capture_running};

  // Decode the head word of the inbound FIFO
  assign header_present = in_valid && (payload_remaining == 8'd0) && !read_waiting;
  assign opcode = in_data[63:56];
  assign reply_free = !reply_valid;

  always_comb begin
    accept_header = 1'b0;
    queue_reply = 1'b0;
    reply_event = EVENT_STATUS_REPLY;
    start_capture_command = 1'b0;
    start_update_command = 1'b0;
    start_read = 1'b0;
    if (header_present) begin
      case (opcode)
        OP_WRITE: begin
          accept_header = 1'b1;
        end
        OP_CAPTURE: begin
          if (busy_running) begin
            accept_header = reply_free;
            queue_reply = reply_free;
            reply_event = EVENT_BUSY;
          end else begin
            accept_header = 1'b1;
            start_capture_command = 1'b1;
          end
        end
        OP_UPDATE: begin
          if (busy_running || coeffs_unsent) begin
            accept_header = reply_free;
            queue_reply = reply_free;
            reply_event = EVENT_BUSY;
          end else if (!capture_stored) begin
            accept_header = reply_free;
            queue_reply = reply_free;
            reply_event = EVENT_NO_CAPTURE;
          end else begin
            accept_header = 1'b1;
            start_update_command = 1'b1;
          end
        end
        OP_READ: begin
          if (busy_running) begin
            accept_header = reply_free;
            queue_reply = reply_free;
            reply_event = EVENT_BUSY;
          end else if (!coeffs_unsent) begin
            accept_header = reply_free;
            start_read = reply_free;
          end
        end
        OP_STATUS: begin
          accept_header = reply_free;
          queue_reply = reply_free;
          reply_event = EVENT_STATUS_REPLY;
        end
        default: begin
          accept_header = reply_free;
          queue_reply = reply_free;
          reply_event = EVENT_BAD_COMMAND;
        end
      endcase
    end
  end

  assign in_pop = accept_header || (in_valid && payload_remaining != 8'd0);

  // Count payload words, drop them when the link closes
  always_ff @(posedge clk) begin
    if (reset || !link_open) begin
      payload_remaining <= 8'd0;
      payload_write <= 1'b0;
    end else if (accept_header) begin
      payload_remaining <= in_data[55:48];
      payload_write <= (opcode == OP_WRITE);
    end else if (in_pop) begin
      payload_remaining <= payload_remaining - 8'd1;
    end
  end

  // Write registers
  always_ff @(posedge clk) begin
    if (reset) begin
      skip_fb <= 16'd0;
      skip_pd <= 16'd0;
      lambda_register <= 32'd0;
    end else if (in_pop && payload_write && payload_remaining != 8'd0) begin
      case (in_data[63:48])
        16'h0000: skip_fb <= in_data[15:0];
        16'h0001: skip_pd <= in_data[15:0];
        16'h0002: lambda_register <= in_data[31:0];
        default: ;
      endcase
    end
  end

  // Hold the decoder while a READ fetches its word
  always_ff @(posedge clk) begin
    if (reset) begin
      read_waiting <= 1'b0;
    end else if (start_read) begin
      read_waiting <= 1'b1;
    end else if (response_ready && response_for_read) begin
      read_waiting <= 1'b0;
    end
  end

  // Reply slot
  always_ff @(posedge clk) begin
    if (reset) begin
      reply_valid <= 1'b0;
      reply_is_read <= 1'b0;
      reply_header <= 64'd0;
      reply_data <= 128'd0;
    end else begin
      if (queue_reply) begin
        reply_valid <= 1'b1;
        reply_is_read <= 1'b0;
        reply_header <= status_word(reply_event, flags, 5'd0, 24'd0);
      end else if (start_read) begin
        reply_is_read <= 1'b1;
        reply_header <= {8'h83, 8'd2, in_data[47:0]};
      end else if (read_waiting && response_ready && response_for_read) begin
        reply_valid <= 1'b1;
        reply_data <= response_data;
      end else if ((engine_finish || engine_abandon) && active_slot == SLOT_REPLY) begin
        reply_valid <= 1'b0;
      end
    end
  end

  // Capture control
  assign queue_capture = (capture_complete || (capture_done && capture_running)) && !capture_slot_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_start <= 1'b0;
      capture_running <= 1'b0;
      capture_stored <= 1'b0;
      capture_complete <= 1'b0;
    end else begin
      capture_start <= start_capture_command;
      if (start_capture_command) begin
        capture_running <= 1'b1;
        capture_stored <= 1'b0;
      end else if (queue_capture) begin
        capture_running <= 1'b0;
        capture_stored <= 1'b1;
      end
      if (queue_capture) begin
        capture_complete <= 1'b0;
      end else if (capture_done && capture_running) begin
        capture_complete <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_slot_valid <= 1'b0;
      capture_slot_flags <= 5'd0;
    end else if (queue_capture) begin
      capture_slot_valid <= 1'b1;
      capture_slot_flags <= {coeffs_unsent, coeffs_valid, update_running, 1'b1, 1'b0};
    end else if ((engine_finish || engine_abandon) && active_slot == SLOT_CAPTURE) begin
      capture_slot_valid <= 1'b0;
    end
  end

  // Update sequence
  assign queue_update = (sequence_state == SEQ_RESULT) && !update_slot_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_state <= SEQ_IDLE;
      basis_start <= 1'b0;
      correlator_start <= 1'b0;
      fill_start <= 1'b0;
      solver_start <= 1'b0;
      update_running <= 1'b0;
      coeffs_valid <= 1'b0;
      lambda <= 32'd0;
      cycle_count <= 24'd0;
      result_pivot_error <= 1'b0;
      result_pivot_index <= 5'd0;
      result_cycles <= 24'd0;
    end else begin
      basis_start <= 1'b0;
      correlator_start <= 1'b0;
      fill_start <= 1'b0;
      solver_start <= 1'b0;
      if (sequence_state != SEQ_IDLE && sequence_state != SEQ_RESULT) begin
        cycle_count <= cycle_count + 24'd1;
      end
      case (sequence_state)
        SEQ_IDLE: begin
          if (start_update_command) begin
            sequence_state <= SEQ_BASIS;
            basis_start <= 1'b1;
            update_running <= 1'b1;
            coeffs_valid <= 1'b0;
            lambda <= lambda_register;
            cycle_count <= 24'd1;
          end
        end
        SEQ_BASIS: begin
          if (basis_done) begin
            sequence_state <= SEQ_CORRELATE;
            correlator_start <= 1'b1;
          end
        end
        SEQ_CORRELATE: begin
          if (correlator_done) begin
            sequence_state <= SEQ_FILL;
            fill_start <= 1'b1;
          end
        end
        SEQ_FILL: begin
          if (fill_done) begin
            sequence_state <= SEQ_SOLVE;
            solver_start <= 1'b1;
          end
        end
        SEQ_SOLVE: begin
          if (solver_done) begin
            sequence_state <= SEQ_RESULT;
            result_pivot_error <= pivot_error;
            result_pivot_index <= pivot_index;
            result_cycles <= cycle_count + 24'd1;
          end
        end
        SEQ_RESULT: begin
          if (queue_update) begin
            sequence_state <= SEQ_IDLE;
            update_running <= 1'b0;
            coeffs_valid <= !result_pivot_error;
          end
        end
        default: begin
          sequence_state <= SEQ_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_slot_valid <= 1'b0;
      update_slot_coeffs <= 1'b0;
      update_slot_flags <= 5'd0;
      update_slot_pivot <= 5'd0;
      update_slot_cycles <= 24'd0;
    end else if (queue_update) begin
      update_slot_valid <= 1'b1;
      update_slot_coeffs <= !result_pivot_error;
      update_slot_flags <= {!result_pivot_error, !result_pivot_error, 1'b0, capture_stored, capture_running};
      update_slot_pivot <= result_pivot_error ? result_pivot_index : 5'd0;
      update_slot_cycles <= result_cycles;
    end else if ((engine_finish || engine_abandon) && active_slot == SLOT_UPDATE) begin
      update_slot_valid <= 1'b0;
    end
  end

  // Outbound engine
  assign push = out_word_valid & out_ready;
  assign out_push = out_word_valid;
  assign out_data = out_word;
  assign engine_abandon = (engine_state != ENGINE_IDLE) && !link_open;

  always_comb begin
    engine_last = 1'b1;
    case (active_slot)
      SLOT_UPDATE: engine_last = !update_slot_coeffs || (word_index == 6'd33);
      SLOT_REPLY: engine_last = !reply_is_read || (word_index == 6'd2);
      default: engine_last = 1'b1;
    endcase
  end

  assign engine_finish = (engine_state == ENGINE_SEND) && push && engine_last;

  always_ff @(posedge clk) begin
    if (reset || engine_abandon) begin
      engine_state <= ENGINE_IDLE;
      active_slot <= SLOT_UPDATE;
      word_index <= 6'd0;
      out_word_valid <= 1'b0;
      out_word <= 64'd0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          word_index <= 6'd0;
          if (link_open && update_slot_valid) begin
            engine_state <= ENGINE_SEND;
            active_slot <= SLOT_UPDATE;
            out_word_valid <= 1'b1;
            out_word <= update_slot_coeffs
                        ? COEFFS_HEADER
                        : status_word(EVENT_PIVOT_ERROR, update_slot_flags, update_slot_pivot, update_slot_cycles);
          end else if (link_open && capture_slot_valid) begin
            engine_state <= ENGINE_SEND;
            active_slot <= SLOT_CAPTURE;
            out_word_valid <= 1'b1;
            out_word <= status_word(EVENT_CAPTURE_DONE, capture_slot_flags, 5'd0, 24'd0);
          end else if (link_open && reply_valid) begin
            engine_state <= ENGINE_SEND;
            active_slot <= SLOT_REPLY;
            out_word_valid <= 1'b1;
            out_word <= reply_header;
          end
        end
        ENGINE_SEND: begin
          if (push) begin
            word_index <= word_index + 6'd1;
            if (engine_last) begin
              engine_state <= ENGINE_IDLE;
              out_word_valid <= 1'b0;
            end else if (active_slot == SLOT_UPDATE && word_index == 6'd32) begin
              out_word <= status_word(EVENT_UPDATE_DONE, update_slot_flags, 5'd0, update_slot_cycles);
            end else if (active_slot == SLOT_UPDATE) begin
              engine_state <= ENGINE_FETCH;
              out_word_valid <= 1'b0;
            end else if (word_index == 6'd0) begin
              out_word <= reply_data[63:0];
            end else begin
              out_word <= reply_data[127:64];
            end
          end
        end
        ENGINE_FETCH: begin
          if (response_ready && !response_for_read) begin
            engine_state <= ENGINE_SEND;
            out_word_valid <= 1'b1;
            out_word <= response_data[63:0];
          end
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // Choose a memory read: a coefficient after each COEFFS word, or a READ
  always_comb begin
    request_valid = 1'b0;
    request_select = 4'd0;
    request_address = 16'd0;
    if (engine_state == ENGINE_SEND && active_slot == SLOT_UPDATE && push && !engine_last
        && word_index != 6'd32) begin
      request_valid = 1'b1;
      request_select = 4'd6 + {2'b00, word_index[1:0]};
      request_address = {8'd0, 3'b000, 2'b10, word_index[4:2]};
    end else if (start_read) begin
      request_valid = 1'b1;
      request_select = in_data[43:40];
      if (in_data[47:44] != 4'd0) begin
        request_select = 4'd15;
      end
      request_address = in_data[15:0];
    end
  end

  // Drive memory requests from registers, zero when idle
  always_ff @(posedge clk) begin
    stream_ce <= 5'd0;
    stream_addr <= '0;
    corr_ce <= 1'b0;
    corr_addr <= 8'd0;
    ht_ce <= 2'd0;
    ht_addr <= '0;
    mat_ce <= 4'd0;
    mat_addr <= '0;
    if (!reset && request_valid) begin
      for (int index = 0; index < 5; index++) begin
        if (request_select == 4'(index)) begin
          stream_ce[index] <= 1'b1;
          stream_addr[index] <= request_address[10:0];
        end
      end
      if (request_select == 4'd5) begin
        corr_ce <= 1'b1;
        corr_addr <= request_address[7:0];
      end
      for (int index = 0; index < 4; index++) begin
        if (request_select == 4'(6 + index)) begin
          mat_ce[index] <= 1'b1;
          mat_addr[index] <= request_address[7:0];
        end
      end
      for (int index = 0; index < 2; index++) begin
        if (request_select == 4'(10 + index)) begin
          ht_ce[index] <= 1'b1;
          ht_addr[index] <= request_address[6:0];
        end
      end
    end
  end

  assign stream_we = 5'd0;
  assign stream_wdata = '0;
  assign corr_we = 1'b0;
  assign corr_wdata = 128'd0;
  assign ht_we = 2'd0;
  assign ht_wdata = '0;
  assign mat_we = 4'd0;
  assign mat_wdata = '0;

  // Track the read through the memory's one-cycle access
  always_ff @(posedge clk) begin
    if (reset) begin
      access_pending <= 1'b0;
      response_ready <= 1'b0;
      access_for_read <= 1'b0;
      response_for_read <= 1'b0;
      access_select <= 4'd0;
      response_select <= 4'd0;
    end else begin
      access_pending <= request_valid;
      response_ready <= access_pending;
      access_for_read <= start_read;
      response_for_read <= access_for_read;
      access_select <= request_select;
      response_select <= access_select;
    end
  end

  // Widen the returned word to 128 bits
  always_comb begin
    response_data = 128'd0;
    for (int index = 0; index < 5; index++) begin
      if (response_select == 4'(index)) begin
        response_data = {89'd0, stream_rdata[index]};
      end
    end
    if (response_select == 4'd5) begin
      response_data = corr_rdata;
    end
    for (int index = 0; index < 4; index++) begin
      if (response_select == 4'(6 + index)) begin
        response_data = {64'd0, mat_rdata[index]};
      end
    end
    for (int index = 0; index < 2; index++) begin
      if (response_select == 4'(10 + index)) begin
        response_data = {64'd0, ht_rdata[index]};
      end
    end
  end

endmodule
