module psel_lane_fifo #(
  parameter int WIDTH = 61,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             write,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             empty,
  output logic [WIDTH-1:0] head
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [PTR_W-1:0]            write_ptr;
  logic [PTR_W-1:0]            read_ptr;
  logic [PTR_W:0]              count;

  // the sender's credits bound the fill, so the free entry at the write
  // pointer can take every offered record and push only decides whether it stays
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      empty <= 1'b1;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
        empty <= 1'b0;
      end else if (pop && !push) begin
        count <= count - 1'b1;
        empty <= count == (PTR_W + 1)'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && write_ptr == PTR_W'(i)) begin
        entry[i] <= push_data;
      end
    end
  end

  assign head = entry[read_ptr];

endmodule
