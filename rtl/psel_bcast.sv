module psel_bcast
  import psel_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // table port
  input  logic                              tbl_valid,
  input  logic                              tbl_first,
  input  logic                              tbl_last,
  input  logic [TB_DATA_W-1:0]              tbl_data,
  output logic                              tbl_ready,

  input  logic [ENGINES-1:0]                busy,

  // engine inputs (N1)
  output logic [ENGINES-1:0]                tb_valid,
  output logic [ENGINES-1:0][TB_ADDR_W-1:0] tb_addr,
  output logic [ENGINES-1:0][TB_DATA_W-1:0] tb_data,

  // engine table state
  output logic [ENGINES-1:0]                loaded,
  output logic [ENGINES-1:0]                pending,
  output logic [ENGINES-1:0]                table_hold,
  output logic [ENGINES-1:0]                table_active,
  output logic [1:0]                        table_state,
  output logic [ENGINES-1:0]                table_mask
);

  localparam int ROWS = ENGINES / 2;

  typedef enum logic [1:0] {
    DISCARD = 2'd0,
    HEADER  = 2'd1,
    WAITING = 2'd2,
    LOADING = 2'd3
  } state_t;

  state_t                 state_q;
  logic                   ready_q;
  logic [ENGINES-1:0]     mask_q;
  logic [TB_ADDR_W-1:0]   addr_q;
  logic [ENGINES-1:0]     loaded_q;
  logic [ENGINES-1:0]     pending_q;

  // port register: a taken word is framed a cycle later
  logic                   port_take;
  logic                   port_first;
  logic                   port_last;
  logic [TB_DATA_W-1:0]   port_data;
  logic                   take;
  logic                   header;
  logic                   word;
  logic [ENGINES-1:0]     header_mask;

  assign tbl_ready = ready_q & rst_n;
  assign take = tbl_valid & tbl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_take <= 1'b0;
    end else begin
      port_take <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      port_first <= tbl_first;
      port_last <= tbl_last;
      port_data <= tbl_data;
    end
  end

  assign header = port_take & port_first;
  assign word = port_take & ~port_first & (state_q == LOADING);
  assign header_mask = port_data[ENGINES-1:0];

  // ready drops at the edge that takes a header with words, since the framing sees it a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else if (take && tbl_first && !tbl_last) begin
      ready_q <= 1'b0;
    end else if (header && !port_last) begin
      ready_q <= 1'b0;
    end else if (state_q == WAITING && (mask_q & busy) == '0) begin
      ready_q <= 1'b1;
    end
  end

  // load framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= DISCARD;
      mask_q <= '0;
      addr_q <= '0;
      loaded_q <= '0;
      pending_q <= '0;
    end else if (header) begin
      mask_q <= header_mask;
      addr_q <= port_data[16 +: TB_ADDR_W];
      if (port_last) begin
        state_q <= HEADER;
        loaded_q <= loaded_q | header_mask;
        pending_q <= '0;
      end else begin
        state_q <= WAITING;
        loaded_q <= loaded_q & ~header_mask;
        pending_q <= header_mask;
      end
    end else if (word) begin
      addr_q <= addr_q + 1'b1;
      if (port_last) begin
        state_q <= HEADER;
        loaded_q <= loaded_q | mask_q;
        pending_q <= '0;
      end
    end else if (state_q == WAITING && (mask_q & busy) == '0) begin
      state_q <= LOADING;
    end
  end

  // write pipeline: one register per engine row, then N1
  logic [ROWS-1:0][1:0]                   row_valid;
  logic [ROWS-1:0][TB_ADDR_W-1:0]         row_addr;
  logic [ROWS-1:0][TB_DATA_W-1:0]         row_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
      tb_valid <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        row_valid[r] <= {2{word}} & mask_q[2*r +: 2];
      end
      for (int e = 0; e < ENGINES; e++) begin
        tb_valid[e] <= row_valid[e/2][e%2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (word && mask_q[2*r +: 2] != 2'b00) begin
        row_addr[r] <= addr_q;
        row_data[r] <= port_data;
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (row_valid[e/2][e%2]) begin
        tb_addr[e] <= row_addr[e/2];
        tb_data[e] <= row_data[e/2];
      end
    end
  end

  // an engine takes no stream until its last write has left the row register,
  // so the write reaches it at least an edge before the first position, and it
  // keeps its clock until the write is through
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      table_hold[e] = pending_q[e] | row_valid[e/2][e%2];
      table_active[e] = table_hold[e] | tb_valid[e];
    end
  end

  assign loaded = loaded_q;
  assign pending = pending_q;
  assign table_state = state_q;
  assign table_mask = mask_q;

endmodule
