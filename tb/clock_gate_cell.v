// Clock gate cell for RTL simulation

module ICGx1_ASAP7_75t_L (
  input  ENA,
  input  SE,
  input  CLK,
  output GCLK
);

  reg enable_latched;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
