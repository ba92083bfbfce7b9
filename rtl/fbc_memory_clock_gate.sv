// -----------------------------------------------------------------------------
// fbc_memory_clock_gate.sv : clock gate of one memory port
// -----------------------------------------------------------------------------

module fbc_memory_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gclk
);

  // The test enable is tied low, so in the test modes a memory is clocked
  // only when the logic in front of it asks for an access.
  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gclk),
    .ENA  (enable),
    .SE   (1'b0),
    .CLK  (clk)
  );

endmodule
