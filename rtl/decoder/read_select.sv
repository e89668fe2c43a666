// Read select register of a butterfly group

module read_select (
  input  logic        clk,
  input  logic [15:0] read_a_next,
  input  logic [15:0] read_b_next,
  output logic [15:0] read_a,
  output logic [15:0] read_b
);

  always_ff @(posedge clk) begin
    read_a <= read_a_next;
    read_b <= read_b_next;
  end

endmodule
