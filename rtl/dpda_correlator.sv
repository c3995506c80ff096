// Correlator
module dpda_correlator #(
    parameter int LANES = 8
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 scan_en,
    input  logic                 start,
    output logic                 busy,
    output logic                 done,
    output logic [4:0]           stream_ce,
    output logic [4:0]           stream_we,
    output logic [4:0][10:0]     stream_addr,
    output logic [4:0][38:0]     stream_wdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [4:0][38:0]     stream_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                 corr_ce,
    output logic                 corr_we,
    output logic [7:0]           corr_addr,
    output logic [127:0]         corr_wdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0]         corr_rdata
    /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int SAMPLES = 2048;
  localparam int WINDOW_START = 7;
  localparam int GROUPS = 4;
  localparam int STREAMS = 5;
  localparam int RHS = 4;

  // Read, stream register, lane input, products, parts and accumulate stages
  localparam int DRAIN_CYCLES = 6;

  // Schedule arithmetic

  // Lags of stream ordinal b (0 to 3 for u_b, 4 for t) in group a
  function automatic int stream_lags(int a, int b);
    return (b == RHS || b >= a) ? 8 : 7;
  endfunction

  function automatic int group_jobs(int a);
    int jobs;
    jobs = 0;
    for (int b = 0; b <= RHS; b++) begin
      jobs = jobs + stream_lags(a, b);
    end
    return jobs;
  endfunction

  function automatic int group_base(int a);
    int base;
    base = 0;
    for (int g = 0; g < a; g++) begin
      base = base + group_jobs(g);
    end
    return base;
  endfunction

  function automatic int job_stream(int a, int job);
    int remaining;
    int ordinal;
    remaining = job;
    ordinal = RHS + 1;
    for (int b = 0; b <= RHS; b++) begin
      if (ordinal > RHS && remaining < stream_lags(a, b)) begin
        ordinal = b;
      end else if (ordinal > RHS) begin
        remaining = remaining - stream_lags(a, b);
      end
    end
    return ordinal;
  endfunction

  function automatic int job_lag(int a, int job);
    int remaining;
    int lag;
    remaining = job;
    lag = 0;
    for (int b = 0; b <= RHS; b++) begin
      if (remaining >= 0 && remaining < stream_lags(a, b)) begin
        lag = remaining + 8 - stream_lags(a, b);
      end
      remaining = remaining - stream_lags(a, b);
    end
    return lag;
  endfunction

  // Stream memory of ordinal b (u_0 in 0, t in 1, u_1 to u_3 in 2 to 4)
  function automatic int stream_memory(int b);
    if (b == 0) begin
      return 0;
    end
    if (b == RHS) begin
      return 1;
    end
    return b + 1;
  endfunction

  function automatic int pass_jobs(int a, int first);
    return (group_jobs(a) - first < LANES) ? group_jobs(a) - first : LANES;
  endfunction

  function automatic int pass_count();
    int passes;
    passes = 0;
    for (int a = 0; a < GROUPS; a++) begin
      passes = passes + (group_jobs(a) + LANES - 1) / LANES;
    end
    return passes;
  endfunction

  function automatic int slot_count();
    int slots;
    int span;
    slots = 1;
    for (int a = 0; a < GROUPS; a++) begin
      for (int first = 0; first < group_jobs(a); first = first + LANES) begin
        span = job_stream(a, first + pass_jobs(a, first) - 1) - job_stream(a, first) + 1;
        slots = (span > slots) ? span : slots;
      end
    end
    return slots;
  endfunction

  localparam int PASSES = pass_count();
  localparam int PASS_BITS = $clog2(PASSES);
  localparam int SLOTS = slot_count();
  localparam int SLOT_BITS = $clog2(SLOTS);

  // Pass table
  typedef struct packed {
    logic                             last;
    logic [7:0]                       base;
    logic [STREAMS-1:0]               read_mask;
    logic [STREAMS-1:0]               a_select;
    logic [SLOTS-1:0][STREAMS-1:0]    b_select;
    logic [LANES-1:0]                 active;
    logic [LANES-1:0][SLOT_BITS-1:0]  slot;
    logic [LANES-1:0][2:0]            lag;
  } pass_t;

  // Pad the table to a power of two, so that every index reads a defined entry
  typedef pass_t [2**PASS_BITS-1:0] schedule_t;

  function automatic pass_t build_pass(int a, int first);
    pass_t entry;
    int    first_stream;
    int    ordinal;
    entry = '0;
    first_stream = job_stream(a, first);
    entry.base = 8'(group_base(a) + first);
    entry.a_select = STREAMS'(1) << stream_memory(a);
    for (int s = 0; s < SLOTS; s++) begin
      entry.b_select[s] = STREAMS'(1) << stream_memory(first_stream);
    end
    for (int l = 0; l < pass_jobs(a, first); l++) begin
      ordinal = job_stream(a, first + l);
      entry.active[l] = 1'b1;
      entry.slot[l] = SLOT_BITS'(ordinal - first_stream);
      entry.lag[l] = 3'(job_lag(a, first + l));
      entry.b_select[ordinal-first_stream] = STREAMS'(1) << stream_memory(ordinal);
    end
    entry.read_mask = entry.a_select;
    for (int s = 0; s < SLOTS; s++) begin
      entry.read_mask = entry.read_mask | entry.b_select[s];
    end
    return entry;
  endfunction

  function automatic schedule_t build_schedule();
    schedule_t schedule;
    int        pass;
    schedule = '0;
    pass = 0;
    for (int a = 0; a < GROUPS; a++) begin
      for (int first = 0; first < group_jobs(a); first = first + LANES) begin
        schedule[pass] = build_pass(a, first);
        pass = pass + 1;
      end
    end
    schedule[PASSES-1].last = 1'b1;
    return schedule;
  endfunction

  localparam schedule_t SCHEDULE = build_schedule();

  // Pass control
  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    READ,
    DRAIN,
    FLUSH
  } state_t;

  state_t               state;
  logic [LANES-1:0][2:0]           lane_lag;
  logic [LANES-1:0][SLOT_BITS-1:0] lane_slot;
  logic [STREAMS-1:0]              pass_a_select;
  logic [SLOTS-1:0][STREAMS-1:0]   pass_b_select;
  logic [PASS_BITS-1:0] pass_index;
  logic [10:0]          read_index;
  logic [2:0]           drain_count;
  logic [LANES-1:0]     lane_enable;
  logic [LANES-1:0]     unload_valid;
  logic                 unload_load;
  pass_t                entry;

  assign entry = SCHEDULE[pass_index];
  assign unload_load = (state == DRAIN) && (drain_count == 3'(DRAIN_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      pass_index <= '0;
      read_index <= '0;
      drain_count <= '0;
      lane_enable <= '0;
      lane_lag <= '0;
      lane_slot <= '0;
      pass_a_select <= '0;
      pass_b_select <= '0;
      stream_ce <= '0;
      stream_addr <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      unique case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
            pass_index <= '0;
            busy <= 1'b1;
          end
        end

        SETUP: begin
          state <= READ;
          read_index <= '0;
          lane_enable <= entry.active;
          lane_lag <= entry.lag;
          lane_slot <= entry.slot;
          pass_a_select <= entry.a_select;
          pass_b_select <= entry.b_select;
          stream_ce <= entry.read_mask;
          stream_addr <= '0;
        end

        READ: begin
          if (read_index == 11'(SAMPLES - 1)) begin
            state <= DRAIN;
            drain_count <= '0;
            stream_ce <= '0;
            stream_addr <= '0;
          end else begin
            read_index <= read_index + 11'd1;
            for (int m = 0; m < STREAMS; m++) begin
              stream_addr[m] <= stream_ce[m] ? read_index + 11'd1 : 11'd0;
            end
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (unload_load) begin
            lane_enable <= '0;
            pass_index <= entry.last ? '0 : pass_index + 1'b1;
            state <= entry.last ? FLUSH : SETUP;
          end
        end

        FLUSH: begin
          if (!unload_valid[1]) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign stream_we = '0;
  assign stream_wdata = '0;

  // Window flags, aligned with the stream registers
  logic fetch_valid;
  logic fetch_clear;
  logic sample_valid;
  logic sample_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_clear <= 1'b0;
      sample_valid <= 1'b0;
      sample_clear <= 1'b0;
    end else begin
      fetch_valid <= (state == READ) && (read_index >= 11'(WINDOW_START));
      fetch_clear <= (state == READ) && (read_index < 11'(WINDOW_START));
      sample_valid <= fetch_valid;
      sample_clear <= fetch_clear;
    end
  end

  // Stream registers
  // The selects come from registers loaded at setup, because the table
  // lookup and the memory mux together missed the period after placement.
  logic [31:0]            a_next;
  logic [SLOTS-1:0][31:0] b_next;
  logic [31:0]            a_stream;
  logic [SLOTS-1:0][31:0] b_stream;

  always_comb begin
    a_next = '0;
    b_next = '0;
    for (int m = 0; m < STREAMS; m++) begin
      if (pass_a_select[m]) begin
        a_next = a_next | stream_rdata[m][31:0];
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (pass_b_select[s][m]) begin
          b_next[s] = b_next[s] | stream_rdata[m][31:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    a_stream <= a_next;
    b_stream <= b_next;
  end

  // Lag delay line, A(n-1) to A(n-7)
  logic [6:0][31:0] a_delay;
  logic [7:0][31:0] a_taps;

  always_ff @(posedge clk) begin
    a_delay <= {a_delay[5:0], a_stream};
  end

  assign a_taps = {a_delay, a_stream};

  // Lanes, each behind its own clock gate
  logic [LANES-1:0][47:0] sum_real;
  logic [LANES-1:0][47:0] sum_imag;

  for (genvar l = 0; l < LANES; l++) begin : lanes
    logic lane_clk;
    logic gate_enable;

    // Hold the gate open during reset so that the lane's flags clear
    assign gate_enable = lane_enable[l] | reset;

    dpda_clock_gate gate (
        .clk        (clk),
        .enable     (gate_enable),
        .test_enable(scan_en),
        .gated_clk  (lane_clk)
    );

    dpda_lane #(
        .SLOTS(SLOTS)
    ) lane (
        .clk         (lane_clk),
        .reset       (reset),
        .a_taps      (a_taps),
        .b_slots     (b_stream),
        .lag         (lane_lag[l]),
        .slot        (lane_slot[l]),
        .sample_valid(sample_valid),
        .sample_clear(sample_clear),
        .sum_real    (sum_real[l]),
        .sum_imag    (sum_imag[l])
    );
  end

  // Unload chain on the ungated clock
  logic [LANES-1:0][95:0] unload;
  logic [LANES:0][95:0]   chain_in;
  logic [LANES:0]         chain_valid;

  assign chain_in = {96'd0, unload};
  assign chain_valid = {1'b0, unload_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      unload_valid <= '0;
      corr_addr <= '0;
    end else if (unload_load) begin
      unload_valid <= entry.active;
      corr_addr <= entry.base;
    end else begin
      unload_valid <= chain_valid[LANES:1];
      corr_addr <= unload_valid[1] ? corr_addr + 8'd1 : 8'd0;
    end
  end

  // Shift in zeros behind the last valid word, so that the write data are zero
  // whenever no write is presented.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (unload_load) begin
        unload[l] <= entry.active[l] ? {sum_imag[l], sum_real[l]} : 96'd0;
      end else begin
        unload[l] <= chain_valid[l+1] ? chain_in[l+1] : 96'd0;
      end
    end
  end

  assign corr_ce = unload_valid[0];
  assign corr_we = unload_valid[0];
  assign corr_wdata = {32'd0, unload[0]};

endmodule
