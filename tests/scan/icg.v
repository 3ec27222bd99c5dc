// Clock gate model

// run.sh copies this module under the name of every ICG cell in the library.

module ICG_CELL (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  reg enable;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
