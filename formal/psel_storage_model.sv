// The lead proof's harness (psel_lead_formal) run as a simulation from reset, one copy a decision program, with an
// in-order coder model behind the collector. It measures how many records a coder that decodes a command only
// with all its literal records must hold for the engine under proof, in the proof's own model: the builder and
// the collector of the design, decisions from a program, the other engines sending at random within their
// credits, and a coder that returns every south credit at once.
//
// storage_program_N.hex holds program N, a byte a position: bit 0 literal, bit 1 copy, bit 2 last of its
// stream, bit 3 end of the program. A position with neither bit is covered. storage_config.hex holds, for each
// program, the other engines' chance of sending in each cycle, in percent (bits 7:0), and whether the program
// must keep the scorer's rules (bit 8), which the bench then checks at every decision.

module psel_storage_model
  import psel_pkg::*;
#(
  parameter int PROGRAMS = 1,
  parameter int LENGTH = 8192
);

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic [8:0] config_rom [0:PROGRAMS-1];
  logic [PROGRAMS-1:0] finished;
  int cycle = 0;

  initial $readmemh("storage_config.hex", config_rom);

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (finished == '1) begin
      $display("STORAGE MODEL DONE after %0d cycles", cycle);
      $finish;
    end
    if (cycle > 4 * LENGTH + 20000) begin
      $display("STORAGE MODEL FAIL: not finished after %0d cycles", cycle);
      $finish;
    end
  end

  for (genvar n = 0; n < PROGRAMS; n++) begin : g_program
    logic [7:0] program_rom [0:LENGTH-1];
    string name;

    initial begin
      name = $sformatf("storage_program_%0d.hex", n);
      $readmemh(name, program_rom);
    end

    // decisions: pc is the position that decides next, feed the one that the total stage takes next
    int pc = 0;
    int feed = 0;
    logic moved = 1'b0;
    logic decided = 1'b0;
    logic choose_copy = 1'b0;
    logic choose_literal = 1'b0;
    logic new_last = 1'b0;
    logic [ENGINES-1:0] other_cmd_send = '0;
    logic [ENGINES-1:0] other_lit_send = '0;
    logic [31:0] lfsr = 32'h1234_5678 + 32'(n);
    logic coder_credit;

    psel_lead_formal #(
      .ENGINE(2),
      .LEAD_BOUND(313),
      .OWED_MAX(305)
    ) u_lead (
      .clk(clk),
      .move_total(1'b1),
      .move_decide(1'b1),
      .new_valid(1'b1),
      .new_last(new_last),
      .choose_copy(choose_copy),
      .choose_literal(choose_literal),
      .any_value('0),
      .any_param('0),
      .any_dist('0),
      .any_len(LEN_W'(2)),
      .any_ring('0),
      .other_cmd_send(other_cmd_send),
      .other_lit_send(other_lit_send),
      .coder_credit(coder_credit),
      .south_credits(5'd16)
    );

    // the coder returns a credit in every cycle that it holds a beat
    assign coder_credit = u_lead.rst_n && (u_lead.south_held < {1'b0, u_lead.south_limit});

    function automatic logic [31:0] next_random(input logic [31:0] value);
      return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    endfunction

    always @(negedge clk) begin
      logic [7:0] token;
      logic [7:0] fed;
      logic [31:0] r;
      int pc_next;
      int feed_next;
      // both stop at the end of the program, where the decisions are covered from then on
      feed_next = (moved && !program_rom[feed][3]) ? feed + 1 : feed;
      pc_next = (decided && !program_rom[pc][3]) ? pc + 1 : pc;
      feed <= feed_next;
      pc <= pc_next;
      token = program_rom[pc_next];
      fed = program_rom[feed_next];
      if (token[3]) token = '0;
      if (fed[3]) fed = '0;
      choose_literal <= token[0];
      choose_copy <= token[1];
      new_last <= fed[2];
      r = next_random(lfsr);
      for (int e = 0; e < ENGINES; e++) begin
        r = next_random(r);
        other_cmd_send[e] <= (r[6:0] % 100) < config_rom[n][7:0];
        r = next_random(r);
        other_lit_send[e] <= (r[6:0] % 100) < config_rom[n][7:0];
      end
      lfsr <= r;
    end

    // the harness moves when out of reset and not stalled; the decide stage fires when it holds a position
    always @(posedge clk) begin
      moved <= u_lead.rst_n && !u_lead.u_env.stall;
      decided <= u_lead.rst_n && !u_lead.u_env.stall && u_lead.u_env.decide_valid;
    end

    // the scorer's rules, where the program claims them: a stream's first decision is a literal, a copy is not
    // the last decision of its stream, and the decision after a copy is covered
    logic after_copy = 1'b0;

    always @(posedge clk) begin
      if (u_lead.rst_n && u_lead.u_env.fire) begin
        after_copy <= u_lead.u_env.fire_copy;
        if (config_rom[n][8]) begin
          if (u_lead.u_env.decide_first && !u_lead.u_env.fire_literal)
            $error("program %0d: a stream's first decision is not a literal", n);
          if (u_lead.u_env.fire_copy && u_lead.u_env.decide_last)
            $error("program %0d: a copy is the last decision of its stream", n);
          if (after_copy && (u_lead.u_env.fire_copy || u_lead.u_env.fire_literal))
            $error("program %0d: the decision after a copy is not covered", n);
        end
      end
    end

    // the coder: the engine's records in slot order, decoded in order
    int need [0:8191];
    int head = 0;
    int commands = 0;
    int literals = 0;
    int held = 0;
    int peak = 0;
    int peak_commands = 0;
    int peak_literals = 0;
    int peak_cycle = 0;
    int lead_worst = 0;
    int dry_beats = 0;
    int beats = 0;
    int last_beat = 0;
    logic reported = 1'b0;

    task automatic note();
      if (held > peak) begin
        peak = held;
        peak_commands = commands;
        peak_literals = literals;
        peak_cycle = cycle;
      end
    endtask

    task automatic decode();
      while (commands > 0 && literals >= need[head]) begin
        literals -= need[head];
        held -= need[head] + 1;
        head = (head + 1) % 8192;
        commands--;
      end
    endtask

    task automatic take_command(input int demand);
      need[(head + commands) % 8192] = demand;
      commands++;
      held++;
      note();
      decode();
    endtask

    task automatic take_literal();
      literals++;
      held++;
      note();
      decode();
    endtask

    always @(negedge clk) begin
      logic cmd;
      logic lit;
      logic lit_first;
      cmd = u_lead.u_collect.taken[4];
      lit = u_lead.u_collect.taken[5];
      // the literal lane's record comes first in its beat when the round robin starts at it
      lit_first = u_lead.u_collect.upper_q[5] && !u_lead.u_collect.upper_q[4];
      if (u_lead.rst_n && u_lead.u_collect.beat_load && (cmd || lit)) begin
        beats++;
        last_beat = cycle;
        if (cmd && !lit && !u_lead.u_collect.lane_valid[5] && commands > 0 && literals < need[head]) dry_beats++;
        if (cmd && lit && lit_first) begin
          take_literal();
          take_command(int'(u_lead.head_demand));
        end else begin
          if (cmd) take_command(int'(u_lead.head_demand));
          if (lit) take_literal();
        end
      end
      if (u_lead.rst_n && int'(u_lead.lead) > lead_worst) lead_worst = int'(u_lead.lead);
      // done when the program has run out and the link has been quiet for 200 cycles
      if (!reported && program_rom[pc][3] && cycle > last_beat + 200) begin
        reported <= 1'b1;
        $display("STORAGE MODEL program %0d: peak %0d records (%0d commands, %0d literal records) at cycle %0d, worst lead %0d, %0d beats, %0d beats took a command while a command waited and the literal lane was empty",
                 n, peak, peak_commands, peak_literals, peak_cycle, lead_worst, beats, dry_beats);
      end
    end

    assign finished[n] = reported;
  end

endmodule
