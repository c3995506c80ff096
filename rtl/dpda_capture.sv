// Capture writer
module dpda_capture (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  start,
  output logic                  busy,
  output logic                  done,
  input  logic [15:0]           skip_fb,
  input  logic [15:0]           skip_pd,
  input  logic                  fb_valid,
  input  logic [31:0]           fb_data,
  input  logic                  pd_valid,
  input  logic [31:0]           pd_data,
  output logic [4:0]            stream_ce,
  output logic [4:0]            stream_we,
  output logic [4:0][10:0]      stream_addr,
  output logic [4:0][38:0]      stream_wdata,
  input  logic [4:0][38:0]      stream_rdata
);

  // Pin registers, deliberately without reset or enable so that every pin
  // goes straight to a flop next to the west edge.
  logic        fb_valid_q;
  logic [31:0] fb_data_q;
  logic        pd_valid_q;
  logic [31:0] pd_data_q;

  always_ff @(posedge clk) begin
    fb_valid_q <= fb_valid;
    fb_data_q <= fb_data;
    pd_valid_q <= pd_valid;
    pd_data_q <= pd_data;
  end

  // Common start on the first feedback sample
  // Both streams begin counting in the cycle of the first feedback valid after
  // the arm point, so that the pairing does not depend on when the command
  // crossed from the fabric clock.
  logic        armed;
  logic        begin_count;

  assign begin_count = armed & fb_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (start) begin
      armed <= 1'b1;
    end else if (fb_valid_q) begin
      armed <= 1'b0;
    end
  end

  // Per-stream skip and store counters
  logic        fb_run;
  logic        pd_run;
  logic        fb_active;
  logic [15:0] fb_skip;
  logic [10:0] fb_count;
  logic        fb_store;
  logic        fb_last;
  logic        pd_active;
  logic [15:0] pd_skip;
  logic [10:0] pd_count;
  logic        pd_store;
  logic        pd_last;

  assign fb_run = fb_active | begin_count;
  assign pd_run = pd_active | begin_count;
  assign fb_store = fb_run & fb_valid_q & (fb_skip == 16'd0);
  assign fb_last = fb_store & (fb_count == 11'd2047);
  assign pd_store = pd_run & pd_valid_q & (pd_skip == 16'd0);
  assign pd_last = pd_store & (pd_count == 11'd2047);

  always_ff @(posedge clk) begin
    if (reset) begin
      fb_active <= 1'b0;
      fb_skip <= '0;
      fb_count <= '0;
    end else if (start) begin
      fb_active <= 1'b0;
      fb_skip <= skip_fb;
      fb_count <= '0;
    end else begin
      if (begin_count)
        fb_active <= 1'b1;
      if (fb_run & fb_valid_q) begin
        if (fb_skip != 16'd0)
          fb_skip <= fb_skip - 16'd1;
        else
          fb_count <= fb_count + 11'd1;
        if (fb_last)
          fb_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pd_active <= 1'b0;
      pd_skip <= '0;
      pd_count <= '0;
    end else if (start) begin
      pd_active <= 1'b0;
      pd_skip <= skip_pd;
      pd_count <= '0;
    end else begin
      if (begin_count)
        pd_active <= 1'b1;
      if (pd_run & pd_valid_q) begin
        if (pd_skip != 16'd0)
          pd_skip <= pd_skip - 16'd1;
        else
          pd_count <= pd_count + 11'd1;
        if (pd_last)
          pd_active <= 1'b0;
      end
    end
  end

  // Write requests, zero when idle
  always_ff @(posedge clk) begin
    if (reset | start | ~fb_store) begin
      stream_ce[0] <= 1'b0;
      stream_we[0] <= 1'b0;
      stream_addr[0] <= '0;
      stream_wdata[0] <= '0;
    end else begin
      stream_ce[0] <= 1'b1;
      stream_we[0] <= 1'b1;
      stream_addr[0] <= fb_count;
      stream_wdata[0] <= {7'd0, fb_data_q};
    end
  end

  always_ff @(posedge clk) begin
    if (reset | start | ~pd_store) begin
      stream_ce[1] <= 1'b0;
      stream_we[1] <= 1'b0;
      stream_addr[1] <= '0;
      stream_wdata[1] <= '0;
    end else begin
      stream_ce[1] <= 1'b1;
      stream_we[1] <= 1'b1;
      stream_addr[1] <= pd_count;
      stream_wdata[1] <= {7'd0, pd_data_q};
    end
  end

  assign stream_ce[4:2] = '0;
  assign stream_we[4:2] = '0;
  assign stream_addr[4:2] = '0;
  assign stream_wdata[4:2] = '0;

  // Completion
  logic fb_complete;
  logic pd_complete;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      fb_complete <= 1'b0;
      pd_complete <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      fb_complete <= 1'b0;
      pd_complete <= 1'b0;
    end else begin
      done <= 1'b0;
      if (fb_last)
        fb_complete <= 1'b1;
      if (pd_last)
        pd_complete <= 1'b1;
      if (busy & (fb_complete | fb_last) & (pd_complete | pd_last)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
