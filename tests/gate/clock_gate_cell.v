// the Liberty view of the clock gate has a state table that read_liberty leaves out;
// the latch is open while CLK is low
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
