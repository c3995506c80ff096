// Capture stream source
`timescale 1ns/1ps

module dpda_tb_stream #(
  parameter real DRIVE_NS = 0.1
) (
  input  logic        clk,
  output logic        valid,
  output logic [31:0] data
);

  int unsigned rng_state = 32'h9E37_79B9;
  logic [31:0] samples[$];
  int unsigned gap_pct;
  bit          junk;
  int          sent;

  function automatic int unsigned next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic bit take_gap();
    return gap_pct != 0 && (next_random() % 100) < gap_pct;
  endfunction

  initial begin
    gap_pct = 0;
    junk = 0;
    sent = 0;
    valid = 0;
    data = '0;
    forever begin
      @(posedge clk);
      #(DRIVE_NS);
      if (samples.size() > 0 && !take_gap()) begin
        valid = 1;
        data = samples.pop_front();
        sent++;
      end else begin
        valid = junk && samples.size() == 0;
        data = next_random();
      end
    end
  end

endmodule
