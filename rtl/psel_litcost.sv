module psel_litcost
  import psel_pkg::*;
(
  input  logic clk,

  input  logic cost_write,
  input  logic [7:0] cost_row,
  input  logic [127:0] cost_data,
  input  logic map_write,
  input  logic [1:0] map_word,
  input  logic [63:0] map_data,

  input  logic [ST_LITERAL:ST_CONTEXT] advance,
  input  logic [ST_LITERAL:ST_CONTEXT] valid,
  input  logic [7:0] context_value,
  input  logic [7:0] context_prev1,
  input  logic [7:0] context_prev2,
  input  logic [1:0] context_mode,
  input  logic [7:0] literal_value,

  output logic [7:0] cost
);

  // context functions of RFC 7932, section 7.1
  function automatic logic [5:0] utf8_low(input logic [7:0] value);
    logic [5:0] result;
    case (value)
      8'h09, 8'h0A, 8'h0D: result = 6'd4;
      8'h20: result = 6'd8;
      8'h21, 8'h23, 8'h24, 8'h26, 8'h2A, 8'h2B, 8'h2D, 8'h2F: result = 6'd12;
      8'h3F, 8'h40, 8'h5C, 8'h5E, 8'h5F, 8'h60, 8'h7C, 8'h7E: result = 6'd12;
      8'h22, 8'h27: result = 6'd16;
      8'h25: result = 6'd20;
      8'h28, 8'h3C, 8'h5B, 8'h7B: result = 6'd24;
      8'h29, 8'h3E, 8'h5D, 8'h7D: result = 6'd28;
      8'h2C, 8'h3A, 8'h3B: result = 6'd32;
      8'h2E: result = 6'd36;
      8'h3D: result = 6'd40;
      8'h41, 8'h45, 8'h49, 8'h4F, 8'h55: result = 6'd48;
      8'h61, 8'h65, 8'h69, 8'h6F, 8'h75: result = 6'd56;
      default: result = 6'd0;
    endcase
    if (value >= 8'h30 && value <= 8'h39) result = 6'd44;
    if (result == 6'd0 && value >= 8'h41 && value <= 8'h5A) result = 6'd52;
    if (result == 6'd0 && value >= 8'h61 && value <= 8'h7A) result = 6'd60;
    if (value >= 8'h80) result = {4'd0, value[6], value[0]};
    return result;
  endfunction

  function automatic logic [1:0] utf8_high(input logic [7:0] value);
    logic [1:0] result;
    result = 2'd0;
    if (value >= 8'h21 && value < 8'h7F) result = 2'd1;
    if (value >= 8'h30 && value <= 8'h39) result = 2'd2;
    if (value >= 8'h41 && value <= 8'h5A) result = 2'd2;
    if (value >= 8'h61 && value <= 8'h7A) result = 2'd3;
    if (value >= 8'hE0) result = 2'd2;
    return result;
  endfunction

  function automatic logic [2:0] signed_class(input logic [7:0] value);
    logic [2:0] result;
    result = 3'd0;
    if (value != 8'h00) result = 3'd1;
    if (value >= 8'h10) result = 3'd2;
    if (value >= 8'h40) result = 3'd3;
    if (value >= 8'h80) result = 3'd4;
    if (value >= 8'hC0) result = 3'd5;
    if (value >= 8'hF0) result = 3'd6;
    if (value == 8'hFF) result = 3'd7;
    return result;
  endfunction

  // context and cluster
  logic [63:0][3:0] cluster_map;
  logic [5:0] context_id;
  logic [3:0] cluster2;

  always_ff @(posedge clk) begin
    if (map_write) begin
      case (map_word)
        2'd0: cluster_map[15:0] <= map_data;
        2'd1: cluster_map[31:16] <= map_data;
        2'd2: cluster_map[47:32] <= map_data;
        default: cluster_map[63:48] <= map_data;
      endcase
    end
  end

  always_comb begin
    case (context_mode)
      2'd0: context_id = context_prev1[5:0];
      2'd1: context_id = context_prev1[7:2];
      2'd2: context_id = utf8_low(context_prev1) | {4'd0, utf8_high(context_prev2)};
      default: context_id = {signed_class(context_prev1), signed_class(context_prev2)};
    endcase
  end

  always_ff @(posedge clk) begin
    if (advance[ST_CONTEXT]) begin
      cluster2 <= cluster_map[context_id];
    end
  end

  // cost read, repeated while the literal stage holds
  logic read;
  logic [7:0] read_addr;
  logic [127:0] row;

  assign read_addr = advance[ST_CONTEXT] ? context_value : literal_value;
  assign read = advance[ST_CONTEXT] ? valid[ST_CONTEXT] : (~advance[ST_LITERAL] & valid[ST_LITERAL]);

  psel_sram_256x128 u_cost (
    .clk(clk),
    .enable(cost_write | read),
    .write(cost_write),
    .addr(cost_write ? cost_row : read_addr),
    .wdata(cost_data),
    .rdata(row)
  );

  assign cost = row[8 * cluster2 +: 8];

endmodule
