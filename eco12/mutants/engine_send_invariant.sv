// Send-state rule for the outbound engine proof

module engine_send_rule (
    input logic clk,
    input logic reset,
    input logic word_valid,
    input logic sending
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Start from a reset, then hold the rule in every cycle
  always_comb begin
    if (!started) begin
      assume (reset);
    end else begin
      assert (!word_valid || sending);
    end
  end

endmodule

bind dpda_control engine_send_rule rule (
    .clk       (clk),
    .reset     (reset),
    .word_valid(out_word_valid),
    .sending   (engine_state == ENGINE_SEND)
);
