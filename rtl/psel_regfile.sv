module psel_regfile
  import psel_pkg::*;
(
  input  logic                      aclk,
  input  logic                      aresetn,

  // AXI4-Lite slave
  input  logic                      s_axil_awvalid,
  output logic                      s_axil_awready,
  input  logic [11:0]               s_axil_awaddr,
  input  logic                      s_axil_wvalid,
  output logic                      s_axil_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]               s_axil_wdata,
  input  logic [3:0]                s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      s_axil_bvalid,
  input  logic                      s_axil_bready,
  output logic [1:0]                s_axil_bresp,
  input  logic                      s_axil_arvalid,
  output logic                      s_axil_arready,
  input  logic [11:0]               s_axil_araddr,
  output logic                      s_axil_rvalid,
  input  logic                      s_axil_rready,
  output logic [31:0]               s_axil_rdata,
  output logic [1:0]                s_axil_rresp,

  // settings for the core side
  output logic [4:0]                south_credits,
  output logic [3*LINKS-1:0]        binding,
  output logic [LINKS-1:0][12:0]    link_param,

  // core-side status, read as zero while the core reset is asserted
  input  logic                      core_rst_n,
  input  logic [ENGINES-1:0]        busy,
  input  logic [ENGINES-1:0]        stream_open,
  input  logic [ENGINES-1:0]        loaded,
  input  logic [ENGINES-1:0]        pending,
  input  logic [1:0]                table_state,
  input  logic [ENGINES-1:0]        table_mask,
  input  logic [5:0]                south_held,
  input  logic [ENGINES-1:0][31:0]  positions,
  input  logic [ENGINES-1:0][31:0]  commands
);

  localparam logic [31:0] ID_VALUE = 32'h5053_454C;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(LINKS), 8'(ENGINES), 8'(SLOTS)};
  localparam logic [4:0] SOUTH_CREDITS_RESET = 5'd16;
  localparam logic [12:0] LINK_PARAM_RESET = 13'h1600;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  function automatic logic [3*LINKS-1:0] binding_reset();
    logic [3*LINKS-1:0] result;
    for (int l = 0; l < LINKS; l++) begin
      result[3*l +: 3] = 3'(l);
    end
    return result;
  endfunction

  function automatic logic [4:0] window_clamp(input logic [4:0] value);
    if (value < 5'd10) begin
      return 5'd10;
    end else if (value > 5'd24) begin
      return 5'd24;
    end
    return value;
  endfunction

  function automatic logic listed(input logic [11:0] address);
    logic result;
    case (address)
      12'h000,
      12'h004,
      12'h010,
      12'h020,
      12'h030,
      12'h034,
      12'h038: result = 1'b1;
      default: result = 1'b0;
    endcase
    for (int i = 0; i < LINKS; i++) begin
      if (address == 12'h040 + 12'(4 * i)) begin
        result = 1'b1;
      end
    end
    for (int i = 0; i < ENGINES; i++) begin
      if (address == 12'h080 + 12'(4 * i) || address == 12'h0A0 + 12'(4 * i)) begin
        result = 1'b1;
      end
    end
    return result;
  endfunction

  logic                      write_ready_q;
  logic                      bvalid_q;
  logic                      rvalid_q;
  logic                      write_take;
  logic                      read_take;

  // both readies rise together for one cycle after address and data are both
  // valid, so no path runs from the valid pins to the ready pins
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      write_ready_q <= 1'b0;
    end else begin
      write_ready_q <= ~write_ready_q & s_axil_awvalid & s_axil_wvalid & ~bvalid_q;
    end
  end

  assign write_take = write_ready_q & s_axil_awvalid & s_axil_wvalid & aresetn;
  assign read_take = s_axil_arvalid & s_axil_arready;

  assign s_axil_awready = write_ready_q & aresetn;
  assign s_axil_wready = write_ready_q & aresetn;
  assign s_axil_arready = ~rvalid_q & aresetn;
  assign s_axil_bvalid = bvalid_q & aresetn;
  assign s_axil_rvalid = rvalid_q & aresetn;

  // registers
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      south_credits <= SOUTH_CREDITS_RESET;
      binding <= binding_reset();
      link_param <= {LINKS{LINK_PARAM_RESET}};
    end else if (write_take) begin
      if (s_axil_awaddr == 12'h010 && s_axil_wstrb[0]) begin
        south_credits <= s_axil_wdata[4:0];
      end
      if (s_axil_awaddr == 12'h020) begin
        if (s_axil_wstrb[0]) begin
          binding[7:0] <= s_axil_wdata[7:0];
        end
        if (s_axil_wstrb[1]) begin
          binding[15:8] <= s_axil_wdata[15:8];
        end
        if (s_axil_wstrb[2]) begin
          binding[3*LINKS-1:16] <= s_axil_wdata[3*LINKS-1:16];
        end
      end
      for (int i = 0; i < LINKS; i++) begin
        if (s_axil_awaddr == 12'h040 + 12'(4 * i)) begin
          if (s_axil_wstrb[0]) begin
            link_param[i][7:0] <= s_axil_wdata[7:0];
          end
          if (s_axil_wstrb[1]) begin
            link_param[i][12:8] <= window_clamp(s_axil_wdata[12:8]);
          end
        end
      end
    end
  end

  // write response
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      bvalid_q <= 1'b0;
      s_axil_bresp <= OKAY;
    end else if (write_take) begin
      bvalid_q <= 1'b1;
      s_axil_bresp <= listed(s_axil_awaddr) ? OKAY : SLVERR;
    end else if (s_axil_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  // read mux
  logic [31:0] read_value;
  logic [31:0] core_value;

  always_comb begin
    core_value = '0;
    case (s_axil_araddr)
      12'h030: core_value = {2'd0, pending, 2'd0, loaded, 2'd0, stream_open, 2'd0, busy};
      12'h034: core_value = {18'd0, table_mask, 6'd0, table_state};
      12'h038: core_value = {26'd0, south_held};
      default: core_value = '0;
    endcase
    for (int i = 0; i < ENGINES; i++) begin
      if (s_axil_araddr == 12'h080 + 12'(4 * i)) begin
        core_value = positions[i];
      end
      if (s_axil_araddr == 12'h0A0 + 12'(4 * i)) begin
        core_value = commands[i];
      end
    end

    read_value = core_value & {32{core_rst_n}};
    case (s_axil_araddr)
      12'h000: read_value = ID_VALUE;
      12'h004: read_value = CONFIG_VALUE;
      12'h010: read_value = {27'd0, south_credits};
      12'h020: read_value = {14'd0, binding};
      default: ;
    endcase
    for (int i = 0; i < LINKS; i++) begin
      if (s_axil_araddr == 12'h040 + 12'(4 * i)) begin
        read_value = {19'd0, link_param[i]};
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      rvalid_q <= 1'b0;
      s_axil_rdata <= '0;
      s_axil_rresp <= OKAY;
    end else if (read_take) begin
      rvalid_q <= 1'b1;
      s_axil_rdata <= read_value;
      s_axil_rresp <= listed(s_axil_araddr) ? OKAY : SLVERR;
    end else if (s_axil_rready) begin
      rvalid_q <= 1'b0;
    end
  end

endmodule
