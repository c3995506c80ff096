// Basis generator
module dpda_basis (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  start,
  output logic                  busy,
  output logic                  done,
  output logic [4:0]            stream_ce,
  output logic [4:0]            stream_we,
  output logic [4:0][10:0]      stream_addr,
  output logic [4:0][38:0]      stream_wdata,
  input  logic [4:0][38:0]      stream_rdata,
  output logic [1:0]            ht_ce,
  output logic [1:0]            ht_we,
  output logic [1:0][6:0]       ht_addr,
  output logic [1:0][63:0]      ht_wdata,
  input  logic [1:0][63:0]      ht_rdata
);

  // Feedback read sequencer
  logic        read_active;
  logic [10:0] read_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      read_address <= '0;
    end else if (start) begin
      read_active <= 1'b1;
      read_address <= '0;
    end else if (read_active) begin
      read_address <= read_address + 11'd1;
      if (read_address == 11'd2047)
        read_active <= 1'b0;
    end
  end

  // Track valid samples down the pipeline
  logic [11:1] valid;

  always_ff @(posedge clk) begin
    if (reset | start)
      valid <= '0;
    else
      valid <= {valid[10:1], read_active};
  end

  // Capture the feedback sample
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;

  always_ff @(posedge clk) begin
    sample_i <= stream_rdata[0][15:0];
    sample_q <= stream_rdata[0][31:16];
  end

  // Form the power partial products
  logic signed [24:0] square_i_low;
  logic signed [23:0] square_i_high;
  logic signed [24:0] square_q_low;
  logic signed [23:0] square_q_high;

  always_ff @(posedge clk) begin
    square_i_low <= sample_i * $signed({1'b0, sample_i[7:0]});
    square_i_high <= sample_i * $signed(sample_i[15:8]);
    square_q_low <= sample_q * $signed({1'b0, sample_q[7:0]});
    square_q_high <= sample_q * $signed(sample_q[15:8]);
  end

  // Round the power to g and clip it at 32767
  logic signed [33:0] power_sum;
  logic        [14:0] gain;

  always_comb begin
    power_sum = 34'(square_i_low) + (34'(square_i_high) <<< 8)
              + 34'(square_q_low) + (34'(square_q_high) <<< 8)
              + 34'sd32768;
  end

  always_ff @(posedge clk) begin
    if (power_sum[32:31] != 2'b00)
      gain <= 15'h7FFF;
    else
      gain <= power_sum[30:16];
  end

  // Delay the sample and g beside the multipliers
  logic [1:0][31:0] sample_delay;
  logic [3:0][14:0] gain_delay;

  always_ff @(posedge clk) begin
    sample_delay <= {sample_delay[0], sample_q, sample_i};
    gain_delay <= {gain_delay[2:0], gain};
  end

  // Scale each branch into the next
  logic [3:0][15:0] branch_i;
  logic [3:0][15:0] branch_q;
  logic [3:1][14:0] branch_gain;

  assign branch_i[0] = sample_delay[1][15:0];
  assign branch_q[0] = sample_delay[1][31:16];
  assign branch_gain[1] = gain;
  assign branch_gain[2] = gain_delay[1];
  assign branch_gain[3] = gain_delay[3];

  for (genvar level = 1; level <= 3; level++) begin : g_branch
    dpda_basis_scale u_scale_i (
      .clk    (clk),
      .sample (branch_i[level - 1]),
      .gain   (branch_gain[level]),
      .result (branch_i[level])
    );

    dpda_basis_scale u_scale_q (
      .clk    (clk),
      .sample (branch_q[level - 1]),
      .gain   (branch_gain[level]),
      .result (branch_q[level])
    );
  end

  // Write addresses of branches 1 to 3
  logic [2:0][10:0] write_address;
  logic [2:0]       write_valid;

  assign write_valid = {valid[11], valid[9], valid[7]};

  always_ff @(posedge clk) begin
    for (int branch = 0; branch < 3; branch++) begin
      if (reset | start)
        write_address[branch] <= '0;
      else if (write_valid[branch])
        write_address[branch] <= write_address[branch] + 11'd1;
    end
  end

  // Head and tail sequencer
  logic       copy_active;
  logic [1:0] copy_branch;
  logic [2:0] copy_index;
  logic       copy_tail;
  logic       copy_start;

  assign copy_start = write_valid[2] & (write_address[2] == 11'd2047);

  always_ff @(posedge clk) begin
    if (reset | start) begin
      copy_active <= 1'b0;
      copy_branch <= '0;
      copy_index <= '0;
      copy_tail <= 1'b0;
    end else if (copy_start) begin
      copy_active <= 1'b1;
    end else if (copy_active) begin
      copy_tail <= ~copy_tail;
      if (copy_tail) begin
        if (copy_index == 3'd6) begin
          copy_index <= '0;
          copy_branch <= copy_branch + 2'd1;
          if (copy_branch == 2'd3)
            copy_active <= 1'b0;
        end else begin
          copy_index <= copy_index + 3'd1;
        end
      end
    end
  end

  // Map branch 0 to memory 0 and branches 1 to 3 to memories 2 to 4
  logic [2:0] copy_memory;

  assign copy_memory = (copy_branch == 2'd0) ? 3'd0 : 3'(copy_branch) + 3'd1;

  // Stream requests
  always_ff @(posedge clk) begin
    if (reset | start) begin
      stream_ce <= '0;
      stream_we <= '0;
      stream_addr <= '0;
      stream_wdata <= '0;
    end else begin
      stream_ce <= '0;
      stream_we <= '0;
      stream_addr <= '0;
      stream_wdata <= '0;
      if (read_active) begin
        stream_ce[0] <= 1'b1;
        stream_addr[0] <= read_address;
      end
      for (int branch = 0; branch < 3; branch++) begin
        if (write_valid[branch]) begin
          stream_ce[branch + 2] <= 1'b1;
          stream_we[branch + 2] <= 1'b1;
          stream_addr[branch + 2] <= write_address[branch];
          stream_wdata[branch + 2] <= {7'd0, branch_q[branch + 1], branch_i[branch + 1]};
        end
      end
      if (copy_active) begin
        stream_ce[copy_memory] <= 1'b1;
        stream_addr[copy_memory] <= copy_tail ? 11'd2041 + 11'(copy_index) : 11'(copy_index);
      end
    end
  end

  // Follow each head and tail read to its data
  logic       issue_valid;
  logic [1:0] issue_branch;
  logic [2:0] issue_index;
  logic       issue_tail;
  logic       fetch_valid;
  logic [1:0] fetch_branch;
  logic [2:0] fetch_index;
  logic       fetch_tail;

  always_ff @(posedge clk) begin
    if (reset | start) begin
      issue_valid <= 1'b0;
      issue_branch <= '0;
      issue_index <= '0;
      issue_tail <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_branch <= '0;
      fetch_index <= '0;
      fetch_tail <= 1'b0;
    end else begin
      issue_valid <= copy_active;
      issue_branch <= copy_branch;
      issue_index <= copy_index;
      issue_tail <= copy_tail;
      fetch_valid <= issue_valid;
      fetch_branch <= issue_branch;
      fetch_index <= issue_index;
      fetch_tail <= issue_tail;
    end
  end

  // Select the returning sample
  logic [31:0] fetch_sample;

  always_comb begin
    case (fetch_branch)
      2'd0: fetch_sample = stream_rdata[0][31:0];
      2'd1: fetch_sample = stream_rdata[2][31:0];
      2'd2: fetch_sample = stream_rdata[3][31:0];
      default: fetch_sample = stream_rdata[4][31:0];
    endcase
  end

  // Pair head with tail and write both copies
  logic [31:0] head_sample;

  always_ff @(posedge clk) begin
    if (fetch_valid & ~fetch_tail)
      head_sample <= fetch_sample;
  end

  always_ff @(posedge clk) begin
    if (reset | start | ~fetch_valid | ~fetch_tail) begin
      ht_ce <= '0;
      ht_we <= '0;
      ht_addr <= '0;
      ht_wdata <= '0;
    end else begin
      ht_ce <= 2'b11;
      ht_we <= 2'b11;
      ht_addr[0] <= {2'b00, fetch_branch, fetch_index};
      ht_addr[1] <= {2'b00, fetch_branch, fetch_index};
      ht_wdata[0] <= {fetch_sample, head_sample};
      ht_wdata[1] <= {fetch_sample, head_sample};
    end
  end

  // Handshake
  logic last_write;

  assign last_write = fetch_valid & fetch_tail & (fetch_branch == 2'd3) & (fetch_index == 3'd6);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else begin
      done <= busy & last_write;
      if (last_write)
        busy <= 1'b0;
    end
  end

endmodule
