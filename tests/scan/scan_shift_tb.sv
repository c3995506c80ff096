// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_expect.svh"

  localparam int MARGIN = 600;
  localparam int SHIFT_CYCLES = 2 * LONGEST_CHAIN + MARGIN;
  localparam int SEARCH_LIMIT = LONGEST_CHAIN + MARGIN / 2;

  logic compute_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [CHAIN_COUNT-1:0] scan_out;
  logic link_in_ready;
  logic link_out_valid;
  logic [63:0] link_out_data;

  dpda dut (
    .cap_fb_valid(1'b0),
    .cap_pd_valid(1'b0),
    .compute_clk(compute_clk),
    .compute_rst_n(1'b1),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(1'b1),
    .link_in_ready(link_in_ready),
    .link_in_valid(1'b0),
    .link_out_ready(1'b0),
    .link_out_valid(link_out_valid),
    .scan_en(1'b1),
    .cap_fb_data(32'b0),
    .cap_pd_data(32'b0),
    .link_in_data(64'b0),
    .link_out_data(link_out_data),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks in shift mode at 10 ns
  always #5 compute_clk = ~compute_clk;
  always #5 fabric_clk = ~fabric_clk;

  logic sent [CHAIN_COUNT][SHIFT_CYCLES];
  logic seen [CHAIN_COUNT][SHIFT_CYCLES + 1];
  logic [31:0] lfsr [CHAIN_COUNT];

  // Step a 32-bit Galois LFSR
  function automatic logic [31:0] next_state(logic [31:0] state);
    return (state >> 1) ^ (state[0] ? 32'h80200003 : 32'h0);
  endfunction

  // Find the delay and polarity at which a chain repeats its input
  function automatic void measure(int chain, output int length, output bit invert);
    length = -1;
    invert = 1'b0;
    for (int delay = 1; delay <= SEARCH_LIMIT && length < 0; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        automatic bit match = 1'b1;
        for (int cycle = SEARCH_LIMIT; cycle <= SHIFT_CYCLES && match; cycle++)
          if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ polarity[0]))
            match = 1'b0;
        if (match && length < 0) begin
          length = delay;
          invert = polarity[0];
        end
      end
    end
  endfunction

  initial begin
    automatic int failures = 0;

    $display("scan_shift_tb: %0d chains, longest %0d flops, shifting %0d cycles", CHAIN_COUNT, LONGEST_CHAIN,
             SHIFT_CYCLES);

    // Seed a different sequence into every chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      lfsr[chain] = 32'h1 + 32'h9E3779B9 * (chain + 1);

    // Shift on the rising edge and drive and sample on the falling edge
    @(negedge compute_clk);
    for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle < SHIFT_CYCLES) begin
          sent[chain][cycle] = lfsr[chain][0];
          scan_in[chain] = lfsr[chain][0];
          lfsr[chain] = next_state(lfsr[chain]);
        end
      end
      if (cycle % 500 == 0)
        $display("scan_shift_tb: cycle %0d of %0d", cycle, SHIFT_CYCLES);
      @(negedge compute_clk);
    end

    // Check every chain against its expected length and polarity
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length;
      bit invert;
      automatic int errors = 0;
      automatic int first_error = -1;
      measure(chain, length, invert);
      for (int cycle = EXPECTED_LENGTH[chain]; cycle <= SHIFT_CYCLES; cycle++)
        if (seen[chain][cycle] !== (sent[chain][cycle - EXPECTED_LENGTH[chain]] ^ EXPECTED_INVERT[chain])) begin
          errors++;
          if (first_error < 0)
            first_error = cycle;
        end
      if (errors == 0 && length == EXPECTED_LENGTH[chain] && invert == EXPECTED_INVERT[chain])
        $display("chain %2d PASS length %0d (expected %0d) %s", chain, length, EXPECTED_LENGTH[chain],
                 invert ? "inverting" : "non-inverting");
      else begin
        failures++;
        $display("chain %2d FAIL length %0d (expected %0d) %s (expected %s), %0d mismatches from cycle %0d", chain,
                 length, EXPECTED_LENGTH[chain], invert ? "inverting" : "non-inverting",
                 EXPECTED_INVERT[chain] ? "inverting" : "non-inverting", errors, first_error);
      end
    end

    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL (%0d of %0d chains)", failures, CHAIN_COUNT);
    $finish;
  end

endmodule
