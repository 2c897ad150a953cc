// Clock gate cell model
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enabled;

  // Latch the enable while the clock is low
  // The kit's Liberty gives this cell only as a statetable, which
  // read_liberty turns into no model, so the function is written out here.
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
