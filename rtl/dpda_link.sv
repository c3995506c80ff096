// Packet link between fabric and compute domains
module dpda_link (
  input  logic        fabric_clk,
  input  logic        fabric_reset,
  input  logic        compute_rst_n,

  input  logic        link_in_valid,
  input  logic [63:0] link_in_data,
  output logic        link_in_ready,
  output logic        link_out_valid,
  output logic [63:0] link_out_data,
  input  logic        link_out_ready,

  input  logic        compute_clk,
  input  logic        compute_reset,
  input  logic        fabric_rst_n,

  output logic        link_open,
  output logic        in_valid,
  output logic [63:0] in_data,
  input  logic        in_pop,
  output logic        out_ready,
  input  logic        out_push,
  input  logic [63:0] out_data
);

  logic        compute_running_fabric;
  logic        compute_reset_fabric;
  logic        compute_closed_fabric;
  logic        fabric_link_reset;
  logic        fabric_ready;
  logic        fabric_open;
  logic        compute_ready_synced;
  logic        compute_low_seen;

  logic        fabric_running_compute;
  logic        fabric_reset_compute;
  logic        compute_link_reset;
  logic        compute_ready;
  logic        compute_open;
  logic        fabric_ready_synced;
  logic        fabric_low_seen;

  logic        push;
  logic [63:0] push_data;
  logic [3:0]  push_used;
  logic        pop;
  logic        pop_valid;
  logic [63:0] pop_data;
  logic        in_fifo_valid;
  logic        out_fifo_full;

  // Other domain's reset, synchronized on both edges
  // Logic that keeps running must see the other pin change only at its own
  // clock edges, so these synchronizers have no asynchronous clear.
  dpda_sync u_compute_reset_fabric_sync (
    .clk   (fabric_clk),
    .reset (1'b0),
    .d     (compute_rst_n),
    .q     (compute_running_fabric)
  );

  assign compute_reset_fabric = ~compute_running_fabric;

  dpda_sync u_fabric_reset_compute_sync (
    .clk   (compute_clk),
    .reset (1'b0),
    .d     (fabric_rst_n),
    .q     (fabric_running_compute)
  );

  assign fabric_reset_compute = ~fabric_running_compute;

  // Ready flags, one each way
  // A side drops its flag as it closes. It clears its own end of the FIFOs
  // while the other flag reads low, so that the other side is closed by then,
  // and it raises its flag again only after it has seen the other one low.
  dpda_sync u_compute_ready_sync (
    .clk   (fabric_clk),
    .reset (1'b0),
    .d     (compute_ready),
    .q     (compute_ready_synced)
  );

  dpda_sync u_fabric_ready_sync (
    .clk   (compute_clk),
    .reset (1'b0),
    .d     (fabric_ready),
    .q     (fabric_ready_synced)
  );

  // Fabric side of the exchange
  assign fabric_link_reset = fabric_reset | compute_reset_fabric;

  always_ff @(posedge fabric_clk) begin
    if (!compute_ready_synced) begin
      compute_low_seen <= 1'b1;
    end else if (fabric_ready) begin
      compute_low_seen <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_link_reset) begin
      fabric_ready <= 1'b0;
    end else begin
      fabric_ready <= compute_ready_synced & (fabric_ready | compute_low_seen);
    end
  end

  assign fabric_open = fabric_ready & compute_ready_synced & ~fabric_link_reset;

  // Compute side of the exchange
  assign compute_link_reset = compute_reset | fabric_reset_compute;

  always_ff @(posedge compute_clk) begin
    if (!fabric_ready_synced) begin
      fabric_low_seen <= 1'b1;
    end else if (compute_open) begin
      fabric_low_seen <= 1'b0;
    end
  end

  always_ff @(posedge compute_clk) begin
    if (compute_link_reset) begin
      compute_ready <= 1'b0;
      compute_open <= 1'b0;
    end else begin
      compute_ready <= compute_ready | fabric_low_seen;
      compute_open <= compute_ready & fabric_ready_synced;
    end
  end

  assign link_open = compute_open & fabric_ready_synced & ~compute_link_reset;

  // Inbound FIFO
  dpda_async_fifo u_in_fifo (
    .write_clk    (fabric_clk),
    .write_reset  (~compute_ready_synced),
    .write_enable (push & fabric_open),
    .write_data   (push_data),
    .write_full   (),
    .write_used   (push_used),
    .read_clk     (compute_clk),
    .read_reset   (~fabric_ready_synced),
    .read_enable  (in_pop & link_open),
    .read_valid   (in_fifo_valid),
    .read_data    (in_data)
  );

  assign in_valid = in_fifo_valid & link_open;

  // Outbound FIFO
  dpda_async_fifo u_out_fifo (
    .write_clk    (compute_clk),
    .write_reset  (~fabric_ready_synced),
    .write_enable (out_push & out_ready),
    .write_data   (out_data),
    .write_full   (out_fifo_full),
    .write_used   (),
    .read_clk     (fabric_clk),
    .read_reset   (~compute_ready_synced),
    .read_enable  (pop),
    .read_valid   (pop_valid),
    .read_data    (pop_data)
  );

  assign out_ready = ~out_fifo_full & link_open;

  // Fabric port and framing
  // The framing takes the compute flag falling as a compute reset too, because
  // the flag stays low until the fabric side answers, while a pulse shorter
  // than a fabric cycle can slip past the pin's synchronizer.
  assign compute_closed_fabric = compute_reset_fabric | ~compute_ready_synced;

  dpda_link_framing u_framing (
    .clk            (fabric_clk),
    .reset          (fabric_reset),
    .compute_reset  (compute_closed_fabric),
    .open           (fabric_open),
    .link_in_valid  (link_in_valid),
    .link_in_ready  (link_in_ready),
    .link_in_data   (link_in_data),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .link_out_ready (link_out_ready),
    .push           (push),
    .push_data      (push_data),
    .push_used      (push_used),
    .pop_valid      (pop_valid),
    .pop_data       (pop_data),
    .pop            (pop)
  );

endmodule
