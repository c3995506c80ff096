// Asynchronous FIFO, eight words
module dpda_async_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic [3:0]       write_used,
  input  logic             read_clk,
  input  logic             read_reset,
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] words [8];

  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synced;
  logic [3:0] read_pointer_synced;

  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;
  logic       empty;
  logic       load;

  // Write side
  dpda_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk   (write_clk),
    .reset (write_reset),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign read_pointer_synced[3] = read_gray_synced[3];
  assign read_pointer_synced[2] = read_pointer_synced[3] ^ read_gray_synced[2];
  assign read_pointer_synced[1] = read_pointer_synced[2] ^ read_gray_synced[1];
  assign read_pointer_synced[0] = read_pointer_synced[1] ^ read_gray_synced[0];

  assign write_used = write_pointer - read_pointer_synced;
  assign write_full = write_used[3];
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_enable && !write_full) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Store words without reset, read only after they are written
  always_ff @(posedge write_clk) begin
    if (write_enable && !write_full) begin
      words[write_pointer[2:0]] <= write_data;
    end
  end

  // Read side
  dpda_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk   (read_clk),
    .reset (read_reset),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign empty = (read_gray == write_gray_synced);
  assign load = !empty && (!read_valid || read_enable);
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
    end else if (load) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Hold the head word in an output register
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_valid <= 1'b0;
      read_data <= '0;
    end else if (load) begin
      read_valid <= 1'b1;
      read_data <= words[read_pointer[2:0]];
    end else if (read_enable) begin
      read_valid <= 1'b0;
    end
  end

endmodule
