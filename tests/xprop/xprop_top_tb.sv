`timescale 1ns/1ps

module xprop_top_tb;

  localparam int RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 200;
  localparam int CONTROLS = 17;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic cand0_ready;
  logic cand1_ready;
  logic cand2_ready;
  logic cand3_ready;
  logic cand4_ready;
  logic cand5_ready;
  logic cmd_valid;
  logic tbl_ready;
  logic s_axil_awready;
  logic s_axil_wready;
  logic s_axil_bvalid;
  logic [1:0] s_axil_bresp;
  logic s_axil_arready;
  logic s_axil_rvalid;
  logic [1:0] s_axil_rresp;

  // aclk is clk divided by two, rising edges aligned
  always begin
    #0.4 clk = 1'b1;
    aclk = ~aclk;
    #0.4 clk = 1'b0;
  end

  psel_top dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .cand0_valid(1'b0),
    .cand0_last(1'b0),
    .cand0_data('0),
    .cand0_ready(cand0_ready),
    .cand1_valid(1'b0),
    .cand1_last(1'b0),
    .cand1_data('0),
    .cand1_ready(cand1_ready),
    .cand2_valid(1'b0),
    .cand2_last(1'b0),
    .cand2_data('0),
    .cand2_ready(cand2_ready),
    .cand3_valid(1'b0),
    .cand3_last(1'b0),
    .cand3_data('0),
    .cand3_ready(cand3_ready),
    .cand4_valid(1'b0),
    .cand4_last(1'b0),
    .cand4_data('0),
    .cand4_ready(cand4_ready),
    .cand5_valid(1'b0),
    .cand5_last(1'b0),
    .cand5_data('0),
    .cand5_ready(cand5_ready),
    .cmd_valid(cmd_valid),
    .cmd_data(),
    .cmd_credit(1'b0),
    .tbl_valid(1'b0),
    .tbl_first(1'b0),
    .tbl_last(1'b0),
    .tbl_data('0),
    .tbl_ready(tbl_ready),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr('0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata('0),
    .s_axil_wstrb('0),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b0),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr('0),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b0),
    .s_axil_rdata(),
    .s_axil_rresp(s_axil_rresp),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  logic [CONTROLS-1:0] control;
  string names [CONTROLS] = '{
    "cand0_ready", "cand1_ready", "cand2_ready", "cand3_ready", "cand4_ready", "cand5_ready",
    "cmd_valid", "tbl_ready", "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp[0]",
    "s_axil_bresp[1]", "s_axil_arready", "s_axil_rvalid", "s_axil_rresp[0]", "s_axil_rresp[1]"
  };
  int unknown [CONTROLS];
  int failed;

  assign control = {
    {s_axil_rresp, s_axil_rvalid, s_axil_arready, s_axil_bresp, s_axil_bvalid, s_axil_wready,
    s_axil_awready, tbl_ready, cmd_valid, cand5_ready, cand4_ready, cand3_ready, cand2_ready,
    cand1_ready, cand0_ready}
  };

  // each reset pin is sampled low at exactly its minimum number of edges
  initial begin
    repeat (AXI_RESET_CYCLES) @(posedge aclk);
    @(negedge clk);
    aresetn = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        if ($isunknown(control[bit_index])) begin
          if (unknown[bit_index] == 0)
            $display("xprop_check: %s is %b in cycle %0d after the reset", names[bit_index], control[bit_index], cycle);
          unknown[bit_index]++;
        end
      end
    end

    failed = 0;
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if (unknown[bit_index] != 0) begin
        $display("xprop_check: %s unknown in %0d of %0d cycles", names[bit_index], unknown[bit_index], CHECK_CYCLES);
        failed++;
      end
    end
    if (failed != 0) $fatal(1, "XPROP FAIL: %0d of %0d control outputs unknown after the reset", failed, CONTROLS);
    $display("XPROP PASS: %0d control outputs known in all %0d cycles after resets of %0d clk and %0d aclk cycles",
             CONTROLS, CHECK_CYCLES, RESET_CYCLES, AXI_RESET_CYCLES);
    $finish;
  end

endmodule
