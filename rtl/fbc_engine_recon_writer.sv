// -----------------------------------------------------------------------------
// fbc_engine_recon_writer.sv : reconstructed line write side
// -----------------------------------------------------------------------------
module fbc_engine_recon_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pixel_valid,
  input  logic [19:0]  pixel_data,
  input  logic         pixel_last,
  output logic         write_request,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  input  logic         write_grant,
  output logic [2:0]   writer_lines,
  output logic [7:0]   writer_words
);

  logic        odd_pixel;
  logic [19:0] even_pixel;
  logic        pair_valid;
  logic        line_done;

  // Pairs of pixels, the even column low
  assign pair_valid = pixel_valid & odd_pixel;

  always_ff @(posedge clk) begin
    if (pixel_valid && !odd_pixel) begin
      even_pixel <= pixel_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_pixel <= 1'b0;
    end else if (pixel_valid) begin
      odd_pixel <= ~odd_pixel;
    end
  end

  fbc_engine_pair_packer u_packer (
    .clk        (clk),
    .rst_n      (rst_n),
    .pair_valid (pair_valid),
    .pair_data  ({pixel_data, even_pixel}),
    .pair_last  (pixel_last),
    .word_valid (write_request),
    .word_data  (write_data),
    .word_ready (write_grant),
    .line_done  (line_done)
  );

  // Word and line counts, also read by the line reader
  assign write_address = writer_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_words <= 8'd0;
      writer_lines <= 3'd0;
    end else if (line_done) begin
      writer_words <= 8'd0;
      writer_lines <= writer_lines + 3'd1;
    end else if (write_grant) begin
      writer_words <= writer_words + 8'd1;
    end
  end

  // Lines hold an even number of pixels
  assert property (@(posedge clk)
    !rst_n || !(pixel_valid && pixel_last) || odd_pixel);

endmodule
