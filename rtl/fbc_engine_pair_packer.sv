// -----------------------------------------------------------------------------
// fbc_engine_pair_packer.sv : packs 40-bit pairs into 128-bit words
// -----------------------------------------------------------------------------
module fbc_engine_pair_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pair_valid,
  input  logic [39:0]  pair_data,
  input  logic         pair_last,
  output logic         word_valid,
  output logic [127:0] word_data,
  input  logic         word_ready,
  output logic         line_done
);

  // Assembly holds one word and the spill of a straddling pair
  logic [167:0] assembly;
  logic [7:0]   fill;
  logic         flush_pending;
  logic         word_full;
  logic         word_taken;
  logic [167:0] base;
  logic [7:0]   base_fill;
  logic [167:0] pair_shifted;
  logic [20:0]  byte_select;
  logic [167:0] bit_select;
  logic [167:0] assembly_next;
  logic [7:0]   fill_next;

  // Word out
  assign word_full  = fill[7];
  assign word_valid = word_full | (flush_pending & (fill != 8'd0));
  assign word_data  = assembly[127:0];
  assign word_taken = word_valid & word_ready;

  // Drop the written word
  always_comb begin
    base      = assembly;
    base_fill = fill;
    if (word_taken) begin
      if (word_full) begin
        base      = {128'd0, assembly[167:128]};
        base_fill = fill - 8'd128;
      end else begin
        base_fill = 8'd0;
      end
    end
  end

  // Insert the pair at the fill point, byte by byte
  assign pair_shifted = {128'd0, pair_data} << base_fill;
  assign byte_select  = {16'd0, {5{pair_valid}}} << base_fill[7:3];

  always_comb begin
    for (int index = 0; index < 21; index++) begin
      bit_select[index * 8 +: 8] = {8{byte_select[index]}};
    end
  end

  assign assembly_next = (pair_shifted & bit_select) | (base & ~bit_select);
  assign fill_next     = base_fill + (pair_valid ? 8'd40 : 8'd0);

  // The line ends once the flushed remainder has been written
  assign line_done = flush_pending & (base_fill == 8'd0);

  always_ff @(posedge clk) begin
    assembly <= assembly_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill          <= 8'd0;
      flush_pending <= 1'b0;
    end else begin
      fill <= fill_next;
      if (pair_valid && pair_last) begin
        flush_pending <= 1'b1;
      end else if (line_done) begin
        flush_pending <= 1'b0;
      end
    end
  end

  // A new pair never lands on a full word or an unfinished flush
  assert property (@(posedge clk)
    !rst_n || !pair_valid || ((!flush_pending || line_done) && base_fill < 8'd128));

endmodule
