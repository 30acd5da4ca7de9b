// Clock gate model

`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  // Pass the enable while the clock is low
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
