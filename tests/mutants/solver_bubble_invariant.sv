// Empty pipeline stage rule for the solver proof

module solver_bubble_rule #(
    parameter int AGES = 1
) (
    input logic        clk,
    input logic        reset,
    input logic [28:0] stages [1:AGES]
);

  localparam int VALID = 28;

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Start from a reset, then hold the rule in every cycle: a stage without a
  // valid operation holds zero in every field, kind included
  always_comb begin
    if (!started) begin
      assume (reset);
    end else begin
      for (int age = 1; age <= AGES; age++) begin
        assert (stages[age][VALID] || stages[age] == '0);
      end
    end
  end

endmodule

bind dpda_solver solver_bubble_rule #(
    .AGES(RESULT_AGE)
) bubble_rule (
    .clk   (clk),
    .reset (reset),
    .stages(stage)
);
