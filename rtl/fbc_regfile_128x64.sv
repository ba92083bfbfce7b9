// -----------------------------------------------------------------------------
// fbc_regfile_128x64.sv : two-clock 128 x 64 register file wrapper
// -----------------------------------------------------------------------------

module fbc_regfile_128x64 (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic gated_write_clk;
  logic gated_read_clk;

  fbc_memory_clock_gate u_write_clock_gate (
    .clk    (write_clk),
    .enable (write_enable),
    .gclk   (gated_write_clk)
  );

  fbc_memory_clock_gate u_read_clock_gate (
    .clk    (read_clk),
    .enable (read_enable),
    .gclk   (gated_read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (gated_write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (gated_read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
