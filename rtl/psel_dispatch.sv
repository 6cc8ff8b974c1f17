module psel_dispatch
  import psel_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // north links
  input  logic [LINKS-1:0]               cand_valid,
  input  logic [LINKS-1:0]               cand_last,
  input  logic [LINKS-1:0][DATA_W-1:0]   cand_data,
  output logic [LINKS-1:0]               cand_ready,

  // register file
  input  logic [3*LINKS-1:0]             binding,
  input  logic [LINKS-1:0][12:0]         link_param,

  // broadcast and collector
  input  logic [ENGINES-1:0]             loaded,
  input  logic [ENGINES-1:0]             table_hold,
  input  logic [ENGINES-1:0]             table_active,
  input  logic [ENGINES-1:0]             intake_credit,
  input  logic [ENGINES-1:0]             engine_idle,
  input  logic [ENGINES-1:0]             drained,

  // engine inputs (N1)
  output logic [ENGINES-1:0]             cin_valid,
  output logic [ENGINES-1:0]             cin_first,
  output logic [ENGINES-1:0]             cin_last,
  output logic [ENGINES-1:0][DATA_W-1:0] cin_data,
  output logic [ENGINES-1:0][2:0]        cin_link,
  output logic [ENGINES-1:0][1:0]        cin_npostfix,
  output logic [ENGINES-1:0][3:0]        cin_ndirect,
  output logic [ENGINES-1:0][1:0]        cin_mode,
  output logic [ENGINES-1:0][4:0]        cin_wbits,
  output logic [ENGINES-1:0]             clk_en,

  // status
  output logic [ENGINES-1:0]             busy,
  output logic [ENGINES-1:0]             stream_open,
  output logic [ENGINES-1:0][31:0]       positions
);

  // cycles after a position is sent before the engine's idle flag can be trusted
  localparam logic [2:0] QUIET = 3'd7;
  localparam logic [3:0] CREDITS_FULL = 4'(INTAKE_CREDITS);
  localparam logic [2:0] WAKE = 3'd7;

  function automatic logic [ENGINES-1:0] engine_select(input logic [2:0] field);
    logic [ENGINES-1:0] result;
    for (int e = 0; e < ENGINES; e++) begin
      if (e == ENGINES - 1) begin
        result[e] = field >= 3'(e);
      end else begin
        result[e] = field == 3'(e);
      end
    end
    return result;
  endfunction

  function automatic logic [LINKS-1:0] links_after(input logic [LINKS-1:0] chosen);
    logic [LINKS-1:0] result;
    result[0] = 1'b0;
    for (int l = 1; l < LINKS; l++) begin
      result[l] = result[l-1] | chosen[l-1];
    end
    return result;
  endfunction

  // input registers (N0)
  logic [LINKS-1:0]              head_valid;
  logic [LINKS-1:0]              head_last;
  logic [LINKS-1:0][DATA_W-1:0]  head_data;
  logic [LINKS-1:0]              pop;

  for (genvar l = 0; l < LINKS; l++) begin : g_link
    logic [DATA_W:0] skid_out;

    psel_skid #(
      .WIDTH(DATA_W + 1)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (cand_valid[l]),
      .in_data   ({cand_last[l], cand_data[l]}),
      .in_ready  (cand_ready[l]),
      .out_valid (head_valid[l]),
      .out_data  (skid_out),
      .out_pop   (pop[l])
    );

    assign head_last[l] = skid_out[DATA_W];
    assign head_data[l] = skid_out[DATA_W-1:0];
  end

  // engine and link state
  logic [ENGINES-1:0]            open_q;
  logic [ENGINES-1:0][LINKS-1:0] owner_q;
  logic [ENGINES-1:0][3:0]       credit_q;
  logic [ENGINES-1:0]            credit_ok_q;
  logic [ENGINES-1:0]            busy_q;
  logic [ENGINES-1:0][LINKS-1:0] held_q;
  logic [ENGINES-1:0][LINKS-1:0] after_q;
  logic [ENGINES-1:0][2:0]       quiet_q;
  logic [LINKS-1:0]              link_open_q;
  logic [LINKS-1:0][ENGINES-1:0] target_q;

  logic [LINKS-1:0]              moved;
  logic [LINKS-1:0]              waiting;
  logic [LINKS-1:0]              granted_link;
  logic [ENGINES-1:0][LINKS-1:0] candidate;
  logic [ENGINES-1:0][LINKS-1:0] winner;
  logic [ENGINES-1:0]            free;
  logic [ENGINES-1:0][LINKS-1:0] grant;
  logic [ENGINES-1:0][LINKS-1:0] source;
  logic [ENGINES-1:0][LINKS-1:0] select;
  logic [ENGINES-1:0]            granted;
  logic [ENGINES-1:0]            move;
  logic [ENGINES-1:0]            move_last;
  logic [ENGINES-1:0]            load;
  logic [ENGINES-1:0][3:0]       credit_d;
  logic [ENGINES-1:0]            drain_done;
  logic [ENGINES-1:0]            busy_d;

  // a first position may be granted unless an older stream of its link is
  // still busy on another engine
  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      moved[l] = 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        moved[l] = moved[l] | (held_q[e][l] & ~target_q[l][e]);
      end
      waiting[l] = head_valid[l] & ~link_open_q[l] & ~moved[l];
    end
  end

  // round robin per engine, from the link after the one granted last
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int l = 0; l < LINKS; l++) begin
        candidate[e][l] = waiting[l] & target_q[l][e];
      end
      for (int l = 0; l < LINKS; l++) begin
        winner[e][l] = candidate[e][l];
        for (int j = 0; j < LINKS; j++) begin
          if (j < l) begin
            winner[e][l] = winner[e][l] & ~(candidate[e][j] & (after_q[e][j] | ~after_q[e][l]));
          end else if (j > l) begin
            winner[e][l] = winner[e][l] & ~(candidate[e][j] & after_q[e][j] & ~after_q[e][l]);
          end
        end
      end
      free[e] = loaded[e] & ~table_hold[e] & ~open_q[e] & credit_ok_q[e];
      grant[e] = winner[e] & {LINKS{free[e]}};
      source[e] = grant[e] | (owner_q[e] & head_valid & {LINKS{open_q[e] & credit_ok_q[e]}});
      select[e] = open_q[e] ? owner_q[e] : winner[e];
      granted[e] = grant[e] != '0;
      move[e] = source[e] != '0;
      move_last[e] = (source[e] & head_last) != '0;
      // the data register follows the owner or the winner whether or not the
      // position moves, since only cin_valid qualifies it
      load[e] = open_q[e] | (winner[e] != '0);
      credit_d[e] = credit_q[e];
      if (move[e] && !intake_credit[e]) begin
        credit_d[e] = credit_q[e] - 4'd1;
      end else if (intake_credit[e] && !move[e]) begin
        credit_d[e] = credit_q[e] + 4'd1;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      pop[l] = 1'b0;
      granted_link[l] = 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        pop[l] = pop[l] | source[e][l];
        granted_link[l] = granted_link[l] | grant[e][l];
      end
    end
  end

  // an engine drains once its stream has closed, the engine has reported idle
  // for long enough and the collector holds nothing of it
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      drain_done[e] = busy_q[e] & ~open_q[e] & ~move[e] & (quiet_q[e] == 3'd0) & engine_idle[e] &
                      drained[e] & (credit_q[e] == CREDITS_FULL);
      busy_d[e] = move[e] | (busy_q[e] & ~drain_done[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= '0;
      owner_q <= '0;
      credit_q <= {ENGINES{CREDITS_FULL}};
      credit_ok_q <= '1;
      busy_q <= '0;
      held_q <= '0;
      after_q <= '0;
      quiet_q <= '0;
      link_open_q <= '0;
      target_q <= '0;
      positions <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        open_q[e] <= (open_q[e] | granted[e]) & ~move_last[e];
        if (granted[e]) begin
          owner_q[e] <= grant[e];
          after_q[e] <= links_after(grant[e]);
        end
        credit_q[e] <= credit_d[e];
        credit_ok_q[e] <= intake_credit[e] | (credit_q[e] > 4'd1) | (credit_q[e][0] & ~move[e]);
        busy_q[e] <= busy_d[e];
        if (drain_done[e]) begin
          held_q[e] <= '0;
        end else begin
          held_q[e] <= held_q[e] | grant[e];
        end
        if (cin_valid[e]) begin
          positions[e] <= positions[e] + 32'd1;
        end
        if (move[e]) begin
          quiet_q[e] <= QUIET;
        end else if (quiet_q[e] != 3'd0) begin
          quiet_q[e] <= quiet_q[e] - 3'd1;
        end
      end
      for (int l = 0; l < LINKS; l++) begin
        link_open_q[l] <= (link_open_q[l] | granted_link[l]) & ~(pop[l] & head_last[l]);
        // the binding is sampled as a first position reaches the head and held while it waits
        if (!(head_valid[l] && !link_open_q[l] && !pop[l])) begin
          target_q[l] <= engine_select(binding[3*l +: 3]);
        end
      end
    end
  end

  // crossbar into the engine registers (N1)
  logic [ENGINES-1:0][DATA_W-1:0] next_data;
  logic [ENGINES-1:0][12:0]       next_param;
  logic [ENGINES-1:0][2:0]        next_link;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      next_data[e] = '0;
      next_param[e] = '0;
      next_link[e] = '0;
      for (int l = 0; l < LINKS; l++) begin
        next_data[e] = next_data[e] | (head_data[l] & {DATA_W{select[e][l]}});
        next_param[e] = next_param[e] | (link_param[l] & {13{grant[e][l]}});
        next_link[e] = next_link[e] | (3'(l) & {3{grant[e][l]}});
      end
    end
  end

  // the engine gates are held open for a few cycles after the core reset,
  // because an engine leaves its own reset only on an edge that reaches it
  logic [2:0] wake_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_q <= WAKE;
    end else if (wake_q != 3'd0) begin
      wake_q <= wake_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cin_valid <= '0;
      cin_first <= '0;
      cin_last <= '0;
      clk_en <= '1;
    end else begin
      cin_valid <= move;
      cin_first <= granted;
      cin_last <= move_last;
      clk_en <= busy_d | table_active | {ENGINES{wake_q != 3'd0}};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (load[e]) begin
        cin_data[e] <= next_data[e];
      end
      if (granted[e]) begin
        cin_link[e] <= next_link[e];
        cin_npostfix[e] <= next_param[e][1:0];
        cin_ndirect[e] <= next_param[e][5:2];
        cin_mode[e] <= next_param[e][7:6];
        cin_wbits[e] <= next_param[e][12:8];
      end
    end
  end

  assign busy = busy_q;
  assign stream_open = open_q;

endmodule
