// Behavioural model of the kit's latch-based clock gate, for our own simulations
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  always @(CLK or ENA or SE) begin
    if (!CLK) enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule
