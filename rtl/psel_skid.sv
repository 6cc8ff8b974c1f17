module psel_skid #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic [1:0][WIDTH-1:0] entry;
  logic                  write_ptr;
  logic                  read_ptr;
  logic [1:0]            count;
  logic                  ready_q;
  logic                  push;
  logic [1:0]            count_d;

  // ready comes straight from a flop, so a push never meets a full register
  assign in_ready = ready_q & rst_n;
  assign push = in_valid & in_ready;

  always_comb begin
    count_d = count;
    if (push && !out_pop) begin
      count_d = count + 2'd1;
    end else if (out_pop && !push) begin
      count_d = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= '0;
      ready_q <= 1'b1;
    end else begin
      if (push) begin
        write_ptr <= ~write_ptr;
      end
      if (out_pop) begin
        read_ptr <= ~read_ptr;
      end
      count <= count_d;
      ready_q <= count_d != 2'd2;
    end
  end

  // the pop moves only the pointers, which keeps it off the wide enables
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (push && write_ptr == 1'(i)) begin
        entry[i] <= in_data;
      end
    end
  end

  assign out_valid = count != 2'd0;
  assign out_data = entry[read_ptr];

endmodule
