`timescale 1ns/1ps

module power_window;
  import psel_tb_pkg::*;

  // window lengths in clk cycles
  localparam int IDLE_SETTLE = 16;
  localparam int FULL_SETTLE = 384;
  localparam int FULL_CYCLES = 512;

  string dump_file = "power.vcd";
  bit dump_opened = 1'b0;
  bit dumping = 1'b0;
  int dump_tail = 0;
  int taken_before [LINKS];

  int idle_run = 0;
  int idle_index = 0;
  bit idle_open = 1'b0;
  real idle_begin;
  int idle_writes;
  int idle_reads;
  int idle_credits;

  int full_run = 0;
  bit full_open = 1'b0;
  bit full_done = 1'b0;
  real full_begin;
  int full_left;
  int full_taking;
  int full_enabled;

  initial begin
    void'($value$plusargs("power_vcd=%s", dump_file));
    for (int link = 0; link < LINKS; link++) taken_before[link] = 0;
  end

  function automatic logic [ENGINES-1:0] engine_clock_enables();
    return {psel_top_tb.dut.u_eng5.clk_en, psel_top_tb.dut.u_eng4.clk_en, psel_top_tb.dut.u_eng3.clk_en,
            psel_top_tb.dut.u_eng2.clk_en, psel_top_tb.dut.u_eng1.clk_en, psel_top_tb.dut.u_eng0.clk_en};
  endfunction

  // one line a window for the driver, times in ns
  function automatic void report(string kind, int index, real from, real to, string detail);
    $display("POWER WINDOW %s %0d %0.3f %0.3f %0d cycles%s", kind, index, from, to,
             $rtoi((to - from) / psel_top_tb.period_ns + 0.5), detail);
  endfunction

  function automatic string idle_traffic();
    return $sformatf(" writes %0d reads %0d credits %0d", idle_writes, idle_reads, idle_credits);
  endfunction

  // control traffic in an idle window: AXI transfers accepted, south credits returned
  always @(posedge psel_top_tb.aclk) begin
    if (idle_open) begin
      if (psel_top_tb.s_axil_awvalid && psel_top_tb.s_axil_awready === 1'b1 && psel_top_tb.s_axil_wvalid &&
          psel_top_tb.s_axil_wready === 1'b1) idle_writes++;
      if (psel_top_tb.s_axil_arvalid && psel_top_tb.s_axil_arready === 1'b1) idle_reads++;
    end
  end

  // sampled mid-cycle, after the testbench and the design have settled from the edge
  always @(negedge psel_top_tb.clk) begin
    logic [ENGINES-1:0] enables;
    bit all_taking;
    bit quiet;

    enables = engine_clock_enables();
    all_taking = 1'b1;
    for (int link = 0; link < LINKS; link++) begin
      if (psel_top_tb.link_next[link] != taken_before[link] + 1) all_taking = 1'b0;
      taken_before[link] = psel_top_tb.link_next[link];
    end
    quiet = psel_top_tb.reset_done && psel_top_tb.rst_n && enables === '0;

    // all engine clocks gated
    if (quiet) begin
      if (idle_open && psel_top_tb.cmd_credit === 1'b1) idle_credits++;
      idle_run++;
      if (idle_run == IDLE_SETTLE) begin
        idle_open = 1'b1;
        idle_begin = $realtime;
        idle_writes = 0;
        idle_reads = 0;
        idle_credits = 0;
      end
    end else begin
      if (idle_open) begin
        report("idle", idle_index, idle_begin, $realtime, idle_traffic());
        idle_index++;
        idle_open = 1'b0;
        dump_tail = 2;
      end
      idle_run = 0;
    end

    // every link takes a position each cycle
    full_run = all_taking ? full_run + 1 : 0;
    if (full_open) begin
      full_taking += int'(all_taking);
      full_enabled += int'(enables === '1);
      full_left--;
      if (full_left == 0) begin
        report("full", 0, full_begin, $realtime, $sformatf(" taking %0d enabled %0d", full_taking, full_enabled));
        full_open = 1'b0;
        full_done = 1'b1;
        dump_tail = 2;
      end
    end else if (!full_done && full_run == FULL_SETTLE) begin
      full_open = 1'b1;
      full_begin = $realtime;
      full_left = FULL_CYCLES;
      full_taking = 0;
      full_enabled = 0;
    end

    // the dump runs from the first quiet cycle of an idle stretch, and from two cycles before the full-load window,
    // to two cycles after a window closes, so that the edges at either end of a window are in it
    if (idle_run > 0 || full_open || (!full_done && full_run >= FULL_SETTLE - 2) || dump_tail > 0) begin
      if (!dump_opened) begin
        $dumpfile(dump_file);
        $dumpvars(0, psel_top_tb.dut);
        dump_opened = 1'b1;
      end else if (!dumping) $dumpon;
      dumping = 1'b1;
    end else if (dumping) begin
      $dumpoff;
      dumping = 1'b0;
    end
    if (dump_tail > 0) dump_tail--;
  end

  // the last idle window ends with the run
  final begin
    if (idle_open) report("idle", idle_index, idle_begin, $realtime, idle_traffic());
    if (full_open) $display("POWER WINDOW full cut by the end of the run after %0d cycles", FULL_CYCLES - full_left);
  end
endmodule

bind psel_top_tb power_window u_power_window();
