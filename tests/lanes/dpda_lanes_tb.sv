// Lane-count testbench
`timescale 1ns/1ps

module dpda_lanes_tb #(
  parameter int LANES = 8
);

  localparam real COMPUTE_HALF_NS = 0.37035;
  localparam real FABRIC_HALF_NS = 1.0;
  localparam real WATCHDOG_NS = 400000.0;

  logic        compute_clk;
  logic        compute_rst_n;
  logic        fabric_clk;
  logic        fabric_rst_n;
  logic        cap_fb_valid;
  logic [31:0] cap_fb_data;
  logic        cap_pd_valid;
  logic [31:0] cap_pd_data;
  logic        link_in_valid;
  logic [63:0] link_in_data;
  logic        link_in_ready;
  logic        link_out_valid;
  logic [63:0] link_out_data;
  logic        link_out_ready;
  logic [15:0] scan_out;

  dpda #(.LANES(LANES)) dut (
    .compute_clk    (compute_clk),
    .compute_rst_n  (compute_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .cap_fb_valid   (cap_fb_valid),
    .cap_fb_data    (cap_fb_data),
    .cap_pd_valid   (cap_pd_valid),
    .cap_pd_data    (cap_pd_data),
    .link_in_valid  (link_in_valid),
    .link_in_data   (link_in_data),
    .link_in_ready  (link_in_ready),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .link_out_ready (link_out_ready),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  dpda_tb_host #(.LANES(LANES)) host (
    .compute_clk    (compute_clk),
    .fabric_clk     (fabric_clk),
    .compute_rst_n  (compute_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .cap_fb_valid   (cap_fb_valid),
    .cap_fb_data    (cap_fb_data),
    .cap_pd_valid   (cap_pd_valid),
    .cap_pd_data    (cap_pd_data),
    .link_in_valid  (link_in_valid),
    .link_in_data   (link_in_data),
    .link_in_ready  (link_in_ready),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .link_out_ready (link_out_ready)
  );

  initial begin
    compute_clk = 0;
    forever #(COMPUTE_HALF_NS) compute_clk = ~compute_clk;
  end

  initial begin
    fabric_clk = 0;
    forever #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("watchdog expired");
    $display("LANES FAIL");
    $error("watchdog");
    $finish;
  end

  // Capture, update, then every correlation through the read path
  initial begin
    #0.001;
    $display("lanes %0d, bound %0d cycles", LANES, host.UPDATE_BOUND);
    host.power_on(0.3);
    host.load_case("pa_nominal");
    host.write_case_registers();
    host.capture();
    host.update_success();
    host.read_correlations();
    host.check_replies();
    $display("LANES %0d update_cycles %0d bound %0d", LANES, host.update_cycles_max, host.UPDATE_BOUND);
    host.check_quiet("end of run");
    if (host.total_errors() == 0) begin
      $display("LANES PASS");
    end else begin
      $display("%0d checks failed", host.total_errors());
      $display("LANES FAIL");
      $error("%0d checks failed", host.total_errors());
    end
    $finish;
  end

endmodule
