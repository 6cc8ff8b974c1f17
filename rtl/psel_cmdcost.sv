module psel_cmdcost
  import psel_pkg::*;
(
  input  logic clk,

  input  logic row_write,
  input  logic [5:0] row_index,
  input  logic [255:0] row_data,
  input  logic dist_write,
  input  logic [6:0] dist_index,
  input  logic [63:0] dist_data,

  input  logic [ST_ESTIMATE:ST_DISTANCE] advance,

  input  logic [SLOTS-1:0] dist_read,
  input  logic [SLOTS-1:0][6:0] dist_addr,
  input  logic [SLOTS-1:0][2:0] distance_code_low,
  input  logic [SLOTS-1:0][4:0] distance_bits,
  input  logic [SLOTS-1:0][LEN_W-1:0] distance_len,
  output logic [SLOTS-1:0][7:0] dist_cost,
  output logic [SLOTS-1:0][DCOST_W-1:0] long_cost,
  output logic [SLOTS-1:0][7:0] row0_cost,
  output logic [SLOTS-1:0][7:0] row1_cost,

  input  logic row_read,
  input  logic [5:0] row_addr,
  output logic [SLOTS-1:0][7:0] rowc_cost,
  output logic [15:0][7:0] short_cost
);

  localparam int COPY_CODES = 22;

  // rows of insert codes 0 and 1, and the short distance costs
  logic [COPY_CODES-1:0][7:0] row0;
  logic [COPY_CODES-1:0][7:0] row1;

  always_ff @(posedge clk) begin
    if (row_write & (row_index == 6'd0)) begin
      row0 <= row_data[8 * COPY_CODES - 1:0];
    end
    if (row_write & (row_index == 6'd1)) begin
      row1 <= row_data[8 * COPY_CODES - 1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (dist_write & (dist_index == 7'd0)) begin
      short_cost[7:0] <= dist_data;
    end
    if (dist_write & (dist_index == 7'd1)) begin
      short_cost[15:8] <= dist_data;
    end
  end

  // copy codes, carried to the short stage
  logic [SLOTS-1:0][4:0] copy3;
  logic [SLOTS-1:0][4:0] copy4;
  logic [SLOTS-1:0][4:0] copy5;

  for (genvar s = 0; s < SLOTS; s++) begin : g_copy
    assign copy3[s] = copy_code(distance_len[s]);
  end

  always_ff @(posedge clk) begin
    if (advance[ST_DISTANCE]) begin
      copy4 <= copy3;
    end
    if (advance[ST_ESTIMATE]) begin
      copy5 <= copy4;
    end
  end

  // distance costs, one copy per slot
  logic [SLOTS-1:0][63:0] dist_row;

  for (genvar s = 0; s < SLOTS; s++) begin : g_dist
    psel_sram_128x64 u_dist (
      .clk(clk),
      .enable(dist_write | dist_read[s]),
      .write(dist_write),
      .addr(dist_write ? dist_index : dist_addr[s]),
      .wdata(dist_data),
      .rdata(dist_row[s])
    );

    assign dist_cost[s] = dist_row[s][8 * distance_code_low[s] +: 8];
    assign long_cost[s] = {1'b0, dist_cost[s]} + {2'd0, distance_bits[s], 2'd0};
  end

  // columns of the rows for insert codes 0 and 1
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      row0_cost[s] = '0;
      row1_cost[s] = '0;
      for (int k = 0; k < COPY_CODES; k++) begin
        if (copy3[s] == 5'(k)) begin
          row0_cost[s] = row0[k];
          row1_cost[s] = row1[k];
        end
      end
    end
  end

  // insert-and-copy row read ahead for the assumed run
  logic [255:0] rowc;

  psel_sram_64x256 u_rows (
    .clk(clk),
    .enable(row_write | row_read),
    .write(row_write),
    .addr(row_write ? row_index : row_addr),
    .wdata(row_data),
    .rdata(rowc)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_rowc
    assign rowc_cost[s] = rowc[8 * copy5[s] +: 8];
  end

endmodule
