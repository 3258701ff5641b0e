// Clock gate simulation model

// The kit's model of this cell is built from UDPs, which Verilator does not read, so the
// project's own simulations use this one: a latch open while CLK is low, as the Liberty
// cell (latch_posedge_precontrol) describes.
module ICGx1_ASAP7_75t_L (
  GCLK,
  CLK,
  ENA,
  SE
);

  output GCLK;
  input CLK;
  input ENA;
  input SE;

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK) enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
