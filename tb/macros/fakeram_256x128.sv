// -----------------------------------------------------------------------------
// fakeram_256x128.sv : simulation model of the 256 x 128 SRAM
// -----------------------------------------------------------------------------

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [0:255];

  // Read-before-write port, data out one edge after the address. Like the
  // kit's own model, the output is unknown after an edge without ce_in, so
  // the design must take read data in the cycle after the read only.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
