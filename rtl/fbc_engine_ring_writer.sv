// -----------------------------------------------------------------------------
// fbc_engine_ring_writer.sv : slice input ring write side
// -----------------------------------------------------------------------------
module fbc_engine_ring_writer
  import fbc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pair_valid,
  input  logic [39:0]  pair_data,
  input  logic         pair_first,
  output logic         write_request,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic         marker_valid,
  output logic [7:0]   marker_word,
  input  logic         marker_clear
);

  localparam logic [7:0] LAST_WORD = 8'(RING_WORDS - 1);
  localparam logic [7:0] RING_BASE = 8'(RECON_WORDS);

  logic         input_valid;
  logic [39:0]  input_data;
  logic         input_first;
  logic [127:0] assembly;
  logic [6:0]   fill;
  logic [167:0] pair_shifted;
  logic [20:0]  byte_select;
  logic [167:0] bit_select;
  logic [167:0] merged;
  logic [7:0]   write_word;

  // Input register
  always_ff @(posedge clk) begin
    input_data  <= pair_data;
    input_first <= pair_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= pair_valid;
    end
  end

  // Insert the pair at the fill point, byte by byte
  assign pair_shifted = {128'd0, input_data} << fill;
  assign byte_select  = {16'd0, 5'b11111} << fill[6:3];

  always_comb begin
    for (int index = 0; index < 21; index++) begin
      bit_select[index * 8 +: 8] = {8{byte_select[index]}};
    end
  end

  assign merged = (pair_shifted & bit_select) | ({40'd0, assembly} & ~bit_select);

  // A completed word is written in the same cycle, since the ring has the
  // port first, so only the spill of a straddling pair stays behind
  assign write_request = input_valid & (fill >= 7'd88);
  assign write_data    = merged[127:0];
  assign write_address = RING_BASE + write_word;

  always_ff @(posedge clk) begin
    if (input_valid) begin
      assembly <= write_request ? {88'd0, merged[167:128]} : merged[127:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill       <= 7'd0;
      write_word <= 8'd0;
    end else if (input_valid) begin
      fill <= write_request ? fill - 7'd88 : fill + 7'd40;
      if (write_request) begin
        write_word <= (write_word == LAST_WORD) ? 8'd0 : write_word + 8'd1;
      end
    end
  end

  // Frame marker, at the word where the frame's first pair starts
  always_ff @(posedge clk) begin
    if (input_valid && input_first) begin
      marker_word <= write_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_valid <= 1'b0;
    end else if (input_valid && input_first) begin
      marker_valid <= 1'b1;
    end else if (marker_clear) begin
      marker_valid <= 1'b0;
    end
  end

  // At most one frame start waits in the ring, and it starts a word
  assert property (@(posedge clk)
    !rst_n || !(input_valid && input_first) || ((!marker_valid || marker_clear) && fill == 7'd0));

endmodule
