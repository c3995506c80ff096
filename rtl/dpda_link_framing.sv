// Link port and packet framing
module dpda_link_framing (
  input  logic        clk,
  input  logic        reset,
  input  logic        compute_reset,
  input  logic        open,

  input  logic        link_in_valid,
  input  logic [63:0] link_in_data,
  output logic        link_in_ready,
  output logic        link_out_valid,
  output logic [63:0] link_out_data,
  input  logic        link_out_ready,

  output logic        push,
  output logic [63:0] push_data,
  input  logic [3:0]  push_used,
  input  logic        pop_valid,
  input  logic [63:0] pop_data,
  output logic        pop
);

  localparam logic [63:0] ABORTED_WORD = {8'h81, 8'h00, 8'h07, 8'h00, 8'h00, 24'h0};

  logic        ready;
  logic        accept;
  logic        input_valid;
  logic [63:0] input_data;
  logic [7:0]  in_remaining;
  logic [7:0]  in_remaining_next;
  logic        dropping;
  logic [4:0]  used_ahead;

  logic        out_valid;
  logic [63:0] out_data;
  logic [7:0]  out_remaining;
  logic [7:0]  pad_remaining;
  logic        abort_pending;
  logic        take;
  logic        out_free;
  logic        load_pad;
  logic        load_abort;

  // Close the inbound port at once on a fabric reset
  // A compute reset arrives through a synchronizer and closes the port at an
  // edge, so that the sender and the framing count the same words.
  assign link_in_ready = ready & ~reset;
  assign accept = link_in_valid & link_in_ready;

  // Register accepted words
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_data <= link_in_data;
    end
  end

  // Count inbound packet words
  always_comb begin
    in_remaining_next = in_remaining;
    if (input_valid) begin
      if (in_remaining == 8'd0) begin
        in_remaining_next = input_data[55:48];
      end else begin
        in_remaining_next = in_remaining - 8'd1;
      end
    end
  end

  // Drop the tail of a packet cut by a compute reset
  always_ff @(posedge clk) begin
    if (reset) begin
      in_remaining <= 8'd0;
      dropping <= 1'b0;
    end else begin
      in_remaining <= in_remaining_next;
      if (compute_reset) begin
        dropping <= (in_remaining_next != 8'd0);
      end else if (in_remaining_next == 8'd0) begin
        dropping <= 1'b0;
      end
    end
  end

  assign push = input_valid & ~dropping;
  assign push_data = input_data;

  // Keep room for the word in the input register and the one accepted now
  assign used_ahead = {1'b0, push_used} + {4'd0, input_valid} + {4'd0, accept};

  always_ff @(posedge clk) begin
    if (reset || compute_reset) begin
      ready <= 1'b0;
    end else begin
      ready <= open && (used_ahead <= 5'd7);
    end
  end

  // Outbound word selection
  assign take = out_valid & link_out_ready;
  assign out_free = ~out_valid | take;
  assign load_pad = out_free & (pad_remaining != 8'd0);
  assign load_abort = out_free & (pad_remaining == 8'd0) & abort_pending;
  assign pop = out_free & (pad_remaining == 8'd0) & ~abort_pending & pop_valid & open;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_data <= 64'd0;
    end else if (load_pad) begin
      out_valid <= 1'b1;
      out_data <= 64'd0;
    end else if (load_abort) begin
      out_valid <= 1'b1;
      out_data <= ABORTED_WORD;
    end else if (pop) begin
      out_valid <= 1'b1;
      out_data <= pop_data;
    end else if (take) begin
      out_valid <= 1'b0;
    end
  end

  // Pad a packet cut by a compute reset, then send ABORTED
  always_ff @(posedge clk) begin
    if (reset) begin
      out_remaining <= 8'd0;
      pad_remaining <= 8'd0;
      abort_pending <= 1'b0;
    end else if (compute_reset && out_remaining != 8'd0) begin
      out_remaining <= 8'd0;
      pad_remaining <= out_remaining;
      abort_pending <= 1'b1;
    end else begin
      if (load_pad) begin
        pad_remaining <= pad_remaining - 8'd1;
      end
      if (load_abort) begin
        abort_pending <= 1'b0;
      end
      if (pop) begin
        if (out_remaining == 8'd0) begin
          out_remaining <= pop_data[55:48];
        end else begin
          out_remaining <= out_remaining - 8'd1;
        end
      end
    end
  end

  assign link_out_valid = out_valid & ~reset;
  assign link_out_data = out_data;

endmodule
