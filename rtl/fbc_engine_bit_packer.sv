// -----------------------------------------------------------------------------
// fbc_engine_bit_packer.sv : group codes packed into padded 64-bit words
// -----------------------------------------------------------------------------
module fbc_engine_bit_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        header_write,
  input  logic        header_record,
  input  logic        header_text,
  input  logic [11:0] header_indexes,
  input  logic        header_last,
  input  logic [6:0]  header_words,
  input  logic        residual_write,
  input  logic        residual_record,
  input  logic [1:0]  residual_pixel,
  input  logic [10:0] residual0,
  input  logic [10:0] residual1,
  input  logic        done_write,
  input  logic        done_record,
  input  logic [3:0]  done_size0,
  input  logic [3:0]  done_size1,
  output logic        record_release,
  output logic        word_valid,
  output logic [63:0] word_data,
  input  logic        word_ready
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // Group records, one per group in flight
  logic [1:0]  record_valid;
  logic        record_text [2];
  logic [11:0] record_indexes [2];
  logic        record_last [2];
  logic [6:0]  record_words [2];
  logic [21:0] record_residuals [2][4];
  logic [3:0]  record_size0 [2];
  logic [3:0]  record_size1 [2];

  // Items
  logic        head;
  logic [2:0]  item_index;
  logic        end_pending;
  logic [6:0]  end_words;
  logic        item_valid;
  logic        item_final;
  logic        item_accept;
  logic [21:0] item_bits;
  logic [4:0]  item_length;
  logic [21:0] header_bits;
  logic [4:0]  header_length;
  logic [1:0]  chunk_pixel;
  logic [10:0] chunk_first;
  logic [10:0] chunk_second;
  logic [10:0] first_aligned;
  logic [10:0] second_aligned;
  logic [21:0] chunk_bits;
  logic [3:0]  head_size0;
  logic [3:0]  head_size1;

  // Accumulator
  logic [85:0] accumulator;
  logic [5:0]  fill;
  logic [6:0]  line_words;
  logic [85:0] accumulator_merged;
  logic [6:0]  fill_total;
  logic        fill_has_bits;
  logic        word_out;
  logic [6:0]  end_pads;

  // Output
  logic [6:0]  pads_left;
  logic        output_free;
  logic        output_open;

  // ---------------------------------------------------------------------------
  // Group records
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (header_write) begin
      record_text[header_record]    <= header_text;
      record_indexes[header_record] <= header_indexes;
      record_last[header_record]    <= header_last;
      record_words[header_record]   <= header_words;
    end
    if (residual_write) begin
      record_residuals[residual_record][residual_pixel] <= {residual0, residual1};
    end
    if (done_write) begin
      record_size0[done_record] <= done_size0;
      record_size1[done_record] <= done_size1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 2'b00;
    end else begin
      if (done_write) begin
        record_valid[done_record] <= 1'b1;
      end
      if (record_release) begin
        record_valid[head] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Items: mode and sizes, then each pixel's two fields
  // ---------------------------------------------------------------------------

  assign head_size0 = record_size0[head];
  assign head_size1 = record_size1[head];

  // Items are left-aligned in 22 bits
  always_comb begin
    if (record_text[head]) begin
      header_bits   = {1'b1, record_indexes[head][2:0], record_indexes[head][5:3],
                       record_indexes[head][8:6], record_indexes[head][11:9], 9'd0};
      header_length = 5'd13;
    end else begin
      header_bits   = {1'b0, head_size0, head_size1, 13'd0};
      header_length = 5'd9;
    end
  end

  assign chunk_pixel    = 2'(item_index - 3'd1);
  assign chunk_first    = record_residuals[head][chunk_pixel][21:11];
  assign chunk_second   = record_residuals[head][chunk_pixel][10:0];
  assign first_aligned  = 11'(chunk_first << (4'd11 - head_size0));
  assign second_aligned = 11'(chunk_second << (4'd11 - head_size1));
  assign chunk_bits     = {first_aligned, 11'd0} | ({second_aligned, 11'd0} >> head_size0);

  assign item_valid  = end_pending | record_valid[head];
  assign item_final  = record_text[head] | (item_index == 3'd4);
  assign item_bits   = (item_index == 3'd0) ? header_bits : chunk_bits;
  assign item_length = (item_index == 3'd0) ? header_length
                     : {1'b0, head_size0} + {1'b0, head_size1};

  assign record_release = item_accept & ~end_pending & item_final;

  always_ff @(posedge clk) begin
    if (record_release && record_last[head]) begin
      end_words <= record_words[head];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= 1'b0;
      item_index  <= 3'd0;
      end_pending <= 1'b0;
    end else begin
      if (item_accept && end_pending) begin
        end_pending <= 1'b0;
      end else if (record_release) begin
        end_pending <= record_last[head];
      end
      if (record_release) begin
        head       <= ~head;
        item_index <= 3'd0;
      end else if (item_accept && !end_pending) begin
        item_index <= item_index + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulator
  // ---------------------------------------------------------------------------

  // An item that completes a word waits for the output register
  assign output_free        = ~word_valid | word_ready;
  assign output_open        = output_free & (pads_left == 7'd0);
  assign accumulator_merged = accumulator | ({item_bits, 64'd0} >> fill);
  assign fill_total         = {1'b0, fill} + {2'd0, item_length};
  assign fill_has_bits      = fill != 6'd0;
  assign word_out           = end_pending | fill_total[6];
  assign item_accept        = item_valid & (~word_out | output_open);

  // Line end: the partial word, then zero words up to the line's length
  assign end_pads = end_words - line_words - {6'd0, fill_has_bits};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= 86'd0;
      fill        <= 6'd0;
      line_words  <= 7'd0;
    end else if (item_accept) begin
      if (end_pending) begin
        accumulator <= 86'd0;
        fill        <= 6'd0;
        line_words  <= 7'd0;
      end else if (fill_total[6]) begin
        accumulator <= {accumulator_merged[21:0], 64'd0};
        fill        <= fill_total[5:0];
        line_words  <= line_words + 7'd1;
      end else begin
        accumulator <= accumulator_merged;
        fill        <= fill_total[5:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (item_accept && word_out) begin
      word_data <= (end_pending && !fill_has_bits) ? 64'd0
                 : end_pending ? accumulator[85:22]
                 : accumulator_merged[85:22];
    end else if (output_free) begin
      word_data <= 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      pads_left  <= 7'd0;
    end else if (item_accept && word_out) begin
      if (!end_pending || fill_has_bits) begin
        word_valid <= 1'b1;
        pads_left  <= end_pending ? end_pads : 7'd0;
      end else begin
        word_valid <= end_pads != 7'd0;
        pads_left  <= (end_pads != 7'd0) ? end_pads - 7'd1 : 7'd0;
      end
    end else if (output_free) begin
      word_valid <= pads_left != 7'd0;
      if (pads_left != 7'd0) begin
        pads_left <= pads_left - 7'd1;
      end
    end
  end

  // A slice line never outgrows its words
  assert property (@(posedge clk)
    !rst_n || !(item_accept && end_pending)
    || ({1'b0, line_words} + {7'd0, fill_has_bits} <= {1'b0, end_words}));

endmodule
