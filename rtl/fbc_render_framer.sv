// -----------------------------------------------------------------------------
// fbc_render_framer.sv : renderer input framer and flag checks
// -----------------------------------------------------------------------------

module fbc_render_framer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          event_rst_n,
  input  logic          beat_valid,
  input  logic [121:0]  beat_data,
  output logic          beat_ready,
  output logic          load_request,
  input  logic          load_done,
  input  logic          pending_enable,
  input  logic [9:0]    pending_words,
  input  logic [10:0]   pending_height,
  input  logic          pending_generation,
  output logic          framer_generation,
  output logic [2:0]    error_toggle,
  output logic          word_valid,
  output logic [119:0]  word_data,
  output logic          word_first_row,
  output logic          word_second_row,
  output logic          word_last_row,
  output logic          word_last_word,
  input  logic          word_consume
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN,
    FILL
  } state_t;

  state_t       state;
  logic         frame_enable;
  logic [9:0]   last_word_index;
  logic [10:0]  last_row_index;
  logic [9:0]   word_index;
  logic [10:0]  row_index;
  logic         first_beat;

  logic         beat_sof;
  logic         beat_eol;
  logic         output_free;
  logic         stray_beat;
  logic         early_sof;
  logic         take_beat;
  logic         fill_word;
  logic         advance;
  logic         produce;
  logic         at_last_word;
  logic         at_last_row;

  assign beat_sof = beat_data[120];
  assign beat_eol = beat_data[121];
  assign output_free = !word_valid | word_consume;
  assign at_last_word = word_index == last_word_index;
  assign at_last_row = row_index == last_row_index;

  // ---------------------------------------------------------------------------
  // Beat handling
  // ---------------------------------------------------------------------------

  // The px_sof beat that asked for the load is still at the head in RUN,
  // because the FIFO clears only with this unit.
  assign stray_beat = (state == IDLE) & beat_valid & !beat_sof;
  assign early_sof = (state == RUN) & beat_valid & beat_sof & !first_beat;
  assign take_beat = (state == RUN) & beat_valid & !early_sof & !stray_beat
                   & (output_free | !frame_enable);
  assign fill_word = (state == FILL) & output_free;
  assign advance = take_beat | fill_word;
  assign produce = (take_beat & frame_enable) | fill_word;

  assign beat_ready = stray_beat | take_beat;
  assign load_request = state == LOAD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      framer_generation <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (beat_valid & beat_sof) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (load_done) begin
            state <= RUN;
            framer_generation <= pending_generation;
          end
        end
        RUN: begin
          if (early_sof) begin
            state <= frame_enable ? FILL : IDLE;
          end else if (take_beat & at_last_word & at_last_row) begin
            state <= IDLE;
          end
        end
        default: begin
          if (fill_word & at_last_word & at_last_row) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Frame settings and counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if ((state == LOAD) & load_done) begin
      frame_enable <= pending_enable;
      last_word_index <= pending_words - 10'd1;
      last_row_index <= pending_height - 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == LOAD) & load_done) begin
      word_index <= '0;
      row_index <= '0;
      first_beat <= 1'b1;
    end else if (advance) begin
      if (at_last_word) begin
        word_index <= '0;
        row_index <= row_index + 11'd1;
      end else begin
        word_index <= word_index + 10'd1;
      end
      first_beat <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Output word
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (produce) begin
      word_valid <= 1'b1;
    end else if (word_consume) begin
      word_valid <= 1'b0;
    end
  end

  // The word register loads whenever it is free, whether or not a word is
  // produced, so that its enable does not wait for the head beat's flags.
  // Zero fill completes a frame cut short by an early px_sof.
  always_ff @(posedge clk) begin
    if (output_free) begin
      word_data <= beat_data[119:0] & {120{state == RUN}};
      word_first_row <= row_index == 11'd0;
      word_second_row <= row_index == 11'd1;
      word_last_row <= at_last_row;
      word_last_word <= at_last_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Error events
  // ---------------------------------------------------------------------------

  logic [2:0] error_event;
  logic [2:0] error_taken;

  assign error_event[0] = stray_beat;
  assign error_event[1] = early_sof;
  assign error_event[2] = take_beat & (beat_eol != at_last_word);

  // An error counts once it has been registered here. Past this register
  // the events belong to the register file's reset, so a datapath reset
  // neither drops one that is waiting nor meets the beat logic half way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_taken <= '0;
    end else begin
      error_taken <= error_event;
    end
  end

  // Events closer together than the hold-off are merged into one toggle, so
  // that the slow register clock never sees two toggles cancel out.
  localparam int HOLD_OFF = 31;

  for (genvar kind = 0; kind < 3; kind++) begin : g_error

    logic [4:0] hold_off;
    logic       waiting;
    logic       fire;

    assign fire = (error_taken[kind] | waiting) & (hold_off == 5'd0);

    always_ff @(posedge clk) begin
      if (!event_rst_n) begin
        hold_off          <= '0;
        waiting           <= 1'b0;
        error_toggle[kind] <= 1'b0;
      end else begin
        if (fire) begin
          hold_off <= 5'(HOLD_OFF);
        end else if (hold_off != 5'd0) begin
          hold_off <= hold_off - 5'd1;
        end
        waiting <= (error_taken[kind] | waiting) & !fire;
        if (fire) begin
          error_toggle[kind] <= !error_toggle[kind];
        end
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  property load_done_answers_request;
    @(posedge clk) disable iff (!rst_n) load_done |-> load_request;
  endproperty

  assert property (load_done_answers_request);

endmodule
