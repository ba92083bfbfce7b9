// -----------------------------------------------------------------------------
// fbc_engine_ring_reader.sv : slice input ring read side and credits
// -----------------------------------------------------------------------------
module fbc_engine_ring_reader
  import fbc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_written,
  input  logic         marker_valid,
  input  logic [7:0]   marker_word,
  output logic         marker_clear,
  input  logic [11:0]  pending_width,
  output logic         read_request,
  output logic [7:0]   read_address,
  input  logic         read_grant,
  input  logic         word_arrival,
  input  logic [127:0] word_data,
  output logic         pair_valid,
  output logic [39:0]  pair_data,
  output logic         pair_first,
  output logic         pair_last,
  output logic         pair_frame,
  input  logic         pair_ready,
  output logic [9:0]   slice_width,
  output logic         line_valid,
  output logic [8:0]   line_pairs,
  output logic         line_row0,
  input  logic         line_ready,
  output logic         credit_return
);

  localparam logic [7:0] LAST_WORD = 8'(RING_WORDS - 1);
  localparam logic [7:0] RING_BASE = 8'(RECON_WORDS);
  localparam int         QUOTIENT_BITS = 12;

  typedef enum logic [2:0] {
    LINE_WAIT,
    LINE_DIVIDE,
    LINE_SIZE,
    LINE_START,
    LINE_READ,
    LINE_SKIP
  } line_state_t;

  line_state_t state;
  logic [7:0]  read_word;
  logic [7:0]  ring_words;
  logic [8:0]  skip_target;
  logic        word_room;
  logic        at_marker;
  logic        geometry_valid;
  logic        frame_line;

  // Divider state
  logic [11:0] dividend;
  logic [9:0]  quotient;
  logic [1:0]  remainder;
  logic [3:0]  divide_count;
  logic [2:0]  remainder_shifted;
  logic        quotient_bit;

  // Line geometry
  logic [8:0]  real_pairs;
  logic [8:0]  padded_pairs;
  logic [7:0]  read_words;
  logic [7:0]  block_words;
  logic [7:0]  skip_words;
  logic [4:0]  pad_pairs;
  logic [7:0]  words_requested;
  logic [7:0]  real_words;

  // Unpacker side
  logic        unpack_line_valid;
  logic        unpack_line_ready;
  logic        skip_now;
  logic [8:0]  credits_owed;
  logic [8:0]  credits_total;

  // ---------------------------------------------------------------------------
  // Slice width of a new frame
  // ---------------------------------------------------------------------------

  // Restoring division by the engine count, one quotient bit a cycle. The
  // slice width fits in ten bits, so the top quotient bits are dropped.
  assign remainder_shifted = {remainder, dividend[QUOTIENT_BITS - 1]};
  assign quotient_bit      = remainder_shifted >= 3'(ENGINE_COUNT);

  always_ff @(posedge clk) begin
    if (state == LINE_WAIT) begin
      dividend     <= pending_width;
      remainder    <= 2'd0;
      divide_count <= 4'd0;
    end else if (state == LINE_DIVIDE) begin
      dividend     <= {dividend[QUOTIENT_BITS - 2:0], 1'b0};
      quotient     <= {quotient[8:0], quotient_bit};
      remainder    <= 2'(quotient_bit ? remainder_shifted - 3'(ENGINE_COUNT) : remainder_shifted);
      divide_count <= divide_count + 4'd1;
    end
  end

  // Derived counts, registered once per frame
  assign real_words = 8'((({3'd0, quotient[9:1]} * 12'd5) + 12'd15) >> 4);

  always_ff @(posedge clk) begin
    if (state == LINE_SIZE) begin
      slice_width  <= quotient[9:0];
      real_pairs   <= quotient[9:1];
      padded_pairs <= {quotient[9:5] + {4'd0, quotient[4:1] != 4'd0}, 4'd0};
      read_words   <= real_words;
    end
  end

  assign block_words = {1'b0, padded_pairs[8:4], 2'd0} + {3'd0, padded_pairs[8:4]};
  assign skip_words  = block_words - read_words;
  assign pad_pairs   = 5'(padded_pairs - real_pairs);

  // ---------------------------------------------------------------------------
  // Line sequencing
  // ---------------------------------------------------------------------------

  assign at_marker    = marker_valid & (marker_word == read_word);
  assign marker_clear = (state == LINE_WAIT) & (ring_words != 8'd0) & at_marker;

  assign unpack_line_valid = (state == LINE_START) & line_ready;
  assign line_valid        = (state == LINE_START) & unpack_line_ready;
  assign line_pairs        = real_pairs;
  assign line_row0         = frame_line;

  assign read_request = (state == LINE_READ) & (ring_words != 8'd0) & word_room;
  assign read_address = RING_BASE + read_word;
  assign skip_now     = (state == LINE_SKIP) & (ring_words >= skip_words);
  assign skip_target  = {1'b0, read_word} + {1'b0, skip_words};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= LINE_WAIT;
      geometry_valid <= 1'b0;
      frame_line     <= 1'b0;
    end else begin
      case (state)
        LINE_WAIT: begin
          if (ring_words != 8'd0) begin
            if (at_marker) begin
              state      <= LINE_DIVIDE;
              frame_line <= 1'b1;
            end else if (geometry_valid) begin
              state      <= LINE_START;
              frame_line <= 1'b0;
            end
          end
        end
        LINE_DIVIDE: begin
          if (divide_count == 4'(QUOTIENT_BITS - 1)) begin
            state <= LINE_SIZE;
          end
        end
        LINE_SIZE: begin
          state          <= LINE_START;
          geometry_valid <= 1'b1;
        end
        LINE_START: begin
          if (line_ready && unpack_line_ready) begin
            state <= LINE_READ;
          end
        end
        LINE_READ: begin
          if (read_grant && words_requested == read_words - 8'd1) begin
            state <= LINE_SKIP;
          end
        end
        LINE_SKIP: begin
          if (skip_now) begin
            state <= LINE_WAIT;
          end
        end
        default: begin
          state <= LINE_WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == LINE_START) begin
      words_requested <= 8'd0;
    end else if (read_grant) begin
      words_requested <= words_requested + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring occupancy and read pointer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word  <= 8'd0;
      ring_words <= 8'd0;
    end else begin
      ring_words <= ring_words + {7'd0, word_written} - {7'd0, read_grant}
                  - (skip_now ? skip_words : 8'd0);
      if (read_grant) begin
        read_word <= (read_word == LAST_WORD) ? 8'd0 : read_word + 8'd1;
      end else if (skip_now) begin
        read_word <= (skip_target >= 9'(RING_WORDS)) ? 8'(skip_target - 9'(RING_WORDS))
                   : skip_target[7:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Unpacking
  // ---------------------------------------------------------------------------

  fbc_engine_pair_unpacker u_unpacker (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_room      (word_room),
    .word_granted   (read_grant),
    .word_arrival   (word_arrival),
    .word_data      (word_data),
    .line_valid     (unpack_line_valid),
    .line_pairs     (real_pairs),
    .line_constant  (1'b0),
    .line_tag       (frame_line),
    .line_ready     (unpack_line_ready),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_first     (pair_first),
    .pair_last      (pair_last),
    .pair_tag       (pair_frame),
    .pair_ready     (pair_ready)
  );

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  // One credit a cycle. Pad pairs are freed all at once when their words are
  // skipped, so they queue here with the pairs that the unpacker frees.
  assign credits_total = credits_owed + {8'd0, pair_valid & pair_ready}
                       + (skip_now ? {4'd0, pad_pairs} : 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed  <= 9'd0;
      credit_return <= 1'b0;
    end else begin
      credit_return <= credits_total != 9'd0;
      credits_owed  <= (credits_total != 9'd0) ? credits_total - 9'd1 : 9'd0;
    end
  end

  // A line starts only on a frame marker or with the geometry of its frame
  assert property (@(posedge clk)
    !rst_n || !(state == LINE_WAIT && ring_words != 8'd0) || (at_marker || geometry_valid));

  // Reads stay behind the writer
  assert property (@(posedge clk)
    !rst_n || !read_grant || (ring_words != 8'd0));

endmodule
