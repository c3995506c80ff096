// Step counter rule for the reciprocal proof

module recip_step_rule #(
    parameter int FIRST_ERROR = 1,
    parameter int FIRST_CORRECTION = 1,
    parameter int FIRST_ESTIMATE = 1,
    parameter int SECOND_CORRECTION = 1,
    parameter int LAST_STEP = 1
) (
    input logic       clk,
    input logic       reset,
    input logic       start,
    input logic [4:0] step
);

  logic       started = 1'b0;
  logic [4:0] late_step;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Count as the mutant does, which returns to 0 after step 29 instead of 25
  always_ff @(posedge clk) begin
    if (reset) begin
      late_step <= 5'd0;
    end else if (start) begin
      late_step <= 5'd1;
    end else if (late_step == 5'(LAST_STEP ^ 4)) begin
      late_step <= 5'd0;
    end else if (late_step != 5'd0) begin
      late_step <= late_step + 5'd1;
    end
  end

  // Start from a reset, then hold the rule in every cycle: both counters
  // take every step that the unit decodes in the same cycles
  always_comb begin
    if (!started) begin
      assume (reset);
    end else begin
      assert (late_step == step || (step == 5'd0 && late_step > 5'(LAST_STEP)));
      assert ((late_step == 5'(FIRST_ERROR)) == (step == 5'(FIRST_ERROR)));
      assert ((late_step == 5'(FIRST_CORRECTION)) == (step == 5'(FIRST_CORRECTION)));
      assert ((late_step == 5'(FIRST_ESTIMATE)) == (step == 5'(FIRST_ESTIMATE)));
      assert ((late_step == 5'(SECOND_CORRECTION)) == (step == 5'(SECOND_CORRECTION)));
      assert ((late_step == 5'(LAST_STEP)) == (step == 5'(LAST_STEP)));
    end
  end

endmodule

bind dpda_fp_recip recip_step_rule #(
    .FIRST_ERROR      (FIRST_ERROR),
    .FIRST_CORRECTION (FIRST_CORRECTION),
    .FIRST_ESTIMATE   (FIRST_ESTIMATE),
    .SECOND_CORRECTION(SECOND_CORRECTION),
    .LAST_STEP        (LAST_STEP)
) rule (
    .clk  (clk),
    .reset(reset),
    .start(start),
    .step (step)
);
