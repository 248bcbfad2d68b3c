// Clock of the APB registers, taken from clk in test mode.
module apb_clock_select (
  input  logic clk,
  input  logic apb_pclk,
  input  logic test_mode,
  output logic apb_clock
);

  logic test_clock_n;
  logic test_mode_n;
  logic func_clock_n;

  // Two gated clocks into a NAND, which ORs them. The select is plain logic and can glitch, so
  // test_mode must change only while both clocks are low or while apb_presetn is asserted.
  // clk is gated right at its pin, so that nothing behind it toggles in the functional mode.
  NAND2x2_ASAP7_75t_L u_test_clock (
    .A (clk),
    .B (test_mode),
    .Y (test_clock_n)
  );

  INVx1_ASAP7_75t_L u_mode_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  NAND2x2_ASAP7_75t_L u_func_clock (
    .A (apb_pclk),
    .B (test_mode_n),
    .Y (func_clock_n)
  );

  NAND2x2_ASAP7_75t_L u_select (
    .A (test_clock_n),
    .B (func_clock_n),
    .Y (apb_clock)
  );

endmodule
