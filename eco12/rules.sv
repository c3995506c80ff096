// Internal design rules of release 1.2

// The compute side clears the taken count's synchronizer while it sees the fabric flag low
module dpda_taken_sync_rules (
    input logic       compute_clk,
    input logic       fabric_ready_synced,
    input logic [1:0] taken_gray_synced
);

  int   failures = 0;
  logic low_before = 1'b0;

  always @(posedge compute_clk) begin
    if (low_before === 1'b1 && taken_gray_synced !== 2'b00) begin
      failures++;
      if (failures <= 3) begin
        $display("RULE FAIL %m: taken count %b at %0.3f ns after an edge with the fabric flag seen low", taken_gray_synced,
                 $realtime);
        $error("taken count synchronizer not cleared");
      end
    end
    low_before <= !fabric_ready_synced;
  end

endmodule

bind dpda_link dpda_taken_sync_rules taken_sync_rules (
    .compute_clk        (compute_clk),
    .fabric_ready_synced(fabric_ready_synced),
    .taken_gray_synced  (taken_gray_synced)
);
