module psel_sram_256x64 (
  input clk,
  input enable,
  input write,
  input [7:0] addr,
  input [63:0] wdata,
  output [63:0] rdata
);

  // read data is left free
  assign rdata = $anyseq;

endmodule
