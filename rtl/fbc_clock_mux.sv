// -----------------------------------------------------------------------------
// fbc_clock_mux.sv : test clock select for px_clk and apb_clk
// -----------------------------------------------------------------------------

module fbc_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // A plain AO22 is enough because test_mode is static. A runt pulse when
  // test_mode changes is harmless, since shift loads every flop on entry and
  // the functional reset follows on exit.
  INVx1_ASAP7_75t_R u_select_inv (
    .Y (test_mode_n),
    .A (test_mode)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .Y  (clk_out),
    .A1 (func_clk),
    .A2 (test_mode_n),
    .B1 (test_clk),
    .B2 (test_mode)
  );

endmodule
