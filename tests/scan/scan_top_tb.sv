`timescale 1ns/1ps

module scan_top_tb;

  logic clk;
  logic scan_en;
  logic [56:0] scan_in;
  logic [56:0] scan_out;

  scan_check #(.CHAINS(57)) u_check (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // the aclk chain shifts on the same edges as the clk chains
  psel_top dut (
    .clk(clk),
    .aclk(clk),
    .rst_n(1'b0),
    .aresetn(1'b0),
    .cand0_valid(1'b0),
    .cand0_last(1'b0),
    .cand0_data('0),
    .cand0_ready(),
    .cand1_valid(1'b0),
    .cand1_last(1'b0),
    .cand1_data('0),
    .cand1_ready(),
    .cand2_valid(1'b0),
    .cand2_last(1'b0),
    .cand2_data('0),
    .cand2_ready(),
    .cand3_valid(1'b0),
    .cand3_last(1'b0),
    .cand3_data('0),
    .cand3_ready(),
    .cand4_valid(1'b0),
    .cand4_last(1'b0),
    .cand4_data('0),
    .cand4_ready(),
    .cand5_valid(1'b0),
    .cand5_last(1'b0),
    .cand5_data('0),
    .cand5_ready(),
    .cmd_valid(),
    .cmd_data(),
    .cmd_credit(1'b0),
    .tbl_valid(1'b0),
    .tbl_first(1'b0),
    .tbl_last(1'b0),
    .tbl_data('0),
    .tbl_ready(),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_awaddr('0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_wdata('0),
    .s_axil_wstrb('0),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_bresp(),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_araddr('0),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
