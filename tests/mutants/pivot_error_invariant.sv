// Pivot flag rule for the solver proof

module pivot_error_rule (
    input logic clk,
    input logic reset,
    input logic pivot_error,
    input logic running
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
      assert (!(pivot_error && running));
    end
  end

endmodule

bind dpda_solver pivot_error_rule rule (
    .clk        (clk),
    .reset      (reset),
    .pivot_error(pivot_error),
    .running    (phase != PHASE_IDLE && phase != PHASE_DRAIN)
);
