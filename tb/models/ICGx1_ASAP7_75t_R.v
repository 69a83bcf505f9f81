//------------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v  Clock gate model for the project's own simulations
//------------------------------------------------------------------------------
// Sign-off builds its own model of kit cells from Liberty; this one serves
// the Icarus and Verilator runs outside it. The latch is open while CLK is low.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
