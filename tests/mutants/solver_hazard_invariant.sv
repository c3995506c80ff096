// Memory hazard rules for the solver proof

module solver_hazard_rule #(
    parameter int AGES = 1,
    parameter int LATE_AGES = 1
) (
    input logic        clk,
    input logic        reset,
    input logic        ordered,
    input logic        pivot_ready,
    input logic        recip_idle,
    input logic        blocked,
    input logic        memory_hazard,
    input logic        early_read,
    input logic        late_read,
    input logic [1:0]  read_bank,
    input logic [7:0]  read_address,
    input logic [28:0] candidate,
    input logic [28:0] stages [1:AGES]
);

  // Fields of a solver operation word
  localparam int VALID = 28;
  localparam int WRITE = 12;
  localparam int BANK = 10;
  localparam int ADDRESS = 2;
  localparam int CAPTURE = 0;

  logic started = 1'b0;
  logic early_conflict;
  logic late_conflict;
  logic pair_conflict;
  logic capturing;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Find writes in flight to the word that the candidate reads
  always_comb begin
    early_conflict = 1'b0;
    late_conflict = 1'b0;
    capturing = 1'b0;
    for (int age = 1; age <= AGES; age++) begin
      if (stages[age][VALID] && stages[age][CAPTURE]) begin
        capturing = 1'b1;
      end
    end
    for (int age = 1; age < AGES; age++) begin
      if (stages[age][VALID] && stages[age][WRITE]) begin
        if (early_read && stages[age][BANK +: 2] == read_bank
            && stages[age][ADDRESS +: 8] == read_address) begin
          early_conflict = 1'b1;
        end
        if (late_read && age <= LATE_AGES
            && stages[age][ADDRESS +: 10] == candidate[ADDRESS +: 10]) begin
          late_conflict = 1'b1;
        end
      end
    end
    pair_conflict = late_read && stages[LATE_AGES][VALID] && stages[LATE_AGES][WRITE]
                 && stages[LATE_AGES][BANK +: 2] == (candidate[BANK +: 2] ^ 2'b01)
                 && stages[LATE_AGES][ADDRESS +: 8] == candidate[ADDRESS +: 8];
  end

  // Start from a reset, then hold the rules in every cycle. A conflict never
  // decides an issue on its own, because the candidate waits for another reason.
  always_comb begin
    if (!started) begin
      assume (reset);
    end else begin
      assert (ordered);
      assert (!pivot_ready || (recip_idle && !capturing));
      assert (!early_conflict || blocked);
      assert (!late_conflict || blocked);
      assert (!pair_conflict || blocked || memory_hazard);
    end
  end

endmodule

bind dpda_solver solver_hazard_rule #(
    .AGES     (RESULT_AGE),
    .LATE_AGES(RESULT_AGE - LATE_READ_AGE)
) rule (
    .clk           (clk),
    .reset         (reset),
    .ordered       ((phase != PHASE_IDLE || pipeline_empty) && (phase != PHASE_UPDATE || (j > k && i >= j))
                   && (phase != PHASE_SCALE || i > k)
                   && (!(phase inside {PHASE_SCALE, PHASE_PIVOT}) || !column_started || !pivot_ready)),
    .pivot_ready   (pivot_ready),
    .recip_idle    (u_recip.step == 5'd0),
    .blocked       (!candidate.valid || register_hazard || (needs_pivot && !(pivot_ready && pivot_good))),
    .memory_hazard (memory_hazard),
    .early_read    (candidate.valid && reads_early(candidate.kind)),
    .late_read     (candidate.valid && reads_late(candidate.kind)),
    .read_bank     (candidate.read_bank),
    .read_address  (read_address),
    .candidate     (candidate),
    .stages        (stage)
);
