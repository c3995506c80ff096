// Packet-start rule for the framing's COEFFS mark proof

module coeffs_mark_rule (
    input logic       clk,
    input logic       reset,
    input logic       pop,
    input logic [7:0] out_remaining
);

  logic       started = 1'b0;
  logic       idle_pop;
  logic [7:0] remaining_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    idle_pop <= pop && out_remaining == 8'd0;
    remaining_before <= out_remaining;
  end

  // Start from a reset, then hold the rule in every cycle
  // The word count leaves zero only on a header popped at zero, the one edge at which
  // the mark is loaded, so the mark is never read between packets.
  always_comb begin
    if (!started) begin
      assume (reset);
    end else if (remaining_before == 8'd0 && out_remaining != 8'd0) begin
      assert (idle_pop);
    end
  end

endmodule

bind dpda_link_framing coeffs_mark_rule rule (
    .clk          (clk),
    .reset        (reset),
    .pop          (pop),
    .out_remaining(out_remaining)
);
