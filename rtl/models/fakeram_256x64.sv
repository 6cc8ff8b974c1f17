module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] mem [256];

  // the kit's model ORs each write into the old word, so a word written twice, or over a
  // random start, reads back wrong. this model stands in for it in the project's simulations.
  // read data is unknown after a cycle without ce_in
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
