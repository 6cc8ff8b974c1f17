// The lead proof's harness (psel_lead_formal) driven cycle by cycle from a recording of the top testbench,
// written as lead_replay.hex by formal/lead_replay.py. Each row holds the harness's free inputs for one cycle
// and what the RTL did in the recorded cycle, so that the replay fails as soon as the harness leaves the
// recording: a decision that the harness does not take, another stall of the command builder, or another
// set of records taken by the collector. Every assumption and invariant of the harness is checked along
// the way, and the lead against LEAD_BOUND.

module psel_lead_replay
  import psel_pkg::*;
#(
  parameter int LEAD_BOUND = 313,
  parameter int OWED_MAX = 305,
  parameter int ROWS = 2
) (
  input logic clk
);

  // row: [0] move, [1] new_last, [2] copy, [3] literal, [9:4] other command sends, [15:10] other literal sends,
  // [16] coder credit, [17] compare, [18] stall, [19] decision, [31:20] records taken
  logic [31:0] rom [0:ROWS-1];

  initial $readmemh("lead_replay.hex", rom);

  logic [15:0] row = '0;
  logic [31:0] now;

  always_ff @(posedge clk) begin
    if (row != 16'(ROWS - 1)) begin
      row <= row + 16'd1;
    end
  end

  assign now = rom[row];

  psel_lead_formal #(
    .ENGINE(2),
    .LEAD_BOUND(LEAD_BOUND),
    .OWED_MAX(OWED_MAX)
  ) u_lead (
    .clk(clk),
    .move_total(now[0]),
    .move_decide(now[0]),
    .new_valid(1'b1),
    .new_last(now[1]),
    .choose_copy(now[2]),
    .choose_literal(now[3]),
    .any_value('0),
    .any_param('0),
    .any_dist('0),
    .any_len('0),
    .any_ring('0),
    .other_cmd_send(now[9:4]),
    .other_lit_send(now[15:10]),
    .coder_credit(now[16]),
    .south_credits(5'd16)
  );

  // the harness follows the recording
  always_comb begin
    if (now[17]) begin
      replay_stall: assert (u_lead.u_env.u_build.stall == now[18]);
      replay_decision: assert (u_lead.u_env.fire == now[19]);
      replay_taken: assert (u_lead.u_collect.taken == now[31:20]);
    end
  end

endmodule
