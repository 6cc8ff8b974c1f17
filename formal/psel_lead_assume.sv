// The lead proof replaces the rest of the design by free inputs under a few rules. These checkers hold
// the RTL to those rules in the top testbench.

// decisions, the decision order and the root clock gate of one engine, at the command builder's inputs
module psel_lead_engine_check
  import psel_pkg::*;
(
  input logic clk,
  input logic gclk,
  input logic rst_nq,
  input logic scan_en,
  input logic gate_enable,
  input logic total_advance,
  input logic decide_advance,
  input logic fire,
  input logic fire_first,
  input logic fire_last,
  input logic fire_copy,
  input logic fire_literal,
  input logic [RUN_W-1:0] fire_run,
  input logic next_last,
  input logic stall,
  input logic cmd_credit,
  input logic lit_credit,
  input logic cout_cmd_valid,
  input logic cout_lit_valid,
  input logic cout_cmd_credit,
  input logic cout_lit_credit,
  input logic rec_valid,
  input logic [2:0] cmd_count,
  input logic [3:0] run_count,
  input logic [8:0] fetch_left,
  input logic pending,
  input logic [1:0] hold_count,
  input logic [3:0] cmd_credits,
  input logic [3:0] lit_credits
);

  // reference of the decision order, on the engine's own clock
  logic first_expected;
  logic [RUN_W-1:0] run_next;
  logic [RUN_W-1:0] run_expected;
  logic total_last;
  logic reset_seen = 1'b0;
  int decisions = 0;

  assign run_expected = fire_first ? '0 : run_next;

  // the gate is open while the reset is asserted, so every reset edge reaches the engine
  always_ff @(posedge clk) begin
    if (!rst_nq) begin
      reset_seen <= 1'b1;
    end
  end

  // whether the latest decision was a copy, for the scorer's rules
  logic after_copy;

  always_ff @(posedge gclk) begin
    if (!rst_nq || scan_en) begin
      after_copy <= 1'b0;
    end else if (fire) begin
      after_copy <= fire_copy;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_nq || scan_en) begin
      first_expected <= 1'b1;
      run_next <= '0;
    end else if (fire) begin
      first_expected <= fire_last;
      run_next <= fire_copy ? '0 : (fire_literal ? run_expected + 1'b1 : run_expected);
      decisions <= decisions + 1;
    end
    if (total_advance) begin
      total_last <= next_last;
    end
  end

  // the total stage moves only with the decide stage ahead of it
  always_ff @(posedge gclk) begin
    if (reset_seen && rst_nq && !scan_en && total_advance) begin
      r9_order: assert (decide_advance)
        else $error("%m: R9 total stage advances while the decide stage holds");
    end
  end

  always_ff @(posedge gclk) begin
    if (reset_seen && rst_nq && !scan_en && fire) begin
      r1_stall: assert (!stall)
        else $error("%m: R1 decision while the builder stalls");
      r2_first: assert (fire_first == first_expected)
        else $error("%m: R2 fire_first %b, expected %b", fire_first, first_expected);
      r3_kind: assert (!(fire_copy && fire_literal))
        else $error("%m: R3 decision is both a copy and a literal");
      r4_run: assert (fire_run == run_expected)
        else $error("%m: R4 decide_run %0d, expected %0d", fire_run, run_expected);
      r5_last: assert (fire_last == total_last)
        else $error("%m: R5 decide last %b, total stage last %b at its latest advance", fire_last, total_last);
      // the scorer's rules, which the coder storage's checks assume
      r10_first: assert (!fire_first || fire_literal)
        else $error("%m: R10 a stream's first decision is not a literal");
      r11_copy_last: assert (!(fire_copy && fire_last))
        else $error("%m: R11 a copy is the last decision of its stream");
      r12_covered: assert (!after_copy || (!fire_copy && !fire_literal))
        else $error("%m: R12 the decision after a copy is not covered");
    end
  end

  // skipped edges of the root gate, on the free clock
  // The gate's latch is open while clk is low, so the enable sampled at the rising edge is the one that
  // decides whether the edge passes.
  logic builder_empty;
  int skipped = 0;

  assign builder_empty = !rec_valid && cmd_count == '0 && run_count == '0 && fetch_left == '0 && !pending &&
                         hold_count == '0 && cmd_credits == 4'(LANE_CREDITS) && lit_credits == 4'(LANE_CREDITS) &&
                         !cout_cmd_valid && !cout_lit_valid && !cmd_credit && !lit_credit;

  always_ff @(posedge clk) begin
    if (reset_seen && rst_nq && !scan_en && !gate_enable) begin
      skipped <= skipped + 1;
      r6_gate: assert (builder_empty && !cout_cmd_credit && !cout_lit_credit)
        else $error("%m: R6 edge skipped with rec_valid %b, cmd_count %0d, run_count %0d, fetch_left %0d, pending %b, hold_count %0d, credits %0d/%0d, valids %b%b, credit registers %b%b, returns %b%b",
                    rec_valid, cmd_count, run_count, fetch_left, pending, hold_count, cmd_credits, lit_credits,
                    cout_cmd_valid, cout_lit_valid, cmd_credit, lit_credit, cout_cmd_credit, cout_lit_credit);
    end
  end

  final $display("LEAD ASSUME %m: %0d decisions, %0d skipped edges", decisions, skipped);

