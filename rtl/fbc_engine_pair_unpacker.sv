// -----------------------------------------------------------------------------
// fbc_engine_pair_unpacker.sv : splits 128-bit words into 40-bit pairs
// -----------------------------------------------------------------------------
module fbc_engine_pair_unpacker (
  input  logic         clk,
  input  logic         rst_n,
  output logic         word_room,
  input  logic         word_granted,
  input  logic         word_arrival,
  input  logic [127:0] word_data,
  input  logic         line_valid,
  input  logic [8:0]   line_pairs,
  input  logic         line_constant,
  input  logic         line_tag,
  output logic         line_ready,
  output logic         pair_valid,
  output logic [39:0]  pair_data,
  output logic         pair_first,
  output logic         pair_last,
  output logic         pair_tag,
  input  logic         pair_ready
);

  // Row 0 of a frame predicts from mid-grey
  localparam logic [39:0] CONSTANT_PAIR = {4{10'd512}};

  // One word and the tail of the word before it
  logic [127:0] word;
  logic         word_present;
  logic [31:0]  carry;
  logic         word_in_flight;
  logic [3:0]   phase;

  // Line being extracted and the line queued behind it
  logic         line_active;
  logic [8:0]   line_count;
  logic [8:0]   line_final;
  logic         line_is_constant;
  logic         line_is_tagged;
  logic         queued_valid;
  logic [8:0]   queued_pairs;
  logic         queued_constant;
  logic         queued_tag;
  logic         load_active;

  logic [6:0]   offset;
  logic [6:0]   window_offset;
  logic         word_end;
  logic         next_straddles;
  logic         extract_last;
  logic         extract;
  logic         free_word;
  logic         save_carry;
  logic [39:0]  window;

  // ---------------------------------------------------------------------------
  // Pair position
  // ---------------------------------------------------------------------------

  // Pair p of a five-word block starts at bit 40p mod 128. A pair that runs
  // past its word takes the word's last bits from the carry, so the window
  // over {word, carry} sits 32 bits up, modulo 128.
  assign offset         = 7'({phase, 5'd0} + {2'd0, phase, 3'd0});
  assign window_offset  = offset + 7'd32;
  assign word_end       = offset == 7'd88;
  assign next_straddles = (offset > 7'd48) & (offset < 7'd88);
  assign extract_last   = line_count == line_final;

  assign window = 40'({word, carry} >> window_offset);

  // ---------------------------------------------------------------------------
  // Extraction
  // ---------------------------------------------------------------------------

  assign pair_valid = line_active & (line_is_constant | word_present);
  assign pair_data  = line_is_constant ? CONSTANT_PAIR : window;
  assign pair_first = line_count == 9'd0;
  assign pair_last  = extract_last;
  assign pair_tag   = line_is_tagged;

  assign extract    = pair_valid & pair_ready;
  assign free_word  = extract & ~line_is_constant & (extract_last | word_end | next_straddles);
  assign save_carry = extract & ~line_is_constant & ~extract_last & next_straddles;

  // A word is fetched only into an empty buffer
  assign word_room = ~word_present & ~word_in_flight;

  always_ff @(posedge clk) begin
    if (word_arrival) begin
      word <= word_data;
    end
    if (save_carry) begin
      carry <= word[127:96];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_present   <= 1'b0;
      word_in_flight <= 1'b0;
    end else begin
      if (word_arrival) begin
        word_present <= 1'b1;
      end else if (free_word) begin
        word_present <= 1'b0;
      end
      if (word_granted) begin
        word_in_flight <= 1'b1;
      end else if (word_arrival) begin
        word_in_flight <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lines
  // ---------------------------------------------------------------------------

  assign load_active = queued_valid & (~line_active | (extract & extract_last));
  assign line_ready  = ~queued_valid | load_active;

  always_ff @(posedge clk) begin
    if (line_valid && line_ready) begin
      queued_pairs    <= line_pairs;
      queued_constant <= line_constant;
      queued_tag      <= line_tag;
    end
    if (load_active) begin
      line_final       <= queued_pairs - 9'd1;
      line_is_constant <= queued_constant;
      line_is_tagged   <= queued_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
      line_active  <= 1'b0;
      line_count   <= 9'd0;
      phase        <= 4'd0;
    end else begin
      if (line_valid && line_ready) begin
        queued_valid <= 1'b1;
      end else if (load_active) begin
        queued_valid <= 1'b0;
      end
      if (load_active) begin
        line_active <= 1'b1;
        line_count  <= 9'd0;
      end else if (extract) begin
        line_active <= ~extract_last;
        line_count  <= line_count + 9'd1;
      end
      if (extract) begin
        phase <= extract_last ? 4'd0 : phase + 4'd1;
      end
    end
  end

  // A word arrives only into an empty buffer
  assert property (@(posedge clk)
    !rst_n || !word_arrival || !word_present);

endmodule
