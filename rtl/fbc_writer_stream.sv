// -----------------------------------------------------------------------------
// fbc_writer_stream.sv : frame-store address counts of one slice
// -----------------------------------------------------------------------------

module fbc_writer_stream #(
  parameter int WORD_BITS = 7,
  parameter int ROW_BITS  = 11
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 word_valid,
  input  logic                 word_taken,
  input  logic                 frame_generation,
  input  logic                 frame_buffer,
  input  logic                 start_allowed,
  input  logic [23:0]          frame_address,
  input  logic [23:0]          frame_pitch,
  input  logic [WORD_BITS-1:0] frame_last_word,
  input  logic [ROW_BITS-1:0]  frame_last_row,
  output logic                 word_request,
  output logic [23:0]          word_address,
  output logic                 word_last,
  output logic                 word_buffer,
  output logic                 busy,
  output logic                 generation
);

  logic                 in_frame;
  logic                 take;
  logic                 pitch_step;
  logic [23:0]          next_line_address;
  logic [23:0]          line_pitch;
  logic [WORD_BITS-1:0] last_word;
  logic [WORD_BITS-1:0] words_left;
  logic [ROW_BITS-1:0]  rows_left;
  logic                 line_end;
  logic                 frame_end;

  // A stream takes the frame settings at its first word of a new frame, and
  // only once every stream has finished the frame before, so that a frame
  // never lands in the buffer of the frame before last while that one is
  // still the last complete frame.
  assign take = word_valid & ~in_frame & (frame_generation != generation) & start_allowed;
  assign busy = in_frame;

  assign line_end  = (words_left == '0);
  assign frame_end = line_end & (rows_left == '0);

  // The first row's end address is added in the cycle after the take, and
  // no word leaves in that cycle.
  assign word_request = word_valid & in_frame & ~pitch_step;
  assign word_last    = frame_end;

  // Frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame   <= 1'b0;
      generation <= 1'b0;
      pitch_step <= 1'b0;
    end else begin
      pitch_step <= take;
      if (take) begin
        in_frame   <= 1'b1;
        generation <= frame_generation;
      end else if (word_taken & frame_end) begin
        in_frame <= 1'b0;
      end
    end
  end

  // Address and counts
  always_ff @(posedge clk) begin
    if (take) begin
      word_address      <= frame_address;
      word_buffer       <= frame_buffer;
      next_line_address <= frame_address;
      line_pitch        <= frame_pitch;
      last_word         <= frame_last_word;
      words_left        <= frame_last_word;
      rows_left         <= frame_last_row;
    end else if (pitch_step) begin
      next_line_address <= next_line_address + line_pitch;
    end else if (word_taken) begin
      if (line_end) begin
        word_address      <= next_line_address;
        next_line_address <= next_line_address + line_pitch;
        words_left        <= last_word;
        rows_left         <= rows_left - 1'b1;
      end else begin
        word_address <= word_address + 24'd1;
        words_left   <= words_left - 1'b1;
      end
    end
  end

  // Words leave only while requested
  assert property (@(posedge clk) disable iff (!rst_n)
                   !word_taken | word_request);

endmodule
