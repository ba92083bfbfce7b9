// -----------------------------------------------------------------------------
// fbc_kernel.sv : 3x3 shift-add filter with rounding and clamp
// -----------------------------------------------------------------------------

module fbc_kernel (
  input  logic        clk,
  input  logic [89:0] taps,
  input  logic [44:0] weights,
  output logic [9:0]  result
);

  localparam int WIDTH = 21;

  typedef logic [WIDTH-1:0] word_t;

  function automatic word_t carry_save_sum(input word_t a, input word_t b, input word_t c);
    return a ^ b ^ c;
  endfunction

  function automatic word_t carry_save_carry(input word_t a, input word_t b, input word_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Terms
  // ---------------------------------------------------------------------------

  // A weight holds {negative, zero, shift} for each tap. A negative term is
  // only inverted here, and the +1 of its negation is added with the rounding
  // constant in the second stage, to keep carries out of the first.
  word_t      terms [9];
  logic [8:0] negative;

  always_comb begin
    for (int tap = 0; tap < 9; tap++) begin
      logic [16:0] shifted;

      if (weights[5*tap+3]) begin
        shifted = '0;
      end else begin
        shifted = 17'(taps[10*tap +: 10]) << weights[5*tap +: 3];
      end
      negative[tap] = weights[5*tap+4];
      terms[tap] = WIDTH'(shifted) ^ {WIDTH{negative[tap]}};
    end
  end

  // ---------------------------------------------------------------------------
  // Carry-save tree
  // ---------------------------------------------------------------------------

  word_t first_sums [3];
  word_t first_carries [3];
  word_t second_sums [2];
  word_t second_carries [2];
  word_t third_sum;
  word_t third_carry;
  word_t partial_sum;
  word_t partial_carry;
  logic [1:0] unused_carry_bits;

  always_comb begin
    for (int group = 0; group < 3; group++) begin
      first_sums[group] = carry_save_sum(terms[3*group], terms[3*group+1], terms[3*group+2]);
      first_carries[group] = carry_save_carry(terms[3*group], terms[3*group+1], terms[3*group+2]);
    end

    second_sums[0] = carry_save_sum(first_sums[0], first_carries[0], first_sums[1]);
    second_carries[0] = carry_save_carry(first_sums[0], first_carries[0], first_sums[1]);
    second_sums[1] = carry_save_sum(first_carries[1], first_sums[2], first_carries[2]);
    second_carries[1] = carry_save_carry(first_carries[1], first_sums[2], first_carries[2]);

    third_sum = carry_save_sum(second_sums[0], second_carries[0], second_sums[1]);
    third_carry = carry_save_carry(second_sums[0], second_carries[0], second_sums[1]);
  end

  assign partial_sum = carry_save_sum(third_sum, third_carry, second_carries[1]);
  assign partial_carry = carry_save_carry(third_sum, third_carry, second_carries[1]);
  assign unused_carry_bits = partial_carry[1:0];

  logic [WIDTH-1:0] sum_vector;
  logic [WIDTH-1:2] carry_vector;
  logic [3:0]       negative_count;

  // The count follows the weights a cycle late. Weights change only at a row
  // start, several cycles before the first pair of the row gets here.
  always_ff @(posedge clk) begin
    sum_vector <= partial_sum;
    carry_vector <= partial_carry[WIDTH-1:2];
    negative_count <= 4'($countones(negative));
  end

  // ---------------------------------------------------------------------------
  // Sum, round and clamp
  // ---------------------------------------------------------------------------

  logic signed [WIDTH-1:0] accumulator;
  logic signed [14:0]      scaled;

  // The two lowest bits of the carry vector are always 0 and are not kept
  assign accumulator = $signed(sum_vector + {carry_vector, 2'b00} + WIDTH'(negative_count) + WIDTH'(32));
  assign scaled = 15'(accumulator >>> 6);

  always_ff @(posedge clk) begin
    if (scaled < 0) begin
      result <= 10'd0;
    end else if (scaled > 15'sd1023) begin
      result <= 10'd1023;
    end else begin
      result <= scaled[9:0];
    end
  end

endmodule
