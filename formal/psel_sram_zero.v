// The insert buffer's SRAM for the replay of the lead proof's harness: the proof leaves the read data
// free, and the replay reads zeros, since the lead depends on byte counts, not on byte values.
module psel_sram_256x64 (
  input clk,
  input enable,
  input write,
  input [7:0] addr,
  input [63:0] wdata,
  output [63:0] rdata
);

  assign rdata = 64'd0;

endmodule
