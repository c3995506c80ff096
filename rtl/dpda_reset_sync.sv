// Reset synchronizer
module dpda_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release on the second edge after the pin rises
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign reset = ~second_stage;

endmodule
