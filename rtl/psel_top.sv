module psel_top
  import psel_pkg::*;
(
  input  logic                   clk,
  input  logic                   aclk,
  input  logic                   rst_n,
  input  logic                   aresetn,

  // north links
  input  logic                   cand0_valid,
  input  logic                   cand0_last,
  input  logic [DATA_W-1:0]      cand0_data,
  output logic                   cand0_ready,

  input  logic                   cand1_valid,
  input  logic                   cand1_last,
  input  logic [DATA_W-1:0]      cand1_data,
  output logic                   cand1_ready,

  input  logic                   cand2_valid,
  input  logic                   cand2_last,
  input  logic [DATA_W-1:0]      cand2_data,
  output logic                   cand2_ready,

  input  logic                   cand3_valid,
  input  logic                   cand3_last,
  input  logic [DATA_W-1:0]      cand3_data,
  output logic                   cand3_ready,

  input  logic                   cand4_valid,
  input  logic                   cand4_last,
  input  logic [DATA_W-1:0]      cand4_data,
  output logic                   cand4_ready,

  input  logic                   cand5_valid,
  input  logic                   cand5_last,
  input  logic [DATA_W-1:0]      cand5_data,
  output logic                   cand5_ready,

  // south link
  output logic                   cmd_valid,
  output logic [BEAT_W-1:0]      cmd_data,
  input  logic                   cmd_credit,

  // table port
  input  logic                   tbl_valid,
  input  logic                   tbl_first,
  input  logic                   tbl_last,
  input  logic [TB_DATA_W-1:0]   tbl_data,
  output logic                   tbl_ready,

  // control port
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  output logic [1:0]             s_axil_bresp,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  input  logic [11:0]            s_axil_araddr,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,

  // scan
  input  logic                   scan_en,
  // chains 48 to 56 belong to the top's own flops and are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_W-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_W-1:0]      scan_out
);

  // resets: registered once at the top, in a copy per unit and one for the
  // south valid gate, then once more beside each engine
  logic                rst_q;
  logic                dispatch_rst_q;
  logic                bcast_rst_q;
  logic                collect_rst_q;
  logic                south_rst_q;
  logic                aresetn_q;
  logic [ENGINES-1:0]  engine_rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    dispatch_rst_q <= rst_n;
    bcast_rst_q <= rst_n;
    collect_rst_q <= rst_n;
    south_rst_q <= rst_n;
    engine_rst_q <= {ENGINES{rst_q}};
  end

  always_ff @(posedge aclk) begin
    aresetn_q <= aresetn;
  end

  // north links as arrays
  logic [LINKS-1:0]               cand_valid;
  logic [LINKS-1:0]               cand_last;
  logic [LINKS-1:0][DATA_W-1:0]   cand_data;
  logic [LINKS-1:0]               cand_ready;

  assign cand_valid = {cand5_valid, cand4_valid, cand3_valid, cand2_valid, cand1_valid, cand0_valid};
  assign cand_last = {cand5_last, cand4_last, cand3_last, cand2_last, cand1_last, cand0_last};
  assign cand_data = {cand5_data, cand4_data, cand3_data, cand2_data, cand1_data, cand0_data};
  assign cand0_ready = cand_ready[0];
  assign cand1_ready = cand_ready[1];
  assign cand2_ready = cand_ready[2];
  assign cand3_ready = cand_ready[3];
  assign cand4_ready = cand_ready[4];
  assign cand5_ready = cand_ready[5];

  // engine ports
  logic [ENGINES-1:0]                 cin_valid;
  logic [ENGINES-1:0]                 cin_first;
  logic [ENGINES-1:0]                 cin_last;
  logic [ENGINES-1:0][DATA_W-1:0]     cin_data;
  logic [ENGINES-1:0][2:0]            cin_link;
  logic [ENGINES-1:0][1:0]            cin_npostfix;
  logic [ENGINES-1:0][3:0]            cin_ndirect;
  logic [ENGINES-1:0][1:0]            cin_mode;
  logic [ENGINES-1:0][4:0]            cin_wbits;
  logic [ENGINES-1:0]                 cin_credit;
  logic [ENGINES-1:0]                 clk_en;
  logic [ENGINES-1:0]                 tb_valid;
  logic [ENGINES-1:0][TB_ADDR_W-1:0]  tb_addr;
  logic [ENGINES-1:0][TB_DATA_W-1:0]  tb_data;
  logic [ENGINES-1:0]                 cout_cmd_valid;
  logic [ENGINES-1:0][REC_W-1:0]      cout_cmd_data;
  logic [ENGINES-1:0]                 cout_cmd_credit;
  logic [ENGINES-1:0]                 cout_lit_valid;
  logic [ENGINES-1:0][REC_W-1:0]      cout_lit_data;
  logic [ENGINES-1:0]                 cout_lit_credit;
  logic [ENGINES-1:0]                 stat_idle;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENGINES-1:0]                 stat_stall;
  /* verilator lint_on UNUSEDSIGNAL */

  // spine signals
  logic [3*LINKS-1:0]                 binding;
  logic [LINKS-1:0][12:0]             link_param;
  logic [4:0]                         south_credits;
  logic [ENGINES-1:0]                 loaded;
  logic [ENGINES-1:0]                 pending;
  logic [ENGINES-1:0]                 table_hold;
  logic [ENGINES-1:0]                 table_active;
  logic [1:0]                         table_state;
  logic [ENGINES-1:0]                 table_mask;
  logic [ENGINES-1:0]                 intake_credit;
  logic [ENGINES-1:0]                 engine_idle;
  logic [ENGINES-1:0]                 drained;
  logic [ENGINES-1:0]                 busy;
  logic [ENGINES-1:0]                 stream_open;
  logic [5:0]                         south_held;
  logic [ENGINES-1:0][31:0]           positions;
  logic [ENGINES-1:0][31:0]           commands;

  psel_dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (dispatch_rst_q),
    .cand_valid    (cand_valid),
    .cand_last     (cand_last),
    .cand_data     (cand_data),
    .cand_ready    (cand_ready),
    .binding       (binding),
    .link_param    (link_param),
    .loaded        (loaded),
    .table_hold    (table_hold),
    .table_active  (table_active),
    .intake_credit (intake_credit),
    .engine_idle   (engine_idle),
    .drained       (drained),
    .cin_valid     (cin_valid),
    .cin_first     (cin_first),
    .cin_last      (cin_last),
    .cin_data      (cin_data),
    .cin_link      (cin_link),
    .cin_npostfix  (cin_npostfix),
    .cin_ndirect   (cin_ndirect),
    .cin_mode      (cin_mode),
    .cin_wbits     (cin_wbits),
    .clk_en        (clk_en),
    .busy          (busy),
    .stream_open   (stream_open),
    .positions     (positions)
  );

  psel_bcast u_bcast (
    .clk           (clk),
    .rst_n         (bcast_rst_q),
    .tbl_valid     (tbl_valid),
    .tbl_first     (tbl_first),
    .tbl_last      (tbl_last),
    .tbl_data      (tbl_data),
    .tbl_ready     (tbl_ready),
    .busy          (busy),
    .tb_valid      (tb_valid),
    .tb_addr       (tb_addr),
    .tb_data       (tb_data),
    .loaded        (loaded),
    .pending       (pending),
    .table_hold    (table_hold),
    .table_active  (table_active),
    .table_state   (table_state),
    .table_mask    (table_mask)
  );

  psel_collect u_collect (
    .clk             (clk),
    .rst_n           (collect_rst_q),
    .south_rst_n     (south_rst_q),
    .cout_cmd_valid  (cout_cmd_valid),
    .cout_cmd_data   (cout_cmd_data),
    .cout_lit_valid  (cout_lit_valid),
    .cout_lit_data   (cout_lit_data),
    .cout_cmd_credit (cout_cmd_credit),
    .cout_lit_credit (cout_lit_credit),
    .cin_credit      (cin_credit),
    .stat_idle       (stat_idle),
    .intake_credit   (intake_credit),
    .engine_idle     (engine_idle),
    .drained         (drained),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_credit      (cmd_credit),
    .south_credits   (south_credits),
    .south_held      (south_held),
    .commands        (commands)
  );

  psel_regfile u_regfile (
    .aclk           (aclk),
    .aresetn        (aresetn_q),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .south_credits  (south_credits),
    .binding        (binding),
    .link_param     (link_param),
    .core_rst_n     (rst_q),
    .busy           (busy),
    .stream_open    (stream_open),
    .loaded         (loaded),
    .pending        (pending),
    .table_state    (table_state),
    .table_mask     (table_mask),
    .south_held     (south_held),
    .positions      (positions),
    .commands       (commands)
  );

  // engines

  psel_engine u_eng0 (
    .clk             (clk),
    .clk_en          (clk_en[0]),
    .rst_n           (engine_rst_q[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0]),
    .cin_valid       (cin_valid[0]),
    .cin_first       (cin_first[0]),
    .cin_last        (cin_last[0]),
    .cin_data        (cin_data[0]),
    .cin_link        (cin_link[0]),
    .cin_npostfix    (cin_npostfix[0]),
    .cin_ndirect     (cin_ndirect[0]),
    .cin_mode        (cin_mode[0]),
    .cin_wbits       (cin_wbits[0]),
    .cin_credit      (cin_credit[0]),
    .tb_valid        (tb_valid[0]),
    .tb_addr         (tb_addr[0]),
    .tb_data         (tb_data[0]),
    .cout_cmd_valid  (cout_cmd_valid[0]),
    .cout_cmd_data   (cout_cmd_data[0]),
    .cout_cmd_credit (cout_cmd_credit[0]),
    .cout_lit_valid  (cout_lit_valid[0]),
    .cout_lit_data   (cout_lit_data[0]),
    .cout_lit_credit (cout_lit_credit[0]),
    .stat_idle       (stat_idle[0]),
    .stat_stall      (stat_stall[0])
  );

  psel_engine u_eng1 (
    .clk             (clk),
    .clk_en          (clk_en[1]),
    .rst_n           (engine_rst_q[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .cin_valid       (cin_valid[1]),
    .cin_first       (cin_first[1]),
    .cin_last        (cin_last[1]),
    .cin_data        (cin_data[1]),
    .cin_link        (cin_link[1]),
    .cin_npostfix    (cin_npostfix[1]),
    .cin_ndirect     (cin_ndirect[1]),
    .cin_mode        (cin_mode[1]),
    .cin_wbits       (cin_wbits[1]),
    .cin_credit      (cin_credit[1]),
    .tb_valid        (tb_valid[1]),
    .tb_addr         (tb_addr[1]),
    .tb_data         (tb_data[1]),
    .cout_cmd_valid  (cout_cmd_valid[1]),
    .cout_cmd_data   (cout_cmd_data[1]),
    .cout_cmd_credit (cout_cmd_credit[1]),
    .cout_lit_valid  (cout_lit_valid[1]),
    .cout_lit_data   (cout_lit_data[1]),
    .cout_lit_credit (cout_lit_credit[1]),
    .stat_idle       (stat_idle[1]),
    .stat_stall      (stat_stall[1])
  );

  psel_engine u_eng2 (
    .clk             (clk),
    .clk_en          (clk_en[2]),
    .rst_n           (engine_rst_q[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16]),
    .cin_valid       (cin_valid[2]),
    .cin_first       (cin_first[2]),
    .cin_last        (cin_last[2]),
    .cin_data        (cin_data[2]),
    .cin_link        (cin_link[2]),
    .cin_npostfix    (cin_npostfix[2]),
    .cin_ndirect     (cin_ndirect[2]),
    .cin_mode        (cin_mode[2]),
    .cin_wbits       (cin_wbits[2]),
    .cin_credit      (cin_credit[2]),
    .tb_valid        (tb_valid[2]),
    .tb_addr         (tb_addr[2]),
    .tb_data         (tb_data[2]),
    .cout_cmd_valid  (cout_cmd_valid[2]),
    .cout_cmd_data   (cout_cmd_data[2]),
    .cout_cmd_credit (cout_cmd_credit[2]),
    .cout_lit_valid  (cout_lit_valid[2]),
    .cout_lit_data   (cout_lit_data[2]),
    .cout_lit_credit (cout_lit_credit[2]),
    .stat_idle       (stat_idle[2]),
    .stat_stall      (stat_stall[2])
  );

  psel_engine u_eng3 (
    .clk             (clk),
    .clk_en          (clk_en[3]),
    .rst_n           (engine_rst_q[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24]),
    .cin_valid       (cin_valid[3]),
    .cin_first       (cin_first[3]),
    .cin_last        (cin_last[3]),
    .cin_data        (cin_data[3]),
    .cin_link        (cin_link[3]),
    .cin_npostfix    (cin_npostfix[3]),
    .cin_ndirect     (cin_ndirect[3]),
    .cin_mode        (cin_mode[3]),
    .cin_wbits       (cin_wbits[3]),
    .cin_credit      (cin_credit[3]),
    .tb_valid        (tb_valid[3]),
    .tb_addr         (tb_addr[3]),
    .tb_data         (tb_data[3]),
    .cout_cmd_valid  (cout_cmd_valid[3]),
    .cout_cmd_data   (cout_cmd_data[3]),
    .cout_cmd_credit (cout_cmd_credit[3]),
    .cout_lit_valid  (cout_lit_valid[3]),
    .cout_lit_data   (cout_lit_data[3]),
    .cout_lit_credit (cout_lit_credit[3]),
    .stat_idle       (stat_idle[3]),
    .stat_stall      (stat_stall[3])
  );

  psel_engine u_eng4 (
    .clk             (clk),
    .clk_en          (clk_en[4]),
    .rst_n           (engine_rst_q[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[39:32]),
    .scan_out        (scan_out[39:32]),
    .cin_valid       (cin_valid[4]),
    .cin_first       (cin_first[4]),
    .cin_last        (cin_last[4]),
    .cin_data        (cin_data[4]),
    .cin_link        (cin_link[4]),
    .cin_npostfix    (cin_npostfix[4]),
    .cin_ndirect     (cin_ndirect[4]),
    .cin_mode        (cin_mode[4]),
    .cin_wbits       (cin_wbits[4]),
    .cin_credit      (cin_credit[4]),
    .tb_valid        (tb_valid[4]),
    .tb_addr         (tb_addr[4]),
    .tb_data         (tb_data[4]),
    .cout_cmd_valid  (cout_cmd_valid[4]),
    .cout_cmd_data   (cout_cmd_data[4]),
    .cout_cmd_credit (cout_cmd_credit[4]),
    .cout_lit_valid  (cout_lit_valid[4]),
    .cout_lit_data   (cout_lit_data[4]),
    .cout_lit_credit (cout_lit_credit[4]),
    .stat_idle       (stat_idle[4]),
    .stat_stall      (stat_stall[4])
  );

  psel_engine u_eng5 (
    .clk             (clk),
    .clk_en          (clk_en[5]),
    .rst_n           (engine_rst_q[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:40]),
    .scan_out        (scan_out[47:40]),
    .cin_valid       (cin_valid[5]),
    .cin_first       (cin_first[5]),
    .cin_last        (cin_last[5]),
    .cin_data        (cin_data[5]),
    .cin_link        (cin_link[5]),
    .cin_npostfix    (cin_npostfix[5]),
    .cin_ndirect     (cin_ndirect[5]),
    .cin_mode        (cin_mode[5]),
    .cin_wbits       (cin_wbits[5]),
    .cin_credit      (cin_credit[5]),
    .tb_valid        (tb_valid[5]),
    .tb_addr         (tb_addr[5]),
    .tb_data         (tb_data[5]),
    .cout_cmd_valid  (cout_cmd_valid[5]),
    .cout_cmd_data   (cout_cmd_data[5]),
    .cout_cmd_credit (cout_cmd_credit[5]),
    .cout_lit_valid  (cout_lit_valid[5]),
    .cout_lit_data   (cout_lit_data[5]),
    .cout_lit_credit (cout_lit_credit[5]),
    .stat_idle       (stat_idle[5]),
    .stat_stall      (stat_stall[5])
  );

  // the top's own chains are stitched in the layout flow
  assign scan_out[SCAN_W-1:ENGINES*ENGINE_CHAINS] = '0;

endmodule
