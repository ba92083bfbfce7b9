// -----------------------------------------------------------------------------
// fbc_line_buffer.sv : renderer row buffers A and B
// -----------------------------------------------------------------------------

module fbc_line_buffer (
  input  logic             clk,
  input  logic [5:0]       enable,
  input  logic [5:0]       write,
  input  logic [1:0][7:0]  address,
  input  logic [119:0]     write_data,
  output logic [5:0][119:0] read_data
);

  logic [127:0]       macro_write_data;
  logic [5:0][127:0]  macro_read_data;
  logic [5:0]         returning;
  logic [5:0][7:0]    unused_read_bits;

  assign macro_write_data = {8'd0, write_data};

  // ---------------------------------------------------------------------------
  // Row buffer A
  // ---------------------------------------------------------------------------

  fbc_sram_256x128 u_row_a0 (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (write[0]),
    .address    (address[0]),
    .write_data (macro_write_data),
    .read_data  (macro_read_data[0])
  );

  fbc_sram_256x128 u_row_a1 (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (write[1]),
    .address    (address[0]),
    .write_data (macro_write_data),
    .read_data  (macro_read_data[1])
  );

  fbc_sram_256x128 u_row_a2 (
    .clk        (clk),
    .enable     (enable[2]),
    .write      (write[2]),
    .address    (address[0]),
    .write_data (macro_write_data),
    .read_data  (macro_read_data[2])
  );

  // ---------------------------------------------------------------------------
  // Row buffer B
  // ---------------------------------------------------------------------------

  fbc_sram_256x128 u_row_b0 (
    .clk        (clk),
    .enable     (enable[3]),
    .write      (write[3]),
    .address    (address[1]),
    .write_data (macro_write_data),
    .read_data  (macro_read_data[3])
  );

  fbc_sram_256x128 u_row_b1 (
    .clk        (clk),
    .enable     (enable[4]),
    .write      (write[4]),
    .address    (address[1]),
    .write_data (macro_write_data),
    .read_data  (macro_read_data[4])
  );

  fbc_sram_256x128 u_row_b2 (
    .clk        (clk),
    .enable     (enable[5]),
    .write      (write[5]),
    .address    (address[1]),
    .write_data (macro_write_data),
    .read_data  (macro_read_data[5])
  );

  // ---------------------------------------------------------------------------
  // Read registers
  // ---------------------------------------------------------------------------

  // Each macro's output is taken only in the cycle after a read, because it
  // is unknown after any other edge. The register holds until the next read.
  always_ff @(posedge clk) begin
    returning <= enable & ~write;
  end

  for (genvar macro = 0; macro < 6; macro++) begin : g_read

    assign unused_read_bits[macro] = macro_read_data[macro][127:120];

    always_ff @(posedge clk) begin
      if (returning[macro]) begin
        read_data[macro] <= macro_read_data[macro][119:0];
      end
    end

  end

endmodule
