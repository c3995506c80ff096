// Head and tail copy rule for the basis proof

module basis_copy_rule (
    input logic clk,
    input logic reset,
    input logic copy_start,
    input logic copy_active,
    input logic branch_zero,
    input logic reading,
    input logic counted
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
      assert (counted);
      assert (copy_active || branch_zero);
      assert (!(copy_active && reading));
      assert (!copy_start || branch_zero);
    end
  end

endmodule

bind dpda_basis basis_copy_rule rule (
    .clk        (clk),
    .reset      (reset),
    .copy_start (copy_start),
    .copy_active(copy_active),
    .branch_zero(copy_branch == 2'd0),
    .reading    (read_active || valid != '0),
    .counted    ({1'b0, write_address[2]} + 12'($countones(valid))
                 == (read_active ? {1'b0, read_address} : (valid != '0 ? 12'd2048 : 12'd0)))
);
