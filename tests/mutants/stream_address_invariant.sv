// Stream address rule for the correlator proof

module stream_address_rule #(
    parameter int WIDTH = 1
) (
    input logic             clk,
    input logic             reset,
    input logic             reading,
    input logic             legal,
    input logic [WIDTH-1:0] address
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Start from a reset, then hold the rule in every cycle
  always_comb begin
    if (!started) begin
      assume (reset);
    end else begin
      assert (legal);
      assert (reading || address == '0);
    end
  end

endmodule

bind dpda_correlator stream_address_rule #(
    .WIDTH($bits(stream_addr))
) rule (
    .clk    (clk),
    .reset  (reset),
    .reading(state == READ),
    .legal  (state inside {IDLE, SETUP, READ, DRAIN, FLUSH}),
    .address(stream_addr)
);
