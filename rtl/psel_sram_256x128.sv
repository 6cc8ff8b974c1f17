module psel_sram_256x128 (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram_256x128 u_ram (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(write),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
