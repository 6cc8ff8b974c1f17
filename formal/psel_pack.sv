// The collector's round robin paces each engine's command lane by its literal lane: counted from any beat on,
// while the engine's literal lane holds a record at the packer at every beat, the beats take at most one
// command-lane record of the engine more than literal-lane records, and when they have taken one more, the
// next beat starts at the literal lane. The first derivation of the coder's storage rested on this (PSEL
// interface, Coder storage). Counted across beats that find the literal lane empty as well, each such beat charged one
// record (DRY_CHARGE), the same margin holds; the coder storage's bound rests on that form (PSEL interface, Coder
// storage). Every lane's valid and the coder's credits are left free, so the property holds whatever the engines
// and the coder do.

module psel_pack_formal
  import psel_pkg::*;
#(
  // the margin of command-lane records checked, and whether a beat that finds the literal lane empty ends the
  // count (1) or is counted too (0); the checks that must fail set 0 for either
  parameter int AHEAD = 1,
  parameter bit STOP_DRY = 1,
  // with STOP_DRY = 0, whether a beat that finds the literal lane empty is charged one record (1) or counted like
  // any other (0)
  parameter bit DRY_CHARGE = 0
) (
  input logic clk,
  input logic [ENGINES-1:0] cmd_valid_in,
  input logic [ENGINES-1:0] lit_valid_in,
  input logic coder_credit,
  input logic [4:0] south_credits,
  input logic [ENGINES-1:0] arm
);

  localparam int LANES = 2 * ENGINES;

  // reset for the first two edges
  logic [1:0] reset_count = 2'd0;
  logic rst_n;

  always_ff @(posedge clk) begin
    if (reset_count != 2'd2) begin
      reset_count <= reset_count + 2'd1;
    end
  end

  assign rst_n = reset_count == 2'd2;

  psel_collect u_collect (
    .clk(clk),
    .rst_n(rst_n),
    .south_rst_n(rst_n),
    .cout_cmd_valid(cmd_valid_in),
    .cout_cmd_data('0),
    .cout_lit_valid(lit_valid_in),
    .cout_lit_data('0),
    .cout_cmd_credit(),
    .cout_lit_credit(),
    .cin_credit('0),
    .stat_idle('0),
    .intake_credit(),
    .engine_idle(),
    .drained(),
    .cmd_valid(),
    .cmd_data(),
    .cmd_credit(coder_credit & rst_n),
    .south_credits(south_credits),
    .south_held(),
    .commands()
  );

  // from an arming edge on, each beat adds the engine's command-lane records and takes off its literal-lane
  // records, until a beat finds the literal lane empty at the packer; the count saturates at -2
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    localparam int CMD_LANE = 2 * e;
    localparam int LIT_LANE = 2 * e + 1;
    localparam logic [LANES-1:0] ONE = 1;
    localparam logic [LANES-1:0] ABOVE = ~((ONE << (CMD_LANE + 1)) - ONE);

    logic watching;
    logic signed [2:0] net;
    logic signed [2:0] sum;

    assign sum = net + 3'(u_collect.taken[CMD_LANE]) - 3'(u_collect.taken[LIT_LANE]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        watching <= 1'b0;
        net <= '0;
      end else if (!watching) begin
        if (arm[e]) begin
          watching <= 1'b1;
          net <= '0;
        end
      end else if (u_collect.beat_load) begin
        if (STOP_DRY && !u_collect.lane_valid[LIT_LANE]) begin
          watching <= 1'b0;
        end else if (DRY_CHARGE && !u_collect.lane_valid[LIT_LANE]) begin
          net <= (sum - 3'sd1 < -3'sd2) ? -3'sd2 : sum - 3'sd1;
        end else begin
          net <= (sum < -3'sd2) ? -3'sd2 : sum;
        end
      end
    end

    always_comb begin
      if (rst_n && watching) begin
        pack_ahead: assert (net <= 3'(AHEAD));
        pack_start: assert (net != 3'sd1 || u_collect.upper_q == ABOVE);
      end
    end
  end

endmodule
