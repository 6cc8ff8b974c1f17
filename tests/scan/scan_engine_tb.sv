`timescale 1ns/1ps

module scan_engine_tb;

  logic clk;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_check #(.CHAINS(8)) u_check (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  psel_engine dut (
    .clk(clk),
    .clk_en(1'b0),
    .rst_n(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cin_valid(1'b0),
    .cin_first(1'b0),
    .cin_last(1'b0),
    .cin_data('0),
    .cin_link('0),
    .cin_npostfix('0),
    .cin_ndirect('0),
    .cin_mode('0),
    .cin_wbits('0),
    .cin_credit(),
    .tb_valid(1'b0),
    .tb_addr('0),
    .tb_data('0),
    .cout_cmd_valid(),
    .cout_cmd_data(),
    .cout_cmd_credit(1'b0),
    .cout_lit_valid(),
    .cout_lit_data(),
    .cout_lit_credit(1'b0),
    .stat_idle(),
    .stat_stall()
  );

endmodule
