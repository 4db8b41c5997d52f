// Kit cells that the Liberty files give no function for, for netlist simulation

// Integrated clock gate, latch open while the clock is low
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

// Tap cell, no signal pins
module TAPCELL_ASAP7_75t_L ();
endmodule
