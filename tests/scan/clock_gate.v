// Clock gate models for the scan shift test

// Latch the enable while the clock is low and pass the clock while it is held
module sky130_fd_sc_hd__sdlclkp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

module sky130_fd_sc_hd__sdlclkp_2 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;

  sky130_fd_sc_hd__sdlclkp_1 gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));

endmodule

module sky130_fd_sc_hd__sdlclkp_4 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;

  sky130_fd_sc_hd__sdlclkp_1 gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));

endmodule
