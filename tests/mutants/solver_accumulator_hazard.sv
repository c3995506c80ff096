// Accumulator term of the register hazard at its last age, for the solver proof

module solver_accumulator_rule #(
    parameter int AGES = 1,
    parameter int SCALE_AGES = 1,
    parameter int VECTOR_AGES = 1,
    parameter int ACCUMULATOR_AGES = 1
) (
    input logic        clk,
    input logic        reset,
    input logic        ordered,
    input logic        pivot_ready,
    input logic        recip_idle,
    input logic        blocked,
    input logic        memory_hazard,
    input logic [28:0] candidate,
    input logic [28:0] stages [1:AGES]
);

  // Fields of a solver operation word and the kinds that the rule names
  localparam int VALID = 28;
  localparam int KIND = 25;
  localparam int ROW = 20;
  localparam int COLUMN = 15;
  localparam int CAPTURE = 0;
  localparam logic [2:0] SCALE = 3'd2;
  localparam logic [2:0] UPDATE = 3'd4;
  localparam logic [2:0] FORWARD = 3'd5;
  localparam logic [2:0] COEFFICIENT = 3'd6;
  localparam logic [2:0] BACK = 3'd7;

  logic       started = 1'b0;
  logic       capturing;
  logic       term;
  logic       others;
  logic [2:0] wanted;
  logic [2:0] kind;
  logic       reads_column;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The accumulator term at the last age for BACK, which the mutant drops, and
  // for COEFFICIENT, which it adds, and every other register term of the hazard
  always_comb begin
    capturing = 1'b0;
    for (int age = 1; age <= AGES; age++) begin
      if (stages[age][VALID] && stages[age][CAPTURE]) begin
        capturing = 1'b1;
      end
    end
    wanted = candidate[KIND +: 3];
    reads_column = wanted == FORWARD || wanted == BACK;
    kind = stages[ACCUMULATOR_AGES][KIND +: 3];
    term = stages[ACCUMULATOR_AGES][VALID] && (kind == BACK || kind == COEFFICIENT) && reads_column
        && stages[ACCUMULATOR_AGES][ROW +: 5] == candidate[ROW +: 5];
    others = 1'b0;
    for (int age = 1; age <= SCALE_AGES; age++) begin
      if (wanted == UPDATE && stages[age][VALID] && stages[age][KIND +: 3] == SCALE
          && stages[age][ROW +: 5] == candidate[ROW +: 5]) begin
        others = 1'b1;
      end
    end
    for (int age = 1; age <= VECTOR_AGES; age++) begin
      kind = stages[age][KIND +: 3];
      if (stages[age][VALID] && (kind == FORWARD || kind == COEFFICIENT || kind == BACK)) begin
        if (reads_column && stages[age][ROW +: 5] == candidate[COLUMN +: 5]) begin
          others = 1'b1;
        end
        if (wanted == COEFFICIENT && stages[age][ROW +: 5] == candidate[ROW +: 5]) begin
          others = 1'b1;
        end
      end
    end
    for (int age = 1; age < ACCUMULATOR_AGES; age++) begin
      kind = stages[age][KIND +: 3];
      if (stages[age][VALID] && (kind == FORWARD || kind == COEFFICIENT || kind == BACK)
          && reads_column && stages[age][ROW +: 5] == candidate[ROW +: 5]) begin
        others = 1'b1;
      end
    end
    kind = stages[ACCUMULATOR_AGES][KIND +: 3];
    if (stages[ACCUMULATOR_AGES][VALID] && kind == FORWARD && reads_column
        && stages[ACCUMULATOR_AGES][ROW +: 5] == candidate[ROW +: 5]) begin
      others = 1'b1;
    end
  end

  // Start from a reset, then hold the rules in every cycle. The first two are
  // the strengthening facts of the memory hazard proof.
  always_comb begin
    if (!started) begin
      assume (reset);
    end else begin
      assert (ordered);
      assert (!pivot_ready || (recip_idle && !capturing));
      assert (!term || others || memory_hazard || blocked);
    end
  end

endmodule

bind dpda_solver solver_accumulator_rule #(
    .AGES            (RESULT_AGE),
    .SCALE_AGES      (PRODUCT_AGE - OPERAND_AGE),
    .VECTOR_AGES     (RESULT_AGE - OPERAND_AGE),
    .ACCUMULATOR_AGES(RESULT_AGE - ACCUMULATOR_AGE)
) accumulator_rule (
    .clk          (clk),
    .reset        (reset),
    .ordered      ((phase != PHASE_IDLE || pipeline_empty) && (phase != PHASE_UPDATE || (j > k && i >= j))
                  && (phase != PHASE_SCALE || i > k)
                  && (!(phase inside {PHASE_SCALE, PHASE_PIVOT}) || !column_started || !pivot_ready)),
    .pivot_ready  (pivot_ready),
    .recip_idle   (u_recip.step == 5'd0),
    .blocked      (!candidate.valid || (needs_pivot && !(pivot_ready && pivot_good))),
    .memory_hazard(memory_hazard),
    .candidate    (candidate),
    .stages       (stage)
);
