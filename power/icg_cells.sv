// ASAP7 macro clock gate for local simulation
module ICGx8DC_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  logic open_q;
  always_latch if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
