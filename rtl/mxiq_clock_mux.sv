// Test clock mux, built from kit cells so synthesis keeps the structure
module mxiq_clock_mux (
  input  logic clk,
  input  logic pclk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;
  logic test_side_n;
  logic func_side_n;

  // The select is static in each mode, so a plain NAND mux is glitch free
  INVx1_ASAP7_75t_R u_sel_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  NAND2xp5_ASAP7_75t_R u_test_nand (
    .A(clk),
    .B(test_mode),
    .Y(test_side_n)
  );

  NAND2xp5_ASAP7_75t_R u_func_nand (
    .A(pclk),
    .B(test_mode_n),
    .Y(func_side_n)
  );

  NAND2x1_ASAP7_75t_R u_out_nand (
    .A(test_side_n),
    .B(func_side_n),
    .Y(clk_out)
  );

endmodule
