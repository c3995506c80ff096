// Internal design rules

// A gated clock rises only with its own clock, and only when the gate is open
module dpda_clock_gate_rules (
    input logic clk,
    input logic enable,
    input logic test_enable,
    input logic gated_clk
);

  int   failures = 0;
  logic open;

  // Latch the gate's enables while the clock is low, as the cell does
  always @(clk or enable or test_enable)
    if (clk === 1'b0)
      open = enable | test_enable;

  // Report the first few rises only, because a wrong gate fails every cycle
  always @(posedge gated_clk) begin
    if (clk !== 1'b1 || open === 1'b0) begin
      failures++;
      if (failures <= 3) begin
        if (clk !== 1'b1)
          $display("RULE FAIL %m: gated clock rose at %0.3f ns with its clock at %b", $realtime, clk);
        else
          $display("RULE FAIL %m: gated clock rose at %0.3f ns with enable and test enable low", $realtime);
        $error("gated clock out of phase or gate not open");
      end
    end
  end

endmodule

// A reset synchronizer asserts its reset as soon as its pin falls
module dpda_reset_sync_rules (
    input logic async_reset_n,
    input logic reset
);

  int failures = 0;

  // Judge just after the pin falls, clear of a clock edge at the same time
  always @(negedge async_reset_n) begin
    #0.001;
    if (async_reset_n === 1'b0 && reset !== 1'b1) begin
      failures++;
      if (failures <= 3) begin
        $display("RULE FAIL %m: reset not asserted at %0.3f ns with the pin low", $realtime);
        $error("reset not asserted with the pin");
      end
    end
  end

endmodule

// The pass table is read into the lane settings at pass setup alone
module dpda_correlator_rules #(
    parameter int WIDTH = 1
) (
    input logic             clk,
    input logic             reset,
    input logic             setup,
    input logic [WIDTH-1:0] settings
);

  int               failures = 0;
  logic             judged = 1'b0;
  logic             loaded;
  logic [WIDTH-1:0] settings_before;

  // Compare each cycle's settings with the cycle before
  always @(posedge clk) begin
    if (judged && !loaded && settings !== settings_before) begin
      failures++;
      if (failures <= 3) begin
        $display("RULE FAIL %m: lane settings changed at %0.3f ns outside pass setup and reset", $realtime);
        $error("lane settings changed outside pass setup");
      end
    end
    judged <= judged | reset;
    loaded <= setup | reset;
    settings_before <= settings;
  end

endmodule

// A lane's gate is open in every cycle of a compute reset, so that the reset
// reaches a lane that the pass leaves idle
module dpda_gate_reset_rules (
    input logic clk,
    input logic reset,
    input logic enable
);

  int failures = 0;

  always @(posedge clk) begin
    if (reset === 1'b1 && enable !== 1'b1) begin
      failures++;
      if (failures <= 3) begin
        $display("RULE FAIL %m: gate closed at %0.3f ns during reset", $realtime);
        $error("lane gate closed during reset");
      end
    end
  end

endmodule

bind dpda_clock_gate dpda_clock_gate_rules clock_gate_rules (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
);

bind dpda_reset_sync dpda_reset_sync_rules reset_sync_rules (
    .async_reset_n(async_reset_n),
    .reset        (reset)
);

bind dpda_correlator dpda_correlator_rules #(
    .WIDTH($bits({lane_lag, lane_slot, pass_a_select, pass_b_select}))
) correlator_rules (
    .clk     (clk),
    .reset   (reset),
    .setup   (state == SETUP),
    .settings({lane_lag, lane_slot, pass_a_select, pass_b_select})
);

// The correlator's reset, taken upward, because the gate sees only its enable
bind dpda_clock_gate dpda_gate_reset_rules gate_reset_rules (
    .clk   (clk),
    .reset (dpda_correlator.reset),
    .enable(enable)
);
