`timescale 1ns/1ps

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

  output GCLK;
  input  GATE, CLK, SCE;

  reg enable;

  always @(CLK or GATE or SCE) begin
    if (!CLK) enable = GATE | SCE;
  end

  assign #(`GCLK_DELAY) GCLK = CLK & enable;

endmodule
