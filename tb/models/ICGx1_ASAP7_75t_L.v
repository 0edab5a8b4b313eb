// Behavioural model of the ASAP7 integrated clock gate for four-state simulation.
module ICGx1_ASAP7_75t_L (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;

  reg enable;

  // latch open while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;
endmodule
