// Simulation models of the kit cells that the RTL instantiates, for the project's own runs
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic latch_q;
  always_latch if (!CLK) latch_q = ENA | SE;
  assign GCLK = CLK & latch_q;
endmodule
module INVx1_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = ~A;
endmodule
module NAND2xp5_ASAP7_75t_R (output logic Y, input logic A, input logic B);
  assign Y = ~(A & B);
endmodule
module NAND2x1_ASAP7_75t_R (output logic Y, input logic A, input logic B);
  assign Y = ~(A & B);
endmodule
