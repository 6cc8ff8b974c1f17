module psel_collect
  import psel_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          south_rst_n,

  // engine outputs (C0) and credit returns
  input  logic [ENGINES-1:0]            cout_cmd_valid,
  input  logic [ENGINES-1:0][REC_W-1:0] cout_cmd_data,
  input  logic [ENGINES-1:0]            cout_lit_valid,
  input  logic [ENGINES-1:0][REC_W-1:0] cout_lit_data,
  output logic [ENGINES-1:0]            cout_cmd_credit,
  output logic [ENGINES-1:0]            cout_lit_credit,
  input  logic [ENGINES-1:0]            cin_credit,
  input  logic [ENGINES-1:0]            stat_idle,

  // dispatcher
  output logic [ENGINES-1:0]            intake_credit,
  output logic [ENGINES-1:0]            engine_idle,
  output logic [ENGINES-1:0]            drained,

  // south link
  output logic                          cmd_valid,
  output logic [BEAT_W-1:0]             cmd_data,
  input  logic                          cmd_credit,

  // register file
  input  logic [4:0]                    south_credits,
  output logic [5:0]                    south_held,
  output logic [ENGINES-1:0][31:0]      commands
);

  // lane 2e is the command lane of engine e, lane 2e + 1 its literal lane
  localparam int LANES = 2 * ENGINES;
  localparam int BODY_W = REC_W - 3;

  // counts of lanes in thermometer form, bit n set for at least n, saturating at four
  typedef logic [4:1] count_t;

  function automatic count_t count_add(input count_t a, input count_t b);
    count_t sum;
    sum[1] = a[1] | b[1];
    sum[2] = a[2] | b[2] | (a[1] & b[1]);
    sum[3] = a[3] | b[3] | (a[2] & b[1]) | (a[1] & b[2]);
    sum[4] = a[4] | b[4] | (a[3] & b[1]) | (a[2] & b[2]) | (a[1] & b[3]);
    return sum;
  endfunction

  // counts of the set lanes below each lane, as a log-depth prefix
  function automatic count_t [LANES-1:0] count_below(input logic [LANES-1:0] lanes);
    count_t [LANES-1:0] inclusive;
    count_t [LANES-1:0] widened;
    count_t [LANES-1:0] below;
    for (int k = 0; k < LANES; k++) begin
      inclusive[k] = {3'b000, lanes[k]};
    end
    for (int span = 1; span < LANES; span = span * 2) begin
      widened = inclusive;
      for (int k = span; k < LANES; k++) begin
        widened[k] = count_add(inclusive[k], inclusive[k-span]);
      end
      inclusive = widened;
    end
    below[0] = '0;
    for (int k = 1; k < LANES; k++) begin
      below[k] = inclusive[k-1];
    end
    return below;
  endfunction

  function automatic logic [LANES-1:0] lanes_after(input logic [LANES-1:0] chosen);
    logic [LANES-1:0] result;
    result[0] = 1'b0;
    for (int k = 1; k < LANES; k++) begin
      result[k] = result[k-1] | chosen[k-1];
    end
    return result;
  endfunction

  // engine-side registers (C0)
  // Each lane's valid is captured in a plain register with no logic ahead of it, so that it sits beside its
  // engine. The reset applies after the register: c0_live holds the reset as sampled on the same edge, so
  // c0_valid is the lane's valid of the previous cycle outside reset, as a register with a synchronous
  // reset would give.
  logic [LANES-1:0]              c0_seen;
  logic                          c0_live;
  logic [LANES-1:0]              c0_valid;
  logic [LANES-1:0][BODY_W-1:0]  c0_data;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      c0_seen[2*e] <= cout_cmd_valid[e];
      c0_seen[2*e+1] <= cout_lit_valid[e];
    end
    c0_live <= rst_n;
  end

  assign c0_valid = c0_seen & {LANES{c0_live}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_credit <= '0;
    end else begin
      intake_credit <= cin_credit;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (cout_cmd_valid[e]) begin
        c0_data[2*e] <= cout_cmd_data[e][BODY_W-1:0];
      end
      if (cout_lit_valid[e]) begin
        c0_data[2*e+1] <= cout_lit_data[e][BODY_W-1:0];
      end
    end
    engine_idle <= stat_idle;
  end

  // record buffers, bypassed by C0 when empty
  logic [LANES-1:0]              fifo_empty;
  logic [LANES-1:0][BODY_W-1:0]  fifo_head;
  logic [LANES-1:0]              fifo_push;
  logic [LANES-1:0]              fifo_pop;
  logic [LANES-1:0]              lane_valid;
  logic [LANES-1:0][BODY_W-1:0]  lane_data;
  logic [LANES-1:0]              taken;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign lane_valid[k] = ~fifo_empty[k] | c0_valid[k];
    assign lane_data[k] = fifo_empty[k] ? c0_data[k] : fifo_head[k];
    assign fifo_pop[k] = taken[k] & ~fifo_empty[k];
    assign fifo_push[k] = c0_valid[k] & ~(fifo_empty[k] & taken[k]);

    psel_lane_fifo #(
      .WIDTH (BODY_W),
      .DEPTH (LANE_CREDITS)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .write     (c0_valid[k]),
      .push      (fifo_push[k]),
      .push_data (c0_data[k]),
      .pop       (fifo_pop[k]),
      .empty     (fifo_empty[k]),
      .head      (fifo_head[k])
    );
  end

  // round-robin packing, at most one record of a lane per beat
  logic [LANES-1:0]                 upper_q;
  logic [5:0]                       south_count;
  logic                             can_send;
  logic [LANES-1:0]                 part_upper;
  logic [LANES-1:0]                 part_lower;
  count_t [LANES-1:0]               below_upper;
  count_t [LANES-1:0]               below_lower;
  count_t [LANES-1:0]               ahead;
  count_t                           total_upper;
  count_t                           total;
  logic [LANES-1:0]                 fits;
  logic [LANES-1:0]                 last_taken;
  logic [BEAT_RECS-1:0][LANES-1:0]  slot_select;
  logic                             beat_load;
  logic [BEAT_RECS-1:0][REC_W-1:0]  beat;

  assign can_send = south_count != 6'd0;
  assign part_upper = lane_valid & upper_q;
  assign part_lower = lane_valid & ~upper_q;

  always_comb begin
    below_upper = count_below(part_upper);
    below_lower = count_below(part_lower);
    total_upper = count_add(below_upper[LANES-1], {3'b000, part_upper[LANES-1]});
    total = count_add(total_upper, count_add(below_lower[LANES-1], {3'b000, part_lower[LANES-1]}));
    for (int k = 0; k < LANES; k++) begin
      if (upper_q[k]) begin
        ahead[k] = below_upper[k];
      end else begin
        ahead[k] = count_add(total_upper, below_lower[k]);
      end
      fits[k] = lane_valid[k] & ~ahead[k][4];
      slot_select[0][k] = lane_valid[k] & ~ahead[k][1];
      for (int s = 1; s < BEAT_RECS; s++) begin
        slot_select[s][k] = lane_valid[k] & ahead[k][s] & ~ahead[k][s+1];
      end
      taken[k] = fits[k] & can_send;
      last_taken[k] = fits[k] & (count_add(ahead[k], 4'b0001) == total);
    end
  end

  assign beat_load = (lane_valid != '0) & can_send;

  always_comb begin
    for (int s = 0; s < BEAT_RECS; s++) begin
      beat[s] = '0;
      for (int k = 0; k < LANES; k++) begin
        beat[s] = beat[s] | ({3'(k / 2), lane_data[k]} & {REC_W{slot_select[s][k]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_q <= '0;
    end else if (beat_load) begin
      upper_q <= lanes_after(last_taken);
    end
  end

  // credit returns: one register at the packer, one beside the engine
  logic [LANES-1:0] taken_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= '0;
      cout_cmd_credit <= '0;
      cout_lit_credit <= '0;
    end else begin
      taken_q <= taken;
      for (int e = 0; e < ENGINES; e++) begin
        cout_cmd_credit[e] <= taken_q[2*e];
        cout_lit_credit[e] <= taken_q[2*e+1];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      drained[e] = ~c0_valid[2*e] & ~c0_valid[2*e+1] & fifo_empty[2*e] & fifo_empty[2*e+1] &
                   ~taken_q[2*e] & ~taken_q[2*e+1] & ~cout_cmd_credit[e] & ~cout_lit_credit[e];
    end
  end

  // beat register (C1), south output register (C2) and credits
  logic                 c1_valid;
  logic [BEAT_W-1:0]    c1_data;
  logic                 c2_valid;
  logic [BEAT_W-1:0]    c2_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      south_count <= {1'b0, south_credits};
    end else begin
      c1_valid <= beat_load;
      c2_valid <= c1_valid;
      if (beat_load && !cmd_credit) begin
        south_count <= south_count - 6'd1;
      end else if (cmd_credit && !beat_load) begin
        south_count <= south_count + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      c1_data <= beat;
    end
    if (c1_valid) begin
      c2_data <= c1_data;
    end
  end

  assign cmd_valid = c2_valid & south_rst_n;
  assign cmd_data = c2_data;
  assign south_held = south_count + 6'(c1_valid) + 6'(c2_valid);

  // copy and end commands per engine, counted a cycle after C0
  logic [ENGINES-1:0] command_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_seen <= '0;
      commands <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        command_seen[e] <= c0_valid[2*e] & (c0_data[2*e][60:59] == KIND_COPY || c0_data[2*e][60:59] == KIND_END);
        if (command_seen[e]) begin
          commands[e] <= commands[e] + 32'd1;
        end
      end
    end
  end

endmodule
