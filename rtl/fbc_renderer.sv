// -----------------------------------------------------------------------------
// fbc_renderer.sv : subpixel renderer from RGB stripe to RG/BG diamond
// -----------------------------------------------------------------------------

module fbc_renderer
  import fbc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    event_rst_n,
  input  logic                    beat_valid,
  input  logic [121:0]            beat_data,
  output logic                    beat_ready,
  output logic                    load_request,
  input  logic                    load_done,
  input  settings_t               pending,
  input  logic                    pending_generation,
  output logic                    framer_generation,
  output logic                    output_generation,
  output logic [2:0]              error_toggle,
  output logic [ENGINE_COUNT-1:0] pair_valid,
  output logic [39:0]             pair_data,
  output logic                    pair_first,
  input  logic [ENGINE_COUNT-1:0] credit_return
);

  localparam int ENGINE_BITS = $clog2(ENGINE_COUNT);

  // Fields for the engines and the frame writer, unused here
  logic [98:0] unused_settings;

  assign unused_settings = {pending.text_enable, pending.width[1:0], pending.line_pitch, pending.base0,
                            pending.base1, pending.rc_offset, pending.rc_shift, pending.rc_qmin};

  // ---------------------------------------------------------------------------
  // Input framer
  // ---------------------------------------------------------------------------

  logic          word_valid;
  logic [119:0]  word_data;
  logic          word_first_row;
  logic          word_second_row;
  logic          word_last_row;
  logic          word_last_word;
  logic          word_consume;

  fbc_render_framer u_framer (
    .clk                (clk),
    .rst_n              (rst_n),
    .event_rst_n        (event_rst_n),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_ready         (beat_ready),
    .load_request       (load_request),
    .load_done          (load_done),
    .pending_enable     (pending.enable),
    .pending_words      (pending.width[11:2]),
    .pending_height     (pending.height),
    .pending_generation (pending_generation),
    .framer_generation  (framer_generation),
    .error_toggle       (error_toggle),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_first_row     (word_first_row),
    .word_second_row    (word_second_row),
    .word_last_row      (word_last_row),
    .word_last_word     (word_last_word),
    .word_consume       (word_consume)
  );

  // ---------------------------------------------------------------------------
  // Credit returns
  // ---------------------------------------------------------------------------

  // One stage for the distance from the engines, one at the renderer
  logic [ENGINE_COUNT-1:0] credit_distance;
  logic [ENGINE_COUNT-1:0] credit_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_distance <= '0;
      credit_input <= '0;
    end else begin
      credit_distance <= credit_return;
      credit_input <= credit_distance;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic [5:0]              ram_enable;
  logic [5:0]              ram_write;
  logic [1:0][7:0]         ram_address;
  logic [5:0]              top_select;
  logic [5:0]              middle_select;
  logic                    bottom_from_input;
  logic                    word_step;
  logic                    first_word;
  logic                    pair_second;
  logic                    last_word;
  logic                    row_even;
  logic                    issue_valid;
  logic [ENGINE_BITS-1:0]  issue_engine;
  logic                    issue_first;
  logic                    issue_pad;
  logic [44:0]             weights_even;
  logic [44:0]             weights_odd;
  logic [44:0]             weights_green;

  fbc_render_sequencer #(
    .ENGINE_BITS (ENGINE_BITS)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .word_valid         (word_valid),
    .word_first_row     (word_first_row),
    .word_second_row    (word_second_row),
    .word_last_row      (word_last_row),
    .word_last_word     (word_last_word),
    .word_consume       (word_consume),
    .pending_words      (pending.width[11:2]),
    .pending_kernel_r   (pending.kernel_r),
    .pending_kernel_g   (pending.kernel_g),
    .pending_kernel_b   (pending.kernel_b),
    .pending_generation (pending_generation),
    .output_generation  (output_generation),
    .credit_return      (credit_input),
    .ram_enable         (ram_enable),
    .ram_write          (ram_write),
    .ram_address        (ram_address),
    .top_select         (top_select),
    .middle_select      (middle_select),
    .bottom_from_input  (bottom_from_input),
    .word_step          (word_step),
    .first_word         (first_word),
    .pair_second        (pair_second),
    .last_word          (last_word),
    .row_even           (row_even),
    .issue_valid        (issue_valid),
    .issue_engine       (issue_engine),
    .issue_first        (issue_first),
    .issue_pad          (issue_pad),
    .weights_even        (weights_even),
    .weights_odd         (weights_odd),
    .weights_green       (weights_green)
  );

  // ---------------------------------------------------------------------------
  // Line buffer and window
  // ---------------------------------------------------------------------------

  logic [119:0]      write_data;
  logic [5:0][119:0] read_data;
  logic [89:0]       even_taps;
  logic [89:0]       odd_taps;
  logic [89:0]       green_even_taps;
  logic [89:0]       green_odd_taps;

  fbc_line_buffer u_line_buffer (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  fbc_render_window u_window (
    .clk               (clk),
    .read_data         (read_data),
    .word_data         (word_data),
    .top_select        (top_select),
    .middle_select     (middle_select),
    .bottom_from_input (bottom_from_input),
    .word_step         (word_step),
    .first_word        (first_word),
    .pair_second       (pair_second),
    .last_word         (last_word),
    .row_even          (row_even),
    .write_data        (write_data),
    .even_taps         (even_taps),
    .odd_taps          (odd_taps),
    .green_even_taps   (green_even_taps),
    .green_odd_taps    (green_odd_taps)
  );

  // ---------------------------------------------------------------------------
  // Filters
  // ---------------------------------------------------------------------------

  logic [9:0] even_first;
  logic [9:0] even_green;
  logic [9:0] odd_first;
  logic [9:0] odd_green;

  fbc_kernel u_even_first_kernel (
    .clk     (clk),
    .taps    (even_taps),
    .weights (weights_even),
    .result  (even_first)
  );

  fbc_kernel u_even_green_kernel (
    .clk     (clk),
    .taps    (green_even_taps),
    .weights (weights_green),
    .result  (even_green)
  );

  fbc_kernel u_odd_first_kernel (
    .clk     (clk),
    .taps    (odd_taps),
    .weights (weights_odd),
    .result  (odd_first)
  );

  fbc_kernel u_odd_green_kernel (
    .clk     (clk),
    .taps    (green_odd_taps),
    .weights (weights_green),
    .result  (odd_green)
  );

  // ---------------------------------------------------------------------------
  // Pair tags beside the filters
  // ---------------------------------------------------------------------------

  localparam int TAG_STAGES = 3;

  logic [TAG_STAGES-1:0]                  tag_valid;
  logic [TAG_STAGES-1:0][ENGINE_BITS-1:0] tag_engine;
  logic [TAG_STAGES-1:0]                  tag_first;
  logic [TAG_STAGES-1:0]                  tag_pad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_engine <= {tag_engine[TAG_STAGES-2:0], issue_engine};
    tag_first <= {tag_first[TAG_STAGES-2:0], issue_first};
    tag_pad <= {tag_pad[TAG_STAGES-2:0], issue_pad};
  end

  // ---------------------------------------------------------------------------
  // Bus stage toward the engines
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= '0;
      pair_first <= 1'b0;
    end else begin
      for (int index = 0; index < ENGINE_COUNT; index++) begin
        pair_valid[index] <= tag_valid[TAG_STAGES-1]
                           & (tag_engine[TAG_STAGES-1] == ENGINE_BITS'(index));
      end
      pair_first <= tag_valid[TAG_STAGES-1] & tag_first[TAG_STAGES-1];
    end
  end

  // Pad pairs carry zero pixels
  always_ff @(posedge clk) begin
    if (tag_pad[TAG_STAGES-1]) begin
      pair_data <= '0;
    end else begin
      pair_data <= {odd_first, odd_green, even_first, even_green};
    end
  end

endmodule
