module psel_build_formal
  import psel_pkg::*;
#(
  parameter int OWED_MAX = 400,
  parameter int STEP_CASE = 8,
  parameter int STEP_SLOT = 8,
  parameter bit STEP_PIPE = 1,
  parameter bit STEP_REC = 1,
  parameter bit STEP_QUEUE = 1,
  parameter bit STEP_STALL = 1,
  parameter bit STEP_BUF = 1,
  parameter bit STEP_HOLD = 1,
  parameter bit STEP_OWED = 1,
  parameter bit STEP_SUM = 1,
  parameter bit STEP_USED = 1,
  parameter bit STEP_CAP = 1,
  parameter bit STEP_CAPB = 1,
  parameter bit STEP_CAPQ = 1
) (
  input  logic clk,
  input  logic move_total,
  input  logic move_decide,
  input  logic new_valid,
  input  logic new_last,
  input  logic choose_copy,
  input  logic choose_literal,
  input  logic [7:0] any_value,
  input  stream_param_t any_param,
  input  logic [DIST_W-1:0] any_dist,
  input  logic [LEN_W-1:0] any_len,
  input  logic [3:0][DIST_W-1:0] any_ring,
  input  logic cmd_credit,
  input  logic lit_credit
);

  // reset for the first three edges
`ifdef BUILD_FREE
  // the step starts from any state out of reset
  logic [1:0] reset_count;

  always_comb begin
    assume (reset_count == 2'd3);
  end
`else
  logic [1:0] reset_count = 2'd0;
`endif
  logic rst_n;

  always_ff @(posedge clk) begin
    if (reset_count != 2'd3) begin
      reset_count <= reset_count + 2'd1;
    end
  end

  assign rst_n = reset_count == 2'd3;

  // credits come back in any pattern
  psel_build_env #(
    .OWED_MAX(OWED_MAX),
    .STEP_CASE(STEP_CASE),
    .STEP_SLOT(STEP_SLOT),
    .STEP_PIPE(STEP_PIPE),
    .STEP_REC(STEP_REC),
    .STEP_QUEUE(STEP_QUEUE),
    .STEP_STALL(STEP_STALL),
    .STEP_BUF(STEP_BUF),
    .STEP_HOLD(STEP_HOLD),
    .STEP_OWED(STEP_OWED),
    .STEP_SUM(STEP_SUM),
    .STEP_USED(STEP_USED),
    .STEP_CAP(STEP_CAP),
    .STEP_CAPB(STEP_CAPB),
    .STEP_CAPQ(STEP_CAPQ)
  ) u_env (
    .clk(clk),
    .rst_n(rst_n),
    .move_total(move_total),
    .move_decide(move_decide),
    .new_valid(new_valid),
    .new_last(new_last),
    .choose_copy(choose_copy),
    .choose_literal(choose_literal),
    .any_value(any_value),
    .any_param(any_param),
    .any_dist(any_dist),
    .any_len(any_len),
    .any_ring(any_ring),
    .cmd_credit(cmd_credit),
    .lit_credit(lit_credit),
    .cmd_valid(),
    .cmd_data(),
    .lit_valid(),
    .lit_data()
  );

endmodule
