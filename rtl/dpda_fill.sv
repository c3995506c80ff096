// Gram matrix fill
module dpda_fill (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  start,
  output logic                  busy,
  output logic                  done,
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

  assign corr_we = 1'b0;
  assign corr_wdata = '0;
  assign ht_we = '0;
  assign ht_wdata = '0;

  // Job sequencer in correlation order
  logic       walk_active;
  logic [1:0] walk_a;
  logic [1:0] walk_b;
  logic [2:0] walk_lag;
  logic [2:0] walk_step;
  logic       walk_rhs;
  logic [7:0] walk_k;
  logic       walk_job_end;
  logic       walk_last;

  assign walk_job_end = walk_rhs | (walk_step == 3'd7 - walk_lag);
  assign walk_last = walk_rhs & (walk_a == 2'd3) & (walk_lag == 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b0;
      walk_a <= '0;
      walk_b <= '0;
      walk_lag <= '0;
      walk_step <= '0;
      walk_rhs <= 1'b0;
      walk_k <= '0;
    end else if (start) begin
      walk_active <= 1'b1;
      walk_a <= '0;
      walk_b <= '0;
      walk_lag <= '0;
      walk_step <= '0;
      walk_rhs <= 1'b0;
      walk_k <= '0;
    end else if (walk_active) begin
      if (walk_job_end) begin
        walk_step <= '0;
        walk_k <= walk_k + 8'd1;
      end else begin
        walk_step <= walk_step + 3'd1;
      end

      // Lags 1 to 7 below the group's own branch, 0 to 7 from it on
      if (walk_last) begin
        walk_active <= 1'b0;
      end else if (walk_rhs & (walk_lag == 3'd7)) begin
        walk_a <= walk_a + 2'd1;
        walk_b <= '0;
        walk_lag <= 3'd1;
        walk_rhs <= 1'b0;
      end else if (walk_job_end & (walk_lag == 3'd7)) begin
        if (walk_b == 2'd3) begin
          walk_rhs <= 1'b1;
          walk_lag <= '0;
        end else begin
          walk_b <= walk_b + 2'd1;
          walk_lag <= (walk_b + 2'd1 < walk_a) ? 3'd1 : 3'd0;
        end
      end else if (walk_job_end) begin
        walk_lag <= walk_lag + 3'd1;
      end
    end
  end

  // Place the entry in the lower triangle
  logic       walk_upper;
  logic [4:0] walk_row;
  logic [4:0] walk_column;
  logic [4:0] walk_rhs_index;
  logic [1:0] walk_bank;
  logic [7:0] walk_address;

  always_comb begin
    walk_upper = ~walk_rhs & (walk_b > walk_a);
    walk_rhs_index = {walk_a, walk_lag};
    if (walk_upper) begin
      walk_row = {walk_b, walk_step};
      walk_column = {walk_a, 3'd0} + 5'(walk_lag) + 5'(walk_step);
    end else begin
      walk_row = {walk_a, 3'd0} + 5'(walk_lag) + 5'(walk_step);
      walk_column = {walk_b, walk_step};
    end
    if (walk_rhs) begin
      walk_bank = walk_rhs_index[1:0];
      walk_address = 8'd8 + 8'(walk_rhs_index[4:2]);
    end else begin
      walk_bank = walk_row[1:0];
      walk_address = {walk_row[4:2], walk_column};
    end
  end

  // Entry pipeline
  logic [9:0]       stage_valid;
  logic [9:0]       stage_last;
  logic [5:0]       stage_first;
  logic [7:0]       stage_conjugate;
  logic [2:0][7:0]  stage_k;
  logic [9:0][1:0]  stage_bank;
  logic [9:0][7:0]  stage_address;

  always_ff @(posedge clk) begin
    if (reset | start) begin
      stage_valid <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[8:0], walk_active};
      stage_last <= {stage_last[8:0], walk_active & walk_last};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[4:0], walk_rhs | (walk_step == 3'd0)};
    stage_conjugate <= {stage_conjugate[6:0], walk_upper};
    stage_k <= {stage_k[1:0], walk_k};
    stage_bank <= {stage_bank[8:0], walk_bank};
    stage_address <= {stage_address[8:0], walk_address};
  end

  // Edge word reads, u_a from copy 0 and u_b from copy 1
  always_ff @(posedge clk) begin
    if (reset | start | ~walk_active | walk_rhs | (walk_step == 3'd0)) begin
      ht_ce <= '0;
      ht_addr <= '0;
    end else begin
      ht_ce <= 2'b11;
      ht_addr[0] <= {2'b00, walk_a, 3'(3'd7 - walk_lag - walk_step)};
      ht_addr[1] <= {2'b00, walk_b, 3'(3'd7 - walk_step)};
    end
  end

  // Capture the edge samples
  logic [63:0] edge_a;
  logic [63:0] edge_b;

  always_ff @(posedge clk) begin
    if (stage_valid[1] & ~stage_first[1]) begin
      edge_a <= ht_rdata[0];
      edge_b <= ht_rdata[1];
    end
  end

  // Multiply the head pair and the tail pair
  logic signed [15:0] head_a_i;
  logic signed [15:0] head_a_q;
  logic signed [15:0] head_b_i;
  logic signed [15:0] head_b_q;
  logic signed [15:0] tail_a_i;
  logic signed [15:0] tail_a_q;
  logic signed [15:0] tail_b_i;
  logic signed [15:0] tail_b_q;

  assign head_a_i = edge_a[15:0];
  assign head_a_q = edge_a[31:16];
  assign tail_a_i = edge_a[47:32];
  assign tail_a_q = edge_a[63:48];
  assign head_b_i = edge_b[15:0];
  assign head_b_q = edge_b[31:16];
  assign tail_b_i = edge_b[47:32];
  assign tail_b_q = edge_b[63:48];

  logic [7:0][15:0] multiply_left;
  logic [7:0][15:0] multiply_right;
  logic [7:0][31:0] products;

  assign multiply_left = {tail_a_q, tail_a_i, head_a_q, head_a_i, tail_a_q, tail_a_i, head_a_q, head_a_i};
  assign multiply_right = {tail_b_i, tail_b_q, head_b_i, head_b_q, tail_b_q, tail_b_i, head_b_q, head_b_i};

  for (genvar index = 0; index < 8; index++) begin : g_multiply
    dpda_fill_multiply u_multiply (
      .clk     (clk),
      .left    (multiply_left[index]),
      .right   (multiply_right[index]),
      .product (products[index])
    );
  end

  // Sum the four products of each part
  logic signed [33:0] edge_real;
  logic signed [33:0] edge_imaginary;

  always_ff @(posedge clk) begin
    edge_real <= 34'($signed(products[0])) + 34'($signed(products[1]))
               - 34'($signed(products[2])) - 34'($signed(products[3]));
    edge_imaginary <= 34'($signed(products[4])) - 34'($signed(products[5]))
                    - 34'($signed(products[6])) + 34'($signed(products[7]));
  end

  // Read the diagonal's head correlation
  always_ff @(posedge clk) begin
    if (reset | start | ~stage_valid[2] | ~stage_first[2]) begin
      corr_ce <= 1'b0;
      corr_addr <= '0;
    end else begin
      corr_ce <= 1'b1;
      corr_addr <= stage_k[2];
    end
  end

  logic signed [47:0] head_real;
  logic signed [47:0] head_imaginary;

  always_ff @(posedge clk) begin
    if (stage_valid[4] & stage_first[4]) begin
      head_real <= corr_rdata[47:0];
      head_imaginary <= corr_rdata[95:48];
    end
  end

  // Step down the diagonal, one entry a cycle. The carry between the two
  // 24-bit halves is held in a register and added one stage later, so that
  // the loop closes with two short adders instead of one 48-bit adder.
  logic        [23:0] sum_real_low;
  logic signed [23:0] sum_real_high;
  logic               sum_real_carry;
  logic        [23:0] sum_imaginary_low;
  logic signed [23:0] sum_imaginary_high;
  logic               sum_imaginary_carry;

  always_ff @(posedge clk) begin
    if (stage_first[5]) begin
      sum_real_low <= head_real[23:0];
      sum_real_high <= head_real[47:24];
      sum_real_carry <= 1'b0;
      sum_imaginary_low <= head_imaginary[23:0];
      sum_imaginary_high <= head_imaginary[47:24];
      sum_imaginary_carry <= 1'b0;
    end else begin
      {sum_real_carry, sum_real_low} <= 25'(sum_real_low) + 25'(edge_real[23:0]);
      sum_real_high <= sum_real_high + 24'($signed(edge_real[33:24])) + 24'(sum_real_carry);
      {sum_imaginary_carry, sum_imaginary_low} <= 25'(sum_imaginary_low) + 25'(edge_imaginary[23:0]);
      sum_imaginary_high <= sum_imaginary_high + 24'($signed(edge_imaginary[33:24])) + 24'(sum_imaginary_carry);
    end
  end

  // Resolve the held carry
  logic signed [47:0] entry_real;
  logic signed [47:0] entry_imaginary;

  always_ff @(posedge clk) begin
    entry_real <= {sum_real_high + 24'(sum_real_carry), sum_real_low};
    entry_imaginary <= {sum_imaginary_high + 24'(sum_imaginary_carry), sum_imaginary_low};
  end

  // Convert both parts, negating the imaginary part of a mirrored entry
  logic [31:0] float_real;
  logic [31:0] float_imaginary;

  dpda_fill_convert u_convert_real (
    .clk    (clk),
    .value  (entry_real),
    .negate (1'b0),
    .result (float_real)
  );

  dpda_fill_convert u_convert_imaginary (
    .clk    (clk),
    .value  (entry_imaginary),
    .negate (stage_conjugate[7]),
    .result (float_imaginary)
  );

  // Matrix bank writes
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (reset | start | ~stage_valid[9] | (stage_bank[9] != 2'(bank))) begin
        mat_ce[bank] <= 1'b0;
        mat_we[bank] <= 1'b0;
        mat_addr[bank] <= '0;
        mat_wdata[bank] <= '0;
      end else begin
        mat_ce[bank] <= 1'b1;
        mat_we[bank] <= 1'b1;
        mat_addr[bank] <= stage_address[9];
        mat_wdata[bank] <= {float_imaginary, float_real};
      end
    end
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else begin
      done <= busy & stage_valid[9] & stage_last[9];
      if (stage_valid[9] & stage_last[9])
        busy <= 1'b0;
    end
  end

endmodule
