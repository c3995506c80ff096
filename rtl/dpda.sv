// Pumori-DPDA top
module dpda #(
  parameter int LANES = dpda_params::LANES
) (
  input  logic        compute_clk,
  input  logic        compute_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  input  logic        cap_fb_valid,
  input  logic [31:0] cap_fb_data,
  input  logic        cap_pd_valid,
  input  logic [31:0] cap_pd_data,

  input  logic        link_in_valid,
  input  logic [63:0] link_in_data,
  output logic        link_in_ready,
  output logic        link_out_valid,
  output logic [63:0] link_out_data,
  input  logic        link_out_ready,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic compute_reset;
  logic fabric_reset;

  logic        link_open;
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_pop;
  logic        out_ready;
  logic        out_push;
  logic [63:0] out_data;

  logic        capture_start;
  logic        capture_done;
  logic [15:0] skip_fb;
  logic [15:0] skip_pd;
  logic        basis_start;
  logic        basis_done;
  logic        correlator_start;
  logic        correlator_done;
  logic        fill_start;
  logic        fill_done;
  logic        solver_start;
  logic        solver_done;
  logic        pivot_error;
  logic [4:0]  pivot_index;
  logic [31:0] lambda;


  // Stream memory requests
  logic [4:0]            capture_stream_ce;
  logic [4:0]            capture_stream_we;
  logic [4:0][10:0]      capture_stream_addr;
  logic [4:0][38:0]      capture_stream_wdata;
  logic [4:0]            basis_stream_ce;
  logic [4:0]            basis_stream_we;
  logic [4:0][10:0]      basis_stream_addr;
  logic [4:0][38:0]      basis_stream_wdata;
  logic [4:0]            correlator_stream_ce;
  logic [4:0]            correlator_stream_we;
  logic [4:0][10:0]      correlator_stream_addr;
  logic [4:0][38:0]      correlator_stream_wdata;
  logic [4:0]            control_stream_ce;
  logic [4:0]            control_stream_we;
  logic [4:0][10:0]      control_stream_addr;
  logic [4:0][38:0]      control_stream_wdata;
  logic [4:0]            stream_ce;
  logic [4:0]            stream_we;
  logic [4:0][10:0]      stream_addr;
  logic [4:0][38:0]      stream_wdata;
  logic [4:0][38:0]      stream_rdata;

  // Correlation memory requests
  logic                  correlator_corr_ce;
  logic                  correlator_corr_we;
  logic [7:0]            correlator_corr_addr;
  logic [127:0]          correlator_corr_wdata;
  logic                  fill_corr_ce;
  logic                  fill_corr_we;
  logic [7:0]            fill_corr_addr;
  logic [127:0]          fill_corr_wdata;
  logic                  control_corr_ce;
  logic                  control_corr_we;
  logic [7:0]            control_corr_addr;
  logic [127:0]          control_corr_wdata;
  logic                  corr_ce;
  logic                  corr_we;
  logic [7:0]            corr_addr;
  logic [127:0]          corr_wdata;
  logic [127:0]          corr_rdata;

  // Head and tail memory requests
  logic [1:0]            basis_ht_ce;
  logic [1:0]            basis_ht_we;
  logic [1:0][6:0]       basis_ht_addr;
  logic [1:0][63:0]      basis_ht_wdata;
  logic [1:0]            fill_ht_ce;
  logic [1:0]            fill_ht_we;
  logic [1:0][6:0]       fill_ht_addr;
  logic [1:0][63:0]      fill_ht_wdata;
  logic [1:0]            control_ht_ce;
  logic [1:0]            control_ht_we;
  logic [1:0][6:0]       control_ht_addr;
  logic [1:0][63:0]      control_ht_wdata;
  logic [1:0]            ht_ce;
  logic [1:0]            ht_we;
  logic [1:0][6:0]       ht_addr;
  logic [1:0][63:0]      ht_wdata;
  logic [1:0][63:0]      ht_rdata;

  // Matrix bank requests
  logic [3:0]            fill_mat_ce;
  logic [3:0]            fill_mat_we;
  logic [3:0][7:0]       fill_mat_addr;
  logic [3:0][63:0]      fill_mat_wdata;
  logic [3:0]            solver_mat_ce;
  logic [3:0]            solver_mat_we;
  logic [3:0][7:0]       solver_mat_addr;
  logic [3:0][63:0]      solver_mat_wdata;
  logic [3:0]            control_mat_ce;
  logic [3:0]            control_mat_we;
  logic [3:0][7:0]       control_mat_addr;
  logic [3:0][63:0]      control_mat_wdata;
  logic [3:0]            mat_ce;
  logic [3:0]            mat_we;
  logic [3:0][7:0]       mat_addr;
  logic [3:0][63:0]      mat_wdata;
  logic [3:0][63:0]      mat_rdata;

  // Reset synchronizers, each pin in its own domain
  dpda_reset_sync u_compute_reset_sync (
    .clk           (compute_clk),
    .async_reset_n (compute_rst_n),
    .reset         (compute_reset)
  );

  dpda_reset_sync u_fabric_reset_sync (
    .clk           (fabric_clk),
    .async_reset_n (fabric_rst_n),
    .reset         (fabric_reset)
  );

  // Packet link
  dpda_link u_link (
    .fabric_clk           (fabric_clk),
    .fabric_reset         (fabric_reset),
    .compute_rst_n        (compute_rst_n),
    .link_in_valid        (link_in_valid),
    .link_in_data         (link_in_data),
    .link_in_ready        (link_in_ready),
    .link_out_valid       (link_out_valid),
    .link_out_data        (link_out_data),
    .link_out_ready       (link_out_ready),
    .compute_clk          (compute_clk),
    .compute_reset        (compute_reset),
    .fabric_rst_n         (fabric_rst_n),
    .link_open            (link_open),
    .in_valid             (in_valid),
    .in_data              (in_data),
    .in_pop               (in_pop),
    .out_ready            (out_ready),
    .out_push             (out_push),
    .out_data             (out_data)
  );

  // Capture writer
  dpda_capture u_capture (
    .clk              (compute_clk),
    .reset            (compute_reset),
    .start            (capture_start),
    .busy             (),
    .done             (capture_done),
    .skip_fb          (skip_fb),
    .skip_pd          (skip_pd),
    .fb_valid         (cap_fb_valid),
    .fb_data          (cap_fb_data),
    .pd_valid         (cap_pd_valid),
    .pd_data          (cap_pd_data),
    .stream_ce        (capture_stream_ce),
    .stream_we        (capture_stream_we),
    .stream_addr      (capture_stream_addr),
    .stream_wdata     (capture_stream_wdata),
    .stream_rdata     (stream_rdata)
  );

  // Basis generator
  dpda_basis u_basis (
    .clk              (compute_clk),
    .reset            (compute_reset),
    .start            (basis_start),
    .busy             (),
    .done             (basis_done),
    .stream_ce        (basis_stream_ce),
    .stream_we        (basis_stream_we),
    .stream_addr      (basis_stream_addr),
    .stream_wdata     (basis_stream_wdata),
    .stream_rdata     (stream_rdata),
    .ht_ce            (basis_ht_ce),
    .ht_we            (basis_ht_we),
    .ht_addr          (basis_ht_addr),
    .ht_wdata         (basis_ht_wdata),
    .ht_rdata         (ht_rdata)
  );

  // Correlator lanes
  dpda_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk              (compute_clk),
    .reset            (compute_reset),
    .scan_en          (scan_en),
    .start            (correlator_start),
    .busy             (),
    .done             (correlator_done),
    .stream_ce        (correlator_stream_ce),
    .stream_we        (correlator_stream_we),
    .stream_addr      (correlator_stream_addr),
    .stream_wdata     (correlator_stream_wdata),
    .stream_rdata     (stream_rdata),
    .corr_ce          (correlator_corr_ce),
    .corr_we          (correlator_corr_we),
    .corr_addr        (correlator_corr_addr),
    .corr_wdata       (correlator_corr_wdata),
    .corr_rdata       (corr_rdata)
  );

  // Fill unit
  dpda_fill u_fill (
    .clk              (compute_clk),
    .reset            (compute_reset),
    .start            (fill_start),
    .busy             (),
    .done             (fill_done),
    .corr_ce          (fill_corr_ce),
    .corr_we          (fill_corr_we),
    .corr_addr        (fill_corr_addr),
    .corr_wdata       (fill_corr_wdata),
    .corr_rdata       (corr_rdata),
    .ht_ce            (fill_ht_ce),
    .ht_we            (fill_ht_we),
    .ht_addr          (fill_ht_addr),
    .ht_wdata         (fill_ht_wdata),
    .ht_rdata         (ht_rdata),
    .mat_ce           (fill_mat_ce),
    .mat_we           (fill_mat_we),
    .mat_addr         (fill_mat_addr),
    .mat_wdata        (fill_mat_wdata),
    .mat_rdata        (mat_rdata)
  );

  // LDL solver
  dpda_solver u_solver (
    .clk              (compute_clk),
    .reset            (compute_reset),
    .start            (solver_start),
    .busy             (),
    .done             (solver_done),
    .lambda           (lambda),
    .pivot_error      (pivot_error),
    .pivot_index      (pivot_index),
    .mat_ce           (solver_mat_ce),
    .mat_we           (solver_mat_we),
    .mat_addr         (solver_mat_addr),
    .mat_wdata        (solver_mat_wdata),
    .mat_rdata        (mat_rdata)
  );

  // Commands, sequence and outbound packets
  dpda_control u_control (
    .clk              (compute_clk),
    .reset            (compute_reset),
    .link_open        (link_open),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_pop           (in_pop),
    .out_ready        (out_ready),
    .out_push         (out_push),
    .out_data         (out_data),
    .capture_start    (capture_start),
    .capture_done     (capture_done),
    .skip_fb          (skip_fb),
    .skip_pd          (skip_pd),
    .basis_start      (basis_start),
    .basis_done       (basis_done),
    .correlator_start (correlator_start),
    .correlator_done  (correlator_done),
    .fill_start       (fill_start),
    .fill_done        (fill_done),
    .solver_start     (solver_start),
    .solver_done      (solver_done),
    .pivot_error      (pivot_error),
    .pivot_index      (pivot_index),
    .lambda           (lambda),
    .stream_ce        (control_stream_ce),
    .stream_we        (control_stream_we),
    .stream_addr      (control_stream_addr),
    .stream_wdata     (control_stream_wdata),
    .stream_rdata     (stream_rdata),
    .corr_ce          (control_corr_ce),
    .corr_we          (control_corr_we),
    .corr_addr        (control_corr_addr),
    .corr_wdata       (control_corr_wdata),
    .corr_rdata       (corr_rdata),
    .ht_ce            (control_ht_ce),
    .ht_we            (control_ht_we),
    .ht_addr          (control_ht_addr),
    .ht_wdata         (control_ht_wdata),
    .ht_rdata         (ht_rdata),
    .mat_ce           (control_mat_ce),
    .mat_we           (control_mat_we),
    .mat_addr         (control_mat_addr),
    .mat_wdata        (control_mat_wdata),
    .mat_rdata        (mat_rdata)
  );

  // Combine requests, each unit drives zeros when idle
  assign stream_ce = capture_stream_ce | basis_stream_ce | correlator_stream_ce | control_stream_ce;
  assign stream_we = capture_stream_we | basis_stream_we | correlator_stream_we | control_stream_we;
  assign stream_addr = capture_stream_addr | basis_stream_addr | correlator_stream_addr | control_stream_addr;
  assign stream_wdata = capture_stream_wdata | basis_stream_wdata | correlator_stream_wdata | control_stream_wdata;
  assign corr_ce = correlator_corr_ce | fill_corr_ce | control_corr_ce;
  assign corr_we = correlator_corr_we | fill_corr_we | control_corr_we;
  assign corr_addr = correlator_corr_addr | fill_corr_addr | control_corr_addr;
  assign corr_wdata = correlator_corr_wdata | fill_corr_wdata | control_corr_wdata;
  assign ht_ce = basis_ht_ce | fill_ht_ce | control_ht_ce;
  assign ht_we = basis_ht_we | fill_ht_we | control_ht_we;
  assign ht_addr = basis_ht_addr | fill_ht_addr | control_ht_addr;
  assign ht_wdata = basis_ht_wdata | fill_ht_wdata | control_ht_wdata;
  assign mat_ce = fill_mat_ce | solver_mat_ce | control_mat_ce;
  assign mat_we = fill_mat_we | solver_mat_we | control_mat_we;
  assign mat_addr = fill_mat_addr | solver_mat_addr | control_mat_addr;
  assign mat_wdata = fill_mat_wdata | solver_mat_wdata | control_mat_wdata;

  // Memories

  dpda_sram_2048x39 u_stream_mem_0 (
    .clk     (compute_clk),
    .scan_en (scan_en),
    .ce      (stream_ce[0]),
    .we      (stream_we[0]),
    .addr    (stream_addr[0]),
    .wdata   (stream_wdata[0]),
    .rdata   (stream_rdata[0])
  );

  dpda_sram_2048x39 u_stream_mem_1 (
    .clk     (compute_clk),
    .scan_en (scan_en),
    .ce      (stream_ce[1]),
    .we      (stream_we[1]),
    .addr    (stream_addr[1]),
    .wdata   (stream_wdata[1]),
    .rdata   (stream_rdata[1])
  );

  dpda_sram_2048x39 u_stream_mem_2 (
    .clk     (compute_clk),
    .scan_en (scan_en),
    .ce      (stream_ce[2]),
    .we      (stream_we[2]),
    .addr    (stream_addr[2]),
    .wdata   (stream_wdata[2]),
    .rdata   (stream_rdata[2])
  );

  dpda_sram_2048x39 u_stream_mem_3 (
    .clk     (compute_clk),
    .scan_en (scan_en),
    .ce      (stream_ce[3]),
    .we      (stream_we[3]),
    .addr    (stream_addr[3]),
    .wdata   (stream_wdata[3]),
    .rdata   (stream_rdata[3])
  );

  dpda_sram_2048x39 u_stream_mem_4 (
    .clk     (compute_clk),
    .scan_en (scan_en),
    .ce      (stream_ce[4]),
    .we      (stream_we[4]),
    .addr    (stream_addr[4]),
    .wdata   (stream_wdata[4]),
    .rdata   (stream_rdata[4])
  );

  dpda_sram_256x128 u_corr_mem (
    .clk     (compute_clk),
    .scan_en (scan_en),
    .ce      (corr_ce),
    .we      (corr_we),
    .addr    (corr_addr),
    .wdata   (corr_wdata),
    .rdata   (corr_rdata)
  );

  dpda_sram_256x64 u_mat_mem_0 (
    .clk     (compute_clk),
    .scan_en (scan_en),
    .ce      (mat_ce[0]),
    .we      (mat_we[0]),
    .addr    (mat_addr[0]),
    .wdata   (mat_wdata[0]),
    .rdata   (mat_rdata[0])
  );

  dpda_sram_256x64 u_mat_mem_1 (
    .clk     (compute_clk),
    .scan_en (scan_en),
    .ce      (mat_ce[1]),
    .we      (mat_we[1]),
    .addr    (mat_addr[1]),
    .wdata   (mat_wdata[1]),
    .rdata   (mat_rdata[1])
  );

  dpda_sram_256x64 u_mat_mem_2 (
    .clk     (compute_clk),
    .scan_en (scan_en),
    .ce      (mat_ce[2]),
    .we      (mat_we[2]),
    .addr    (mat_addr[2]),
    .wdata   (mat_wdata[2]),
    .rdata   (mat_rdata[2])
  );

  dpda_sram_256x64 u_mat_mem_3 (
    .clk     (compute_clk),
    .scan_en (scan_en),
    .ce      (mat_ce[3]),
    .we      (mat_we[3]),
    .addr    (mat_addr[3]),
    .wdata   (mat_wdata[3]),
    .rdata   (mat_rdata[3])
  );

  dpda_sram_128x64 u_ht_mem_0 (
    .clk     (compute_clk),
    .scan_en (scan_en),
    .ce      (ht_ce[0]),
    .we      (ht_we[0]),
    .addr    (ht_addr[0]),
    .wdata   (ht_wdata[0]),
    .rdata   (ht_rdata[0])
  );

  dpda_sram_128x64 u_ht_mem_1 (
    .clk     (compute_clk),
    .scan_en (scan_en),
    .ce      (ht_ce[1]),
    .we      (ht_we[1]),
    .addr    (ht_addr[1]),
    .wdata   (ht_wdata[1]),
    .rdata   (ht_rdata[1])
  );

  // Scan chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
