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

  // With the gate open every rise of the clock passes, as scan shift needs
  always @(posedge clk) begin
    #0.001;
    if (open === 1'b1 && gated_clk !== 1'b1) begin
      failures++;
      if (failures <= 3) begin
        $display("RULE FAIL %m: gated clock held low at %0.3f ns with enable %b and test enable %b latched", $realtime,
                 enable, test_enable);
        $error("gate closed while open");
      end
    end
  end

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

// No memory is accessed while scan_en is high
module dpda_sram_scan_rules (
    input logic clk,
    input logic scan_en,
    input logic chip_enable,
    input logic write_enable
);

  int failures = 0;

  always @(posedge clk) begin
    if (scan_en === 1'b1 && (chip_enable !== 1'b0 || write_enable !== 1'b0)) begin
      failures++;
      if (failures <= 3) begin
        $display("RULE FAIL %m: memory enabled at %0.3f ns in scan shift (ce %b, we %b)", $realtime, chip_enable,
                 write_enable);
        $error("memory accessed in scan shift");
      end
    end
  end

endmodule

// The compute side opens only at the edge after it first sees the fabric flag high
module dpda_link_open_rules (
    input logic compute_clk,
    input logic link_open,
    input logic fabric_ready_synced
);

  int   failures = 0;
  logic flag_before = 1'b0;

  always @(posedge compute_clk) begin
    if (link_open === 1'b1 && flag_before !== 1'b1) begin
      failures++;
      if (failures <= 3) begin
        $display("RULE FAIL %m: link open at %0.3f ns in the first cycle with the fabric flag seen high", $realtime);
        $error("compute side opened early");
      end
    end
    flag_before <= fabric_ready_synced;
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

// A solver stage without a valid operation holds zero in every field, which
// the hazard proofs take as given
module dpda_solver_bubble_rules #(
    parameter int AGES = 1
) (
    input logic        clk,
    input logic        reset,
    input logic [28:0] stages [1:AGES]
);

  localparam int VALID = 28;

  int failures = 0;

  always @(posedge clk) begin
    if (reset === 1'b0) begin
      for (int age = 1; age <= AGES; age++) begin : ages
        if (stages[age][VALID] === 1'b0 && stages[age] !== '0) begin
          failures++;
          if (failures <= 3) begin
            $display("RULE FAIL %m: stage %0d empty at %0.3f ns with fields %h", age, $realtime, stages[age]);
            $error("solver bubble not zero");
          end
        end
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

bind dpda_sram_2048x39 dpda_sram_scan_rules sram_scan_rules (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_enable (chip_enable),
    .write_enable(write_enable)
);

bind dpda_sram_256x128 dpda_sram_scan_rules sram_scan_rules (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_enable (chip_enable),
    .write_enable(write_enable)
);

bind dpda_sram_256x64 dpda_sram_scan_rules sram_scan_rules (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_enable (chip_enable),
    .write_enable(write_enable)
);

bind dpda_sram_128x64 dpda_sram_scan_rules sram_scan_rules (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_enable (chip_enable),
    .write_enable(write_enable)
);

bind dpda_link dpda_link_open_rules link_open_rules (
    .compute_clk        (compute_clk),
    .link_open          (link_open),
    .fabric_ready_synced(fabric_ready_synced)
);

// The correlator's reset, taken upward, because the gate sees only its enable
bind dpda_clock_gate dpda_gate_reset_rules gate_reset_rules (
    .clk   (clk),
    .reset (dpda_correlator.reset),
    .enable(enable)
);

bind dpda_solver dpda_solver_bubble_rules #(
    .AGES(RESULT_AGE)
) solver_bubble_rules (
    .clk   (clk),
    .reset (reset),
    .stages(stage)
);
