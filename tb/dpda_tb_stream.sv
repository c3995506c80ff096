// Capture stream source
`timescale 1ns/1ps

module dpda_tb_stream #(
  parameter real DRIVE_NS = 0.1
) (
  input  logic        clk,
  input  logic        leader_started,
  output logic        started,
  output logic        valid,
  output logic [31:0] data
);

  int unsigned rng_state = 32'h9E37_79B9;
  logic [31:0] samples[$];
  int unsigned gap_pct;
  bit          junk;
  int          sent;

  // A follower sends no sample until its leader has sent one
  bit          follow;

  // Numbered pattern: valid in every period-th cycle, each sample carrying its index
  int          cycle;
  int          pattern_period;
  int          pattern_origin;
  logic [15:0] pattern_tag;
  realtime     last_valid_edge;

  function automatic int unsigned next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic bit take_gap();
    return gap_pct != 0 && (next_random() % 100) < gap_pct;
  endfunction

  // Index of the pattern sample driven in a cycle, or -1
  function automatic int pattern_index(int at_cycle);
    int offset;

    offset = at_cycle - pattern_origin;
    if (pattern_period == 0 || offset < 0 || offset % pattern_period != 0)
      return -1;
    return offset / pattern_period;
  endfunction

  // Index of the first pattern sample driven after the present time
  function automatic int next_index();
    int offset;

    offset = cycle + 1 - pattern_origin;
    if (offset < 0)
      return 0;
    return (offset + pattern_period - 1) / pattern_period;
  endfunction

  initial begin
    gap_pct = 0;
    junk = 0;
    sent = 0;
    follow = 0;
    started = 0;
    cycle = 0;
    pattern_period = 0;
    pattern_origin = 0;
    pattern_tag = '0;
    last_valid_edge = 0.0;
    valid = 0;
    data = '0;
    forever begin
      @(posedge clk);
      cycle++;
      #(DRIVE_NS);
      if (pattern_period != 0) begin
        valid = pattern_index(cycle) >= 0;
        data = valid ? {pattern_tag, 16'(pattern_index(cycle))} : next_random();
        if (valid)
          last_valid_edge = $realtime - DRIVE_NS;
      end else if (samples.size() > 0 && !(follow && !leader_started) && !take_gap()) begin
        valid = 1;
        data = samples.pop_front();
        sent++;
        started = 1;
      end else begin
        valid = junk && samples.size() == 0;
        data = next_random();
      end
    end
  end

endmodule
