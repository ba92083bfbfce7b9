// -----------------------------------------------------------------------------
// fbc_reset_sync.sv : reset synchronizer, asynchronous assert
// -----------------------------------------------------------------------------

module fbc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic clear_n;
  logic release_sync;

  // Test bypass
  assign clear_n = rst_in_n | test_mode;

  fbc_sync #(
    .WIDTH (1)
  ) u_release_sync (
    .clk   (clk),
    .rst_n (clear_n),
    .d     (1'b1),
    .q     (release_sync)
  );

  assign rst_out_n = release_sync | test_mode;

endmodule
