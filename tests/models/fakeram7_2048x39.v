// Behavioural model of fakeram7_2048x39
module fakeram7_2048x39
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 39;
   parameter WORD_DEPTH = 2048;
   parameter ADDR_WIDTH = 11;

   output reg [BITS-1:0]    rd_out;
   input  [ADDR_WIDTH-1:0]  addr_in;
   input                    we_in;
   input  [BITS-1:0]        wd_in;
   input                    clk;
   input                    ce_in;

   reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];

   integer word;

   // A write replaces the word, and a read in the same cycle returns the old word.
   // A write whose enable or address is unknown spoils the whole array.
   always @(posedge clk)
   begin
      if (ce_in === 1'b0)
      begin
         rd_out <= {BITS{1'bx}};
      end
      else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
      begin
         rd_out <= mem[addr_in];
      end
      else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
      begin
         mem[addr_in] <= wd_in;
         rd_out <= mem[addr_in];
      end
      else if (we_in === 1'b0)
      begin
         rd_out <= {BITS{1'bx}};
      end
      else
      begin
         for (word = 0; word < WORD_DEPTH; word = word + 1)
            mem[word] <= {BITS{1'bx}};
         rd_out <= {BITS{1'bx}};
      end
   end

endmodule
