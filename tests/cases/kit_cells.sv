// behavioural views of the two kit cells that the RTL instantiates, for RTL simulation
module sg13g2_nor2b_1 (output Y, input A, input B_N);
  assign Y = !(A | !B_N);
endmodule

module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  logic enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
