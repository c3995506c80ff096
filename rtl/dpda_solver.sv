// LDL solver
module dpda_solver (
  input  logic             clk,
  input  logic             reset,
  input  logic             start,
  output logic             busy,
  output logic             done,
  input  logic [31:0]      lambda,
  output logic             pivot_error,
  output logic [4:0]       pivot_index,
  output logic [3:0]       mat_ce,
  output logic [3:0]       mat_we,
  output logic [3:0][7:0]  mat_addr,
  output logic [3:0][63:0] mat_wdata,
  input  logic [3:0][63:0] mat_rdata
);

  localparam logic [31:0] ONE = 32'h3F80_0000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  // Ages, in cycles after issue, at which an operation reaches each step
  localparam int MUL_STAGES = 3;
  localparam int ADD_STAGES = 4;
  localparam int OPERAND_AGE = 2;
  localparam int PRODUCT_AGE = OPERAND_AGE + 1 + MUL_STAGES;
  localparam int SUM_AGE = PRODUCT_AGE + ADD_STAGES;
  localparam int LATE_READ_AGE = SUM_AGE - 2;
  localparam int ACCUMULATOR_AGE = SUM_AGE - 1;
  localparam int RESULT_AGE = SUM_AGE + ADD_STAGES;

  typedef enum logic [2:0] {
    KIND_REGULARIZE,
    KIND_LOAD,
    KIND_SCALE,
    KIND_PIVOT,
    KIND_UPDATE,
    KIND_FORWARD,
    KIND_COEFFICIENT,
    KIND_BACK
  } kind_t;

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_REGULARIZE,
    PHASE_SCALE,
    PHASE_PIVOT,
    PHASE_UPDATE,
    PHASE_LOAD,
    PHASE_FORWARD,
    PHASE_COEFFICIENT,
    PHASE_BACK,
    PHASE_DRAIN
  } phase_t;

  typedef struct packed {
    logic       valid;
    kind_t      kind;
    logic [4:0] row;
    logic [4:0] column;
    logic [1:0] read_bank;
    logic       write;
    logic [1:0] write_bank;
    logic [7:0] write_address;
    logic       real_only;
    logic       capture;
  } operation_t;

  // Early reads fetch a multiplier operand, late reads the accumulator
  function automatic logic reads_early(input kind_t kind);
    return kind == KIND_LOAD || kind == KIND_SCALE || kind == KIND_FORWARD
        || kind == KIND_COEFFICIENT || kind == KIND_BACK;
  endfunction

  function automatic logic reads_late(input kind_t kind);
    return kind == KIND_REGULARIZE || kind == KIND_UPDATE;
  endfunction

  function automatic logic writes_vector(input kind_t kind);
    return kind == KIND_FORWARD || kind == KIND_COEFFICIENT || kind == KIND_BACK;
  endfunction

  function automatic logic passes_product(input kind_t kind);
    return kind == KIND_REGULARIZE || kind == KIND_SCALE || kind == KIND_PIVOT
        || kind == KIND_COEFFICIENT;
  endfunction

  function automatic logic subtracts(input kind_t kind);
    return kind == KIND_UPDATE || kind == KIND_FORWARD || kind == KIND_BACK;
  endfunction

  phase_t      phase;
  logic [4:0]  k;
  logic [4:0]  j;
  logic [4:0]  i;
  logic        column_started;
  logic [31:0] lambda_held;
  logic        pivot_ready;
  logic        pivot_good;
  logic [31:0] reciprocal;
  logic        recip_done;

  operation_t  stage [1:RESULT_AGE];

  // Form the next operation of the sequence
  operation_t  candidate;
  logic [7:0]  read_address;

  always_comb begin
    candidate = '0;
    read_address = 8'd0;
    candidate.row = i;
    candidate.column = j;
    case (phase)
      PHASE_REGULARIZE: begin
        candidate.valid = 1'b1;
        candidate.kind = KIND_REGULARIZE;
        candidate.write = 1'b1;
        candidate.write_bank = i[1:0];
        candidate.write_address = {i[4:2], i};
        candidate.real_only = 1'b1;
        candidate.capture = i == 5'd0;
      end
      PHASE_SCALE: begin
        candidate.valid = 1'b1;
        candidate.kind = KIND_SCALE;
        candidate.read_bank = i[1:0];
        read_address = {i[4:2], k};
        candidate.write = 1'b1;
        candidate.write_bank = i[1:0];
        candidate.write_address = {i[4:2], k};
      end
      PHASE_PIVOT: begin
        candidate.valid = 1'b1;
        candidate.kind = KIND_PIVOT;
        candidate.row = k;
        candidate.write = 1'b1;
        candidate.write_bank = k[1:0];
        candidate.write_address = {5'b00011, k[4:2]};
        candidate.real_only = 1'b1;
      end
      PHASE_UPDATE: begin
        candidate.valid = 1'b1;
        candidate.kind = KIND_UPDATE;
        candidate.write = 1'b1;
        candidate.write_bank = i[1:0];
        candidate.write_address = {i[4:2], j};
        candidate.real_only = i == j;
        candidate.capture = i == j && j == k + 5'd1;
      end
      PHASE_LOAD: begin
        candidate.valid = 1'b1;
        candidate.kind = KIND_LOAD;
        candidate.read_bank = i[1:0];
        read_address = {5'b00001, i[4:2]};
      end
      PHASE_FORWARD: begin
        candidate.valid = 1'b1;
        candidate.kind = KIND_FORWARD;
        candidate.column = k;
        candidate.read_bank = i[1:0];
        read_address = {i[4:2], k};
      end
      PHASE_COEFFICIENT: begin
        candidate.valid = 1'b1;
        candidate.kind = KIND_COEFFICIENT;
        candidate.read_bank = i[1:0];
        read_address = {5'b00011, i[4:2]};
        candidate.write = i == 5'd31;
        candidate.write_bank = i[1:0];
        candidate.write_address = {5'b00010, i[4:2]};
      end
      PHASE_BACK: begin
        candidate.valid = 1'b1;
        candidate.kind = KIND_BACK;
        candidate.column = k;
        candidate.read_bank = k[1:0];
        read_address = {k[4:2], i};
        candidate.write = i == k - 5'd1;
        candidate.write_bank = i[1:0];
        candidate.write_address = {5'b00010, i[4:2]};
      end
      default: begin
      end
    endcase
  end

  // Find memory conflicts with operations in flight
  logic memory_hazard;

  always_comb begin
    memory_hazard = 1'b0;
    if (reads_early(candidate.kind)) begin
      for (int age = 1; age < RESULT_AGE; age++) begin
        if (stage[age].valid && stage[age].write
            && stage[age].write_bank == candidate.read_bank
            && stage[age].write_address == read_address) begin
          memory_hazard = 1'b1;
        end
      end
      if (stage[RESULT_AGE - 1].valid && stage[RESULT_AGE - 1].write
          && stage[RESULT_AGE - 1].write_bank == candidate.read_bank) begin
        memory_hazard = 1'b1;
      end
      if (stage[LATE_READ_AGE - 1].valid && reads_late(stage[LATE_READ_AGE - 1].kind)
          && stage[LATE_READ_AGE - 1].write_bank == candidate.read_bank) begin
        memory_hazard = 1'b1;
      end
    end
    if (reads_late(candidate.kind)) begin
      for (int age = 1; age <= RESULT_AGE - LATE_READ_AGE; age++) begin
        if (stage[age].valid && stage[age].write
            && stage[age].write_bank == candidate.write_bank
            && stage[age].write_address == candidate.write_address) begin
          memory_hazard = 1'b1;
        end
      end
      if (stage[RESULT_AGE - LATE_READ_AGE].valid && stage[RESULT_AGE - LATE_READ_AGE].write
          && stage[RESULT_AGE - LATE_READ_AGE].write_bank == candidate.write_bank) begin
        memory_hazard = 1'b1;
      end
    end
  end

  // Find register operands that are still being computed
  logic register_hazard;

  always_comb begin
    register_hazard = 1'b0;
    for (int age = 1; age <= PRODUCT_AGE - OPERAND_AGE; age++) begin
      if (candidate.kind == KIND_UPDATE && stage[age].valid
          && stage[age].kind == KIND_SCALE && stage[age].row == candidate.row) begin
        register_hazard = 1'b1;
      end
    end
    for (int age = 1; age <= RESULT_AGE - OPERAND_AGE; age++) begin
      if (stage[age].valid && writes_vector(stage[age].kind)) begin
        if ((candidate.kind == KIND_FORWARD || candidate.kind == KIND_BACK)
            && stage[age].row == candidate.column) begin
          register_hazard = 1'b1;
        end
        if (candidate.kind == KIND_COEFFICIENT && stage[age].row == candidate.row) begin
          register_hazard = 1'b1;
        end
      end
    end
    for (int age = 1; age <= RESULT_AGE - ACCUMULATOR_AGE; age++) begin
      if (stage[age].valid && writes_vector(stage[age].kind)
          && (candidate.kind == KIND_FORWARD || candidate.kind == KIND_BACK)
          && stage[age].row == candidate.row) begin
        register_hazard = 1'b1;
      end
    end
  end

  // Open each column on its pivot reciprocal
  logic needs_pivot;
  logic pivot_failed;
  logic issue;
  logic pipeline_empty;

  always_comb begin
    needs_pivot = (phase == PHASE_SCALE || phase == PHASE_PIVOT) && !column_started;
    pivot_failed = needs_pivot && pivot_ready && !pivot_good;
    issue = candidate.valid && !memory_hazard && !register_hazard
         && !(needs_pivot && !(pivot_ready && pivot_good));
    pipeline_empty = 1'b1;
    for (int age = 1; age <= RESULT_AGE; age++) begin
      if (stage[age].valid) begin
        pipeline_empty = 1'b0;
      end
    end
  end

  // Step through the sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      k <= 5'd0;
      j <= 5'd0;
      i <= 5'd0;
      column_started <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      pivot_error <= 1'b0;
      pivot_index <= 5'd0;
    end else begin
      done <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_REGULARIZE;
            i <= 5'd0;
            busy <= 1'b1;
            pivot_error <= 1'b0;
            pivot_index <= 5'd0;
          end
        end
        PHASE_DRAIN: begin
          if (pipeline_empty) begin
            phase <= PHASE_IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          if (pivot_failed) begin
            phase <= PHASE_DRAIN;
            pivot_error <= 1'b1;
            pivot_index <= k;
          end else if (issue) begin
            case (phase)
              PHASE_REGULARIZE: begin
                if (i == 5'd31) begin
                  phase <= PHASE_SCALE;
                  k <= 5'd0;
                  i <= 5'd1;
                  column_started <= 1'b0;
                end else begin
                  i <= i + 5'd1;
                end
              end
              PHASE_SCALE: begin
                column_started <= 1'b1;
                if (i == 5'd31) begin
                  phase <= PHASE_PIVOT;
                end else begin
                  i <= i + 5'd1;
                end
              end
              PHASE_PIVOT: begin
                column_started <= 1'b1;
                if (k == 5'd31) begin
                  phase <= PHASE_FORWARD;
                  k <= 5'd0;
                  i <= 5'd1;
                end else begin
                  phase <= PHASE_UPDATE;
                  j <= k + 5'd1;
                  i <= k + 5'd1;
                end
              end
              PHASE_UPDATE: begin
                if (i != 5'd31) begin
                  i <= i + 5'd1;
                end else if (j != 5'd31) begin
                  j <= j + 5'd1;
                  i <= j + 5'd1;
                end else if (k == 5'd30) begin
                  // Load y while the last pivot reciprocal is computed
                  phase <= PHASE_LOAD;
                  i <= 5'd0;
                end else begin
                  phase <= PHASE_SCALE;
                  k <= k + 5'd1;
                  i <= k + 5'd2;
                  column_started <= 1'b0;
                end
              end
              PHASE_LOAD: begin
                if (i == 5'd31) begin
                  phase <= PHASE_PIVOT;
                  k <= 5'd31;
                  column_started <= 1'b0;
                end else begin
                  i <= i + 5'd1;
                end
              end
              PHASE_FORWARD: begin
                if (i != 5'd31) begin
                  i <= i + 5'd1;
                end else if (k == 5'd30) begin
                  phase <= PHASE_COEFFICIENT;
                  i <= 5'd0;
                end else begin
                  k <= k + 5'd1;
                  i <= k + 5'd2;
                end
              end
              PHASE_COEFFICIENT: begin
                if (i == 5'd31) begin
                  phase <= PHASE_BACK;
                  k <= 5'd31;
                  i <= 5'd30;
                end else begin
                  i <= i + 5'd1;
                end
              end
              PHASE_BACK: begin
                if (i != 5'd0) begin
                  i <= i - 5'd1;
                end else if (k == 5'd1) begin
                  phase <= PHASE_DRAIN;
                end else begin
                  k <= k - 5'd1;
                  i <= k - 5'd2;
                end
              end
              default: begin
              end
            endcase
          end
        end
      endcase
    end
  end

  // Advance the operation pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int age = 1; age <= RESULT_AGE; age++) begin
        stage[age] <= '0;
      end
    end else begin
      stage[1] <= issue ? candidate : '0;
      for (int age = 2; age <= RESULT_AGE; age++) begin
        stage[age] <= stage[age - 1];
      end
    end
  end

  // Drive the bank requests: early reads now, late reads and writes from the pipeline
  operation_t late_reader;
  operation_t writer;

  always_comb begin
    late_reader = stage[LATE_READ_AGE - 1];
    writer = stage[RESULT_AGE - 1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mat_ce <= '0;
      mat_we <= '0;
      mat_addr <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        mat_ce[bank] <= 1'b0;
        mat_we[bank] <= 1'b0;
        mat_addr[bank] <= 8'd0;
        if (issue && reads_early(candidate.kind)
            && candidate.read_bank == 2'(bank)) begin
          mat_ce[bank] <= 1'b1;
          mat_addr[bank] <= read_address;
        end
        if (late_reader.valid && reads_late(late_reader.kind)
            && late_reader.write_bank == 2'(bank)) begin
          mat_ce[bank] <= 1'b1;
          mat_addr[bank] <= late_reader.write_address;
        end
        if (writer.valid && writer.write && writer.write_bank == 2'(bank)) begin
          mat_ce[bank] <= 1'b1;
          mat_we[bank] <= 1'b1;
          mat_addr[bank] <= writer.write_address;
        end
      end
    end
  end

  // Hold the regularization and the pivot reciprocal
  logic [31:0] result_re;
  logic [31:0] result_im;
  logic        capture;

  assign capture = stage[RESULT_AGE].valid && stage[RESULT_AGE].capture;

  always_ff @(posedge clk) begin
    if (phase == PHASE_IDLE && start) begin
      lambda_held <= lambda;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || (phase == PHASE_IDLE && start)) begin
      pivot_ready <= 1'b0;
      pivot_good <= 1'b0;
    end else begin
      if (capture) begin
        pivot_good <= !result_re[31] && result_re[30:23] != 8'd0 && result_re[30:23] != 8'hFF;
      end
      if (recip_done) begin
        pivot_ready <= 1'b1;
      end else if (issue && needs_pivot) begin
        pivot_ready <= 1'b0;
      end
    end
  end

  dpda_fp_recip u_recip (
    .clk        (clk),
    .reset      (reset),
    .start      (capture),
    .divisor    (result_re),
    .done       (recip_done),
    .reciprocal (reciprocal)
  );

  // Register files: pivot column v and L, and the vector y that becomes c
  logic [63:0] column_values [32];
  logic [63:0] column_factors [32];
  logic [63:0] vector [32];
  logic [63:0] early_data;
  logic [63:0] late_data;

  always_comb begin
    early_data = mat_rdata[stage[OPERAND_AGE].read_bank];
    late_data = mat_rdata[stage[ACCUMULATOR_AGE].write_bank];
  end

  // Select the multiplier operands. Scales read the reciprocal straight from its
  // unit, which holds it until the next pivot is captured by a later update.
  operation_t  operand_stage;
  logic [63:0] operand_a;
  logic [63:0] operand_b;
  logic [4:0]  vector_index;

  always_comb begin
    operand_stage = stage[OPERAND_AGE];
    vector_index = operand_stage.kind == KIND_COEFFICIENT ? operand_stage.row : operand_stage.column;
    case (operand_stage.kind)
      KIND_REGULARIZE: operand_a = {32'd0, lambda_held};
      KIND_PIVOT: operand_a = {32'd0, ONE};
      KIND_UPDATE: operand_a = column_factors[operand_stage.row];
      KIND_COEFFICIENT: operand_a = vector[vector_index];
      default: operand_a = early_data;
    endcase
    case (operand_stage.kind)
      KIND_UPDATE: operand_b = column_values[operand_stage.column];
      KIND_FORWARD: operand_b = vector[vector_index];
      KIND_BACK: operand_b = vector[vector_index];
      KIND_SCALE: operand_b = {32'd0, reciprocal};
      KIND_PIVOT: operand_b = {32'd0, reciprocal};
      KIND_COEFFICIENT: operand_b = {32'd0, early_data[31:0]};
      default: operand_b = {32'd0, ONE};
    endcase
  end

  // Load each multiplier's own operands, negating products by kind
  logic [31:0] multiplier_a [4];
  logic [31:0] multiplier_b [4];

  always_ff @(posedge clk) begin
    multiplier_a[0] <= operand_a[31:0];
    multiplier_b[0] <= operand_b[31:0];
    multiplier_a[1] <= {operand_a[63] ^ (operand_stage.kind == KIND_FORWARD), operand_a[62:32]};
    multiplier_b[1] <= operand_b[63:32];
    multiplier_a[2] <= {operand_a[63] ^ (operand_stage.kind == KIND_BACK), operand_a[62:32]};
    multiplier_b[2] <= operand_b[31:0];
    multiplier_a[3] <= {operand_a[31] ^ (operand_stage.kind == KIND_UPDATE), operand_a[30:0]};
    multiplier_b[3] <= operand_b[63:32];
  end

  // Multiply
  logic [31:0] product [4];

  for (genvar index = 0; index < 4; index++) begin : g_multiplier
    dpda_fp_mul u_mul (
      .clk     (clk),
      .a       (multiplier_a[index]),
      .b       (multiplier_b[index]),
      .product (product[index])
    );
  end

  // Sum the products, or pass one through exactly by adding -0
  operation_t  product_stage;
  logic [31:0] sum_re;
  logic [31:0] sum_im;

  assign product_stage = stage[PRODUCT_AGE];

  dpda_fp_add u_sum_re (
    .clk   (clk),
    .reset (reset),
    .valid (1'b1),
    .a     (product[0]),
    .b     (passes_product(product_stage.kind) ? NEGATIVE_ZERO : product[1]),
    .sum   (sum_re)
  );

  dpda_fp_add u_sum_im (
    .clk   (clk),
    .reset (reset),
    .valid (1'b1),
    .a     (product[2]),
    .b     (passes_product(product_stage.kind) ? NEGATIVE_ZERO : product[3]),
    .sum   (sum_im)
  );

  // Fetch the accumulator
  operation_t  accumulator_stage;
  logic [31:0] accumulator_re;
  logic [31:0] accumulator_im;

  assign accumulator_stage = stage[ACCUMULATOR_AGE];

  always_ff @(posedge clk) begin
    case (accumulator_stage.kind)
      KIND_REGULARIZE, KIND_UPDATE: begin
        accumulator_re <= late_data[31:0];
        accumulator_im <= late_data[63:32];
      end
      KIND_FORWARD, KIND_BACK: begin
        accumulator_re <= vector[accumulator_stage.row][31:0];
        accumulator_im <= vector[accumulator_stage.row][63:32];
      end
      default: begin
        accumulator_re <= NEGATIVE_ZERO;
        accumulator_im <= NEGATIVE_ZERO;
      end
    endcase
  end

  // Subtract from the accumulator
  operation_t sum_stage;
  logic       negate_sum;
  logic       result_valid;

  always_comb begin
    sum_stage = stage[SUM_AGE];
    negate_sum = subtracts(sum_stage.kind);
    result_valid = sum_stage.valid && sum_stage.kind != KIND_LOAD;
  end

  dpda_fp_add u_result_re (
    .clk   (clk),
    .reset (reset),
    .valid (result_valid),
    .a     (accumulator_re),
    .b     ({sum_re[31] ^ negate_sum, sum_re[30:0]}),
    .sum   (result_re)
  );

  dpda_fp_add u_result_im (
    .clk   (clk),
    .reset (reset),
    .valid (result_valid && !sum_stage.real_only),
    .a     (accumulator_im),
    .b     ({sum_im[31] ^ negate_sum, sum_im[30:0]}),
    .sum   (result_im)
  );

  // Share one write word between the banks. It is zero without an operation in
  // the last stage, so an idle solver drives nothing.
  assign mat_wdata = {4{result_im, result_re}};

  // Write the register files
  always_ff @(posedge clk) begin
    if (operand_stage.valid && operand_stage.kind == KIND_SCALE) begin
      column_values[operand_stage.row] <= early_data;
    end
    if (product_stage.valid && product_stage.kind == KIND_SCALE) begin
      column_factors[product_stage.row] <= {product[2], product[0]};
    end
    if (operand_stage.valid && operand_stage.kind == KIND_LOAD) begin
      vector[operand_stage.row] <= early_data;
    end
    if (stage[RESULT_AGE].valid && writes_vector(stage[RESULT_AGE].kind)) begin
      vector[stage[RESULT_AGE].row] <= {result_im, result_re};
    end
  end

endmodule
