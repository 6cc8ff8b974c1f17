`timescale 1ns/1ps

module xprop_engine_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 200;
  localparam int CONTROLS = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cin_credit;
  logic cout_cmd_valid;
  logic cout_lit_valid;
  logic stat_idle;
  logic stat_stall;

  always #0.4 clk = ~clk;

  psel_engine dut (
    .clk(clk),
    .clk_en(1'b1),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .cin_valid(1'b0),
    .cin_first(1'b0),
    .cin_last(1'b0),
    .cin_data('0),
    .cin_link('0),
    .cin_npostfix('0),
    .cin_ndirect('0),
    .cin_mode('0),
    .cin_wbits('0),
    .cin_credit(cin_credit),
    .tb_valid(1'b0),
    .tb_addr('0),
    .tb_data('0),
    .cout_cmd_valid(cout_cmd_valid),
    .cout_cmd_data(),
    .cout_cmd_credit(1'b0),
    .cout_lit_valid(cout_lit_valid),
    .cout_lit_data(),
    .cout_lit_credit(1'b0),
    .stat_idle(stat_idle),
    .stat_stall(stat_stall)
  );

  logic [CONTROLS-1:0] control;
  string names [CONTROLS] = '{"cin_credit", "cout_cmd_valid", "cout_lit_valid", "stat_idle", "stat_stall"};
  int unknown [CONTROLS];
  int failed;

  assign control = {stat_stall, stat_idle, cout_lit_valid, cout_cmd_valid, cin_credit};

  initial begin
    // the reset pin is sampled low at exactly its minimum number of edges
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
    $display("XPROP PASS: %0d control outputs known in all %0d cycles after a reset of %0d cycles",
             CONTROLS, CHECK_CYCLES, RESET_CYCLES);
    $finish;
  end

endmodule
