// SRAM wrapper, fakeram7_128x64
module dpda_sram_128x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [6:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic chip_enable;
  logic write_enable;

  // Block every access during scan shift
  assign chip_enable = ce & ~scan_en;
  assign write_enable = we & ~scan_en;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
