// -----------------------------------------------------------------------------
// fbc_render_sequencer.sv : renderer row, memory and credit control
// -----------------------------------------------------------------------------

module fbc_render_sequencer
  import fbc_pkg::*;
#(
  parameter int ENGINE_BITS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Input words
  input  logic                    word_valid,
  input  logic                    word_first_row,
  input  logic                    word_second_row,
  input  logic                    word_last_row,
  input  logic                    word_last_word,
  output logic                    word_consume,

  // Settings
  input  logic [9:0]              pending_words,
  input  logic [35:0]             pending_kernel_r,
  input  logic [35:0]             pending_kernel_g,
  input  logic [35:0]             pending_kernel_b,
  input  logic                    pending_generation,
  output logic                    output_generation,

  // Credits, one pulse per freed pair slot
  input  logic [ENGINE_COUNT-1:0] credit_return,

  // Row buffer requests
  output logic [5:0]              ram_enable,
  output logic [5:0]              ram_write,
  output logic [1:0][7:0]         ram_address,

  // Window control
  output logic [5:0]              top_select,
  output logic [5:0]              middle_select,
  output logic                    bottom_from_input,
  output logic                    word_step,
  output logic                    first_word,
  output logic                    pair_second,
  output logic                    last_word,
  output logic                    row_even,

  // Issued pair
  output logic                    issue_valid,
  output logic [ENGINE_BITS-1:0]  issue_engine,
  output logic                    issue_first,
  output logic                    issue_pad,
  output logic [44:0]             weights_even,
  output logic [44:0]             weights_odd,
  output logic [44:0]             weights_green
);

  localparam int MACRO_WORDS = 240;
  localparam int CREDIT_BITS = $clog2(RING_PAIRS + 1);

  // Slice positions count in ENGINE_COUNT steps, less its factors of two
  localparam int SLICE_SHIFT = (ENGINE_COUNT % 4 == 0) ? 2 : (ENGINE_COUNT % 2 == 0) ? 1 : 0;
  localparam int SLICE_STEP = ENGINE_COUNT >> SLICE_SHIFT;

  typedef enum logic [2:0] {
    IDLE,
    LOAD_FIRST,
    LOAD_WAIT,
    LOAD_STEP,
    PAIR_A,
    PAIR_B,
    PAD,
    FINISH
  } phase_t;

  // ---------------------------------------------------------------------------
  // Row state
  // ---------------------------------------------------------------------------

  phase_t                   phase;
  logic                     row_tail;
  logic                     row_first;
  logic                     bottom_last_row;
  logic                     tail_next;
  logic                     newest;
  logic                     top_buffer;
  logic                     middle_buffer;

  logic [9:0]               active_words;
  logic [9:0]               last_word_index;
  logic [9:0]               slice_end;
  logic [3:0]               pad_pairs;

  logic [9:0]               current_word;
  logic [9:0]               slice_position;
  logic [2:0]               slice_word;
  logic [ENGINE_BITS-1:0]   engine;
  logic [3:0]               pads_left;
  logic                     slice_last;
  logic                     row_complete;

  logic [9:0]               read_word;
  logic [1:0]               read_macro;
  logic [7:0]               read_address;
  logic                     reads_done;

  logic [1:0]               step_macro;
  logic [7:0]               step_address;

  logic                     read_presented;
  logic                     read_returning;
  logic [1:0]               presented_macro;
  logic [1:0]               returning_macro;
  logic                     slot_valid;

  logic [ENGINE_COUNT-1:0]  credit_one;
  logic [ENGINE_COUNT-1:0]  credit_two;
  logic                     engine_credit_one;
  logic                     engine_credit_two;

  logic                     start_tail;
  logic                     start_normal;
  logic                     row_start;
  logic                     take;
  logic                     next_ready;
  logic                     advance_a;
  logic                     advance_pad;
  logic                     read_now;
  logic                     window_write_now;
  logic                     store_write_now;
  logic                     store_allowed;
  logic                     store_presenting;
  logic                     next_top_buffer;
  logic                     next_middle_buffer;

  // ---------------------------------------------------------------------------
  // Row start
  // ---------------------------------------------------------------------------

  // The tail row of a frame comes first, then the next input row. A first
  // row of a frame is never output here; it is only stored.
  assign start_tail = (phase == IDLE) & tail_next;
  assign start_normal = (phase == IDLE) & !tail_next & word_valid & !word_first_row;
  assign row_start = start_tail | start_normal;
  assign take = start_normal & word_second_row;

  assign next_middle_buffer = row_start ? newest : middle_buffer;
  assign next_top_buffer = row_start ? (take ? newest : !newest) : top_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_tail <= 1'b0;
      row_first <= 1'b0;
      row_even <= 1'b0;
      bottom_last_row <= 1'b0;
      output_generation <= 1'b0;
    end else if (row_start) begin
      row_tail <= start_tail;
      row_first <= take;
      row_even <= take | !row_even;
      bottom_last_row <= start_normal & word_last_row;
      if (take) begin
        output_generation <= pending_generation;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      top_buffer <= next_top_buffer;
      middle_buffer <= next_middle_buffer;
    end
  end

  // Tap codes to {negative, zero, shift} weights
  function automatic logic [44:0] weights(input logic [35:0] codes);
    logic [44:0] result;
    for (int tap = 0; tap < 9; tap++) begin
      logic [2:0] magnitude;
      magnitude = codes[4*tap +: 3];
      result[5*tap +: 3] = 3'd7 - magnitude;
      result[5*tap+3] = magnitude == 3'd0;
      result[5*tap+4] = codes[4*tap+3] & (magnitude != 3'd0);
    end
    return result;
  endfunction

  // Output settings are taken at the first output row of a frame. The kernel
  // pair swaps at every row because red and blue change places.
  always_ff @(posedge clk) begin
    if (take) begin
      active_words <= pending_words;
      weights_even <= weights(pending_kernel_r);
      weights_odd <= weights(pending_kernel_b);
      weights_green <= weights(pending_kernel_g);
    end else if (row_start) begin
      weights_even <= weights_odd;
      weights_odd <= weights_even;
    end
  end

  // Derived sizes settle a cycle after a take, before the row's first word
  always_ff @(posedge clk) begin
    last_word_index <= active_words - 10'd1;
    slice_end <= (active_words - 10'(ENGINE_COUNT)) >> SLICE_SHIFT;
  end

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------

  // The slice position steps by ENGINE_COUNT a word, so it reaches the row
  // width at each slice end without a division. The pad count follows from
  // the low bits of the slice's word count.
  assign slice_last = slice_position == slice_end;
  assign pad_pairs = 4'd0 - {slice_word + 3'd1, 1'b0};
  assign last_word = current_word == last_word_index;

  // A pair A goes only when its pair B can follow in the next cycle, with
  // both credits and the next input word in hand. The next stored word is
  // always back by then, because it was read with the pair A before.
  assign next_ready = last_word | row_tail | word_valid;

  always_comb begin
    engine_credit_one = 1'b0;
    engine_credit_two = 1'b0;
    for (int index = 0; index < ENGINE_COUNT; index++) begin
      if (engine == ENGINE_BITS'(index)) begin
        engine_credit_one = credit_one[index];
        engine_credit_two = credit_two[index];
      end
    end
  end

  assign advance_a = (phase == PAIR_A) & engine_credit_two & next_ready;
  assign advance_pad = (phase == PAD) & engine_credit_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (row_start) begin
            phase <= LOAD_FIRST;
          end
        end
        LOAD_FIRST: begin
          phase <= LOAD_WAIT;
        end
        LOAD_WAIT: begin
          phase <= LOAD_STEP;
        end
        LOAD_STEP: begin
          phase <= PAIR_A;
        end
        PAIR_A: begin
          if (advance_a) begin
            phase <= PAIR_B;
          end
        end
        PAIR_B: begin
          if (slice_last & (pad_pairs != 4'd0)) begin
            phase <= PAD;
          end else if (last_word) begin
            phase <= FINISH;
          end else begin
            phase <= PAIR_A;
          end
        end
        PAD: begin
          if (advance_pad & (pads_left == 4'd1)) begin
            phase <= row_complete ? FINISH : PAIR_A;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Word, slice and engine counts of the current word
  always_ff @(posedge clk) begin
    if (phase == LOAD_STEP) begin
      current_word <= '0;
    end else if (word_step) begin
      current_word <= current_word + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == LOAD_STEP) begin
      slice_position <= '0;
      slice_word <= '0;
      engine <= '0;
    end else if ((phase == PAIR_B) & slice_last & (pad_pairs == 4'd0)) begin
      slice_position <= '0;
      slice_word <= '0;
      engine <= engine + ENGINE_BITS'(1);
    end else if ((phase == PAIR_B) & !slice_last) begin
      slice_position <= slice_position + 10'(SLICE_STEP);
      slice_word <= slice_word + 3'd1;
    end else if (advance_pad & (pads_left == 4'd1)) begin
      slice_position <= '0;
      slice_word <= '0;
      engine <= engine + ENGINE_BITS'(1);
    end
  end

  // Pads after the last slice end the row
  always_ff @(posedge clk) begin
    if (phase == LOAD_STEP) begin
      row_complete <= 1'b0;
    end else if ((phase == PAIR_B) & last_word) begin
      row_complete <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PAIR_B) begin
      pads_left <= pad_pairs;
    end else if (advance_pad) begin
      pads_left <= pads_left - 4'd1;
    end
  end

  // Tail row after the frame's last input row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_next <= 1'b0;
    end else if ((phase == FINISH) & !row_tail) begin
      tail_next <= bottom_last_row;
    end else if (start_tail) begin
      tail_next <= 1'b0;
    end
  end

  // Newest stored row: the bottom row at a row end, or a first row after its
  // last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest <= 1'b0;
    end else if ((phase == FINISH) & !row_tail) begin
      newest <= !middle_buffer;
    end else if (store_presenting & word_last_word) begin
      newest <= !newest;
    end
  end

  // ---------------------------------------------------------------------------
  // Window control
  // ---------------------------------------------------------------------------

  assign word_step = (phase == LOAD_STEP) | ((phase == PAIR_B) & !last_word);
  assign first_word = phase == LOAD_STEP;
  assign pair_second = phase == PAIR_B;
  assign bottom_from_input = !row_tail;

  always_ff @(posedge clk) begin
    if (read_returning) begin
      top_select <= '0;
      middle_select <= '0;
      top_select[3*top_buffer + returning_macro] <= 1'b1;
      middle_select[3*middle_buffer + returning_macro] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Row buffer reads
  // ---------------------------------------------------------------------------

  // Words 0 and 1 are read at the row start, then word k + 2 with pair A of
  // word k, so the read data lands just after pair B has taken word k + 1.
  assign reads_done = read_word == active_words;
  assign read_now = row_start | (phase == LOAD_FIRST) | (advance_a & !reads_done);

  always_ff @(posedge clk) begin
    if (row_start) begin
      read_word <= 10'd1;
      read_macro <= 2'd0;
      read_address <= 8'd1;
    end else if (read_now) begin
      read_word <= read_word + 10'd1;
      if (read_address == 8'(MACRO_WORDS - 1)) begin
        read_macro <= read_macro + 2'd1;
        read_address <= 8'd0;
      end else begin
        read_address <= read_address + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_presented <= 1'b0;
      read_returning <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      read_presented <= read_now;
      read_returning <= read_presented;
      slot_valid <= read_returning | (slot_valid & !word_step);
    end
  end

  always_ff @(posedge clk) begin
    presented_macro <= row_start ? 2'd0 : read_macro;
    returning_macro <= presented_macro;
  end

  // ---------------------------------------------------------------------------
  // Row buffer writes
  // ---------------------------------------------------------------------------

  // Each word of an output row's bottom input row is written over the oldest
  // row in the cycle after it enters the window.
  assign window_write_now = word_step & !row_tail;

  always_ff @(posedge clk) begin
    if (row_start) begin
      step_macro <= 2'd0;
      step_address <= 8'd0;
    end else if (word_step) begin
      if (step_address == 8'(MACRO_WORDS - 1)) begin
        step_macro <= step_macro + 2'd1;
        step_address <= 8'd0;
      end else begin
        step_address <= step_address + 8'd1;
      end
    end
  end

  logic [9:0] store_word;
  logic [9:0] store_word_next;
  logic [1:0] store_macro;
  logic [7:0] store_address;
  logic       store_clear;

  // First rows of a frame are stored alone, or beside a tail row once the
  // tail has read the word they replace and the one after it. A tail row
  // requests reads only in its first cycles and in pair A, so stored words
  // go in the other cycles. The distance test is a cycle late, which only
  // holds a write back, since the tail's read count never falls.

  assign store_allowed = ((phase == IDLE) & !tail_next)
                       | (row_tail & store_clear & (phase != IDLE) & (phase != LOAD_FIRST)
                          & (phase != PAIR_A));
  assign store_write_now = word_valid & word_first_row & !store_presenting & store_allowed;

  always_comb begin
    store_word_next = store_word;
    if (store_presenting) begin
      if (word_last_word) begin
        store_word_next = '0;
      end else begin
        store_word_next = store_word + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_clear <= 1'b0;
    end else begin
      store_clear <= !row_start & (reads_done | ((store_word_next + 10'd2) <= read_word));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_word <= '0;
      store_macro <= '0;
      store_address <= '0;
    end else if (store_presenting) begin
      store_word <= store_word_next;
      if (word_last_word) begin
        store_macro <= '0;
        store_address <= '0;
      end else if (store_address == 8'(MACRO_WORDS - 1)) begin
        store_macro <= store_macro + 2'd1;
        store_address <= 8'd0;
      end else begin
        store_address <= store_address + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row buffer requests
  // ---------------------------------------------------------------------------

  logic [1:0]  write_buffer_one_hot;
  logic [1:0]  read_buffer_one_hot;
  logic [1:0]  request_macro;
  logic [7:0]  request_address;
  logic [1:0]  write_macro;
  logic [7:0]  write_address;
  logic [5:0]  enable_next;
  logic [5:0]  write_next;

  assign request_macro = row_start ? 2'd0 : read_macro;
  assign request_address = row_start ? 8'd0 : read_address;
  assign write_macro = window_write_now ? step_macro : store_macro;
  assign write_address = window_write_now ? step_address : store_address;

  always_comb begin
    read_buffer_one_hot = '0;
    write_buffer_one_hot = '0;
    if (read_now) begin
      read_buffer_one_hot[next_top_buffer] = 1'b1;
      read_buffer_one_hot[next_middle_buffer] = 1'b1;
    end
    if (window_write_now) begin
      write_buffer_one_hot[!middle_buffer] = 1'b1;
    end
    if (store_write_now) begin
      write_buffer_one_hot[!newest] = 1'b1;
    end
  end

  always_comb begin
    enable_next = '0;
    write_next = '0;
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int macro = 0; macro < 3; macro++) begin
        if (read_buffer_one_hot[buffer] & (request_macro == 2'(macro))) begin
          enable_next[3*buffer+macro] = 1'b1;
        end
        if (write_buffer_one_hot[buffer] & (write_macro == 2'(macro))) begin
          enable_next[3*buffer+macro] = 1'b1;
          write_next[3*buffer+macro] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write <= '0;
      store_presenting <= 1'b0;
    end else begin
      ram_enable <= enable_next;
      ram_write <= write_next;
      store_presenting <= store_write_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (write_buffer_one_hot[buffer]) begin
        ram_address[buffer] <= write_address;
      end else begin
        ram_address[buffer] <= request_address;
      end
    end
  end

  assign word_consume = (word_step & !row_tail) | store_presenting;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  for (genvar index = 0; index < ENGINE_COUNT; index++) begin : g_credit

    logic [CREDIT_BITS-1:0] count;
    logic [CREDIT_BITS-1:0] count_next;
    logic [1:0]             spent;

    always_comb begin
      spent = 2'd0;
      if (advance_a & (engine == ENGINE_BITS'(index))) begin
        spent = 2'd2;
      end else if (advance_pad & (engine == ENGINE_BITS'(index))) begin
        spent = 2'd1;
      end
    end

    assign count_next = count + CREDIT_BITS'(credit_return[index]) - CREDIT_BITS'(spent);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= CREDIT_BITS'(RING_PAIRS);
        credit_one[index] <= 1'b1;
        credit_two[index] <= 1'b1;
      end else begin
        count <= count_next;
        credit_one[index] <= count_next >= CREDIT_BITS'(1);
        credit_two[index] <= count_next >= CREDIT_BITS'(2);
      end
    end

    // An engine never returns more credits than it was given
    property credits_within_ring;
      @(posedge clk) disable iff (!rst_n) count <= CREDIT_BITS'(RING_PAIRS);
    endproperty

    assert property (credits_within_ring);

  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  assign issue_valid = advance_a | (phase == PAIR_B) | advance_pad;
  assign issue_engine = engine;
  assign issue_first = row_first & (slice_position == 10'd0) & (phase == PAIR_A);
  assign issue_pad = phase == PAD;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  property word_taken_when_present;
    @(posedge clk) disable iff (!rst_n) word_consume |-> word_valid;
  endproperty

  property reads_apart_from_writes;
    @(posedge clk) disable iff (!rst_n) !((|read_buffer_one_hot) & (|write_buffer_one_hot));
  endproperty

  property slot_empty_at_row_start;
    @(posedge clk) disable iff (!rst_n) row_start |-> !slot_valid & !read_presented & !read_returning;
  endproperty

  property slot_full_at_word_step;
    @(posedge clk) disable iff (!rst_n) word_step |-> slot_valid | read_returning;
  endproperty

  property bottom_row_ends_with_row;
    @(posedge clk) disable iff (!rst_n)
      (word_step & !row_tail & (phase == PAIR_B)) |-> (word_last_word == (current_word + 10'd1 == last_word_index));
  endproperty

  assert property (word_taken_when_present);
  assert property (reads_apart_from_writes);
  assert property (slot_empty_at_row_start);
  assert property (slot_full_at_word_step);
  assert property (bottom_row_ends_with_row);

endmodule
