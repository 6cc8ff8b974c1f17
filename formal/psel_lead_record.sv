// Records, cycle by cycle, what the lead proof's harness takes as free inputs: one engine's decisions at
// its command builder, the lane valids and the coder's credit returns at the collector's ports, with the
// collector's own take, the head of the engine's command lane and the builder's stall for comparison. Bound into the RTL by formal/lead_replay.py,
// outside the top testbench; it writes only when +lead_record=FILE is given.

module psel_lead_record
  import psel_pkg::*;
#(
  parameter int ENGINE = 2
) (
  input logic clk,
  input logic collect_rst_n,
  input logic engine_rst_n,
  input logic fire,
  input logic fire_first,
  input logic fire_last,
  input logic fire_copy,
  input logic fire_literal,
  input logic next_last,
  input logic stall,
  input logic [ENGINES-1:0] cout_cmd_valid,
  input logic [ENGINES-1:0] cout_lit_valid,
  input logic coder_credit,
  input logic [5:0] south_count,
  input logic [2*ENGINES-1:0] taken,
  input logic [2*ENGINES-1:0] upper,
  input logic [REC_W-4:0] cmd_record
);

  int file = 0;
  string path;

  initial begin
    if ($value$plusargs("lead_record=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) $fatal(1, "lead record: cannot write %s", path);
      $fdisplay(file, "# engine %0d: collect_rst_n engine_rst_n fire first last copy literal next_last stall cmd_valid lit_valid coder_credit south_count taken upper cmd_record", ENGINE);
    end
  end

  always_ff @(posedge clk) begin
    if (file != 0) begin
      $fdisplay(file, "%b %b %b %b %b %b %b %b %b %h %h %b %h %h %h %h", collect_rst_n, engine_rst_n, fire, fire_first, fire_last,
                fire_copy, fire_literal, next_last, stall, cout_cmd_valid, cout_lit_valid, coder_credit, south_count, taken, upper,
                cmd_record);
    end
  end

  final begin
    if (file != 0) $fclose(file);
  end

endmodule

bind psel_top psel_lead_record #(.ENGINE(2)) u_lead_record (
  .clk(clk),
  .collect_rst_n(collect_rst_q),
  .engine_rst_n(u_eng2.rst_nq),
  .fire(u_eng2.u_cmdbuild.fire),
  .fire_first(u_eng2.u_cmdbuild.fire_first),
  .fire_last(u_eng2.u_cmdbuild.fire_last),
  .fire_copy(u_eng2.u_cmdbuild.fire_copy),
  .fire_literal(u_eng2.u_cmdbuild.fire_literal),
  .next_last(u_eng2.u_cmdbuild.next_last),
  .stall(u_eng2.u_cmdbuild.stall),
  .cout_cmd_valid(u_collect.cout_cmd_valid),
  .cout_lit_valid(u_collect.cout_lit_valid),
  .coder_credit(u_collect.cmd_credit),
  .south_count(u_collect.south_count),
  .taken(u_collect.taken),
  .upper(u_collect.upper_q),
  .cmd_record(u_collect.lane_data[4])
);
