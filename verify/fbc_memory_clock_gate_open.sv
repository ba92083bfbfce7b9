// -----------------------------------------------------------------------------
// fbc_memory_clock_gate_open.sv : simulation model, memory clock left ungated
// -----------------------------------------------------------------------------

module fbc_memory_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gclk
);

  // The clock passes ungated so that the memory models turn their read data
  // unknown after every idle cycle, which the gated wrapper hides.
  assign gclk = clk;

endmodule