endmodule

// lane credits of every engine and the collector's lane buffers
module psel_lead_lane_check
  import psel_pkg::*;
(
  input logic clk,
  input logic scan_en,
  input logic collect_rst_n,
  input logic [ENGINES-1:0] ports_open,
  input logic [ENGINES-1:0][3:0] cmd_credits,
  input logic [ENGINES-1:0][3:0] lit_credits,
  input logic [ENGINES-1:0] cmd_valid,
  input logic [ENGINES-1:0] lit_valid,
  input logic [ENGINES-1:0] cmd_credit,
  input logic [ENGINES-1:0] lit_credit,
  input logic [ENGINES-1:0] cout_cmd_credit,
  input logic [ENGINES-1:0] cout_lit_credit,
  input logic [2*ENGINES-1:0] c0_valid,
  input logic [2*ENGINES-1:0] taken_q,
  input logic [2*ENGINES-1:0][3:0] fifo_count
);

  // The collector's reset runs two edges ahead of the engines', so a lane's sum is checked only while the
  // collector is out of reset and the engine's ports are open.
  logic [ENGINES-1:0][4:0] cmd_sum;
  logic [ENGINES-1:0][4:0] lit_sum;
  logic collect_reset_seen = 1'b0;
  logic [ENGINES-1:0] engine_reset_seen = '0;
  int checked = 0;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      cmd_sum[e] = 5'(cmd_credits[e]) + 5'(cmd_valid[e]) + 5'(c0_valid[2*e]) + 5'(fifo_count[2*e]) + 5'(taken_q[2*e]) +
                   5'(cout_cmd_credit[e]) + 5'(cmd_credit[e]);
      lit_sum[e] = 5'(lit_credits[e]) + 5'(lit_valid[e]) + 5'(c0_valid[2*e+1]) + 5'(fifo_count[2*e+1]) + 5'(taken_q[2*e+1]) +
                   5'(cout_lit_credit[e]) + 5'(lit_credit[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!collect_rst_n) begin
      collect_reset_seen <= 1'b1;
    end
    engine_reset_seen <= engine_reset_seen | ~ports_open;
  end

  always_ff @(posedge clk) begin
    if (collect_reset_seen && collect_rst_n && !scan_en) begin
      for (int k = 0; k < 2 * ENGINES; k++) begin
        r7_fifo: assert (fifo_count[k] <= 4'(LANE_CREDITS))
          else $error("%m: R7 engine %0d %s lane buffer holds %0d records", k / 2, k % 2 ? "literal" : "command", fifo_count[k]);
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (engine_reset_seen[e] && ports_open[e]) begin
          r7_cmd: assert (cmd_sum[e] == 5'(LANE_CREDITS))
            else $error("%m: R7 engine %0d command lane: credits %0d, valid %b, C0 %b, buffer %0d, taken %b, returns %b%b sum to %0d",
                        e, cmd_credits[e], cmd_valid[e], c0_valid[2*e], fifo_count[2*e], taken_q[2*e], cout_cmd_credit[e],
                        cmd_credit[e], cmd_sum[e]);
          r7_lit: assert (lit_sum[e] == 5'(LANE_CREDITS))
            else $error("%m: R7 engine %0d literal lane: credits %0d, valid %b, C0 %b, buffer %0d, taken %b, returns %b%b sum to %0d",
                        e, lit_credits[e], lit_valid[e], c0_valid[2*e+1], fifo_count[2*e+1], taken_q[2*e+1], cout_lit_credit[e],
                        lit_credit[e], lit_sum[e]);
        end
      end
      checked <= checked + 1;
    end
  end

  final $display("LEAD ASSUME %m: %0d edges of lane credits", checked);

endmodule

// south credits as the coder returns them
module psel_lead_south_check (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic [4:0] south_credits,
  input logic [5:0] south_held,
  input logic cmd_credit
);

  logic reset_seen = 1'b0;
  logic [5:0] limit;
  int returns = 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      limit <= {1'b0, south_credits};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && !scan_en) begin
      r8_held: assert (south_held <= limit)
        else $error("%m: R8 collector holds %0d south credits, %0d taken at reset", south_held, limit);
      r8_return: assert (!(cmd_credit && south_held == limit))
        else $error("%m: R8 south credit returned with all %0d credits held", limit);
      returns <= returns + int'(cmd_credit);
    end
  end

  final $display("LEAD ASSUME %m: %0d south credits returned", returns);

endmodule

bind psel_engine psel_lead_engine_check u_lead_check (
  .clk(clk),
  .gclk(gclk),
  .rst_nq(rst_nq),
  .scan_en(scan_en),
  .gate_enable(u_clkgate.enable),
  .total_advance(advance[ST_TOTAL]),
  .decide_advance(advance[ST_DECIDE]),
  .fire(u_cmdbuild.fire),
  .fire_first(u_cmdbuild.fire_first),
  .fire_last(u_cmdbuild.fire_last),
  .fire_copy(u_cmdbuild.fire_copy),
  .fire_literal(u_cmdbuild.fire_literal),
  .fire_run(u_cmdbuild.fire_run),
  .next_last(u_cmdbuild.next_last),
  .stall(u_cmdbuild.stall),
  .cmd_credit(cmd_credit),
  .lit_credit(lit_credit),
  .cout_cmd_valid(cout_cmd_valid),
  .cout_lit_valid(cout_lit_valid),
  .cout_cmd_credit(cout_cmd_credit),
  .cout_lit_credit(cout_lit_credit),
  .rec_valid(u_cmdbuild.rec_valid),
  .cmd_count(u_cmdbuild.cmd_count),
  .run_count(u_cmdbuild.run_count),
  .fetch_left(u_cmdbuild.fetch_left),
  .pending(u_cmdbuild.pending),
  .hold_count(u_cmdbuild.hold_count),
  .cmd_credits(u_cmdbuild.cmd_credits),
  .lit_credits(u_cmdbuild.lit_credits)
);

// the same signal of every engine, engine 0 in the lowest bits
`define PSEL_LEAD_ENGINES(name) {u_eng5.name, u_eng4.name, u_eng3.name, u_eng2.name, u_eng1.name, u_eng0.name}
`define PSEL_LEAD_LANES(name) {u_collect.g_lane[11].name, u_collect.g_lane[10].name, u_collect.g_lane[9].name, \
  u_collect.g_lane[8].name, u_collect.g_lane[7].name, u_collect.g_lane[6].name, u_collect.g_lane[5].name, \
  u_collect.g_lane[4].name, u_collect.g_lane[3].name, u_collect.g_lane[2].name, u_collect.g_lane[1].name, \
  u_collect.g_lane[0].name}

bind psel_top psel_lead_lane_check u_lead_lanes (
  .clk(clk),
  .scan_en(scan_en),
  .collect_rst_n(collect_rst_q),
  .ports_open(`PSEL_LEAD_ENGINES(ports_open)),
  .cmd_credits(`PSEL_LEAD_ENGINES(u_cmdbuild.cmd_credits)),
  .lit_credits(`PSEL_LEAD_ENGINES(u_cmdbuild.lit_credits)),
  .cmd_valid(cout_cmd_valid),
  .lit_valid(cout_lit_valid),
  .cmd_credit(`PSEL_LEAD_ENGINES(cmd_credit)),
  .lit_credit(`PSEL_LEAD_ENGINES(lit_credit)),
  .cout_cmd_credit(cout_cmd_credit),
  .cout_lit_credit(cout_lit_credit),
  .c0_valid(u_collect.c0_valid),
  .taken_q(u_collect.taken_q),
  .fifo_count(`PSEL_LEAD_LANES(u_fifo.count))
);

`undef PSEL_LEAD_ENGINES
`undef PSEL_LEAD_LANES

bind psel_top psel_lead_south_check u_lead_south (
  .clk(clk),
  .rst_n(collect_rst_q),
  .scan_en(scan_en),
  .south_credits(south_credits),
  .south_held(south_held),
  .cmd_credit(cmd_credit)
);
