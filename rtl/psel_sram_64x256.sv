module psel_sram_64x256 (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [5:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_64x256 u_ram (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(write),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
