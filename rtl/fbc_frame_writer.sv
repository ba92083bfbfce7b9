// -----------------------------------------------------------------------------
// fbc_frame_writer.sv : rate-buffer drain to the frame-memory port
// -----------------------------------------------------------------------------

module fbc_frame_writer
  import fbc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          event_rst_n,
  input  logic [ENGINE_COUNT-1:0]       word_valid,
  input  logic [ENGINE_COUNT-1:0][63:0] word_data,
  output logic [ENGINE_COUNT-1:0]       word_ready,
  input  settings_t                     pending,
  input  logic                          pending_generation,
  output logic [ENGINE_COUNT-1:0]       writer_generation,
  output logic                          fm_valid,
  output logic [23:0]                   fm_addr,
  output logic [63:0]                   fm_data,
  input  logic                          fm_grant,
  output logic                          frame_done_toggle,
  output logic                          last_buffer
);

  // Slice line length
  // L = ceil(W / 8E) = ceil(G / 2) with G = W / 4E groups. W / 4 is a
  // multiple of E, so the reciprocal below divides it exactly.
  localparam int QUARTER_BITS     = $clog2(MAX_WIDTH / 4 + 1);
  localparam int GROUP_BITS       = $clog2(MAX_WIDTH / (4 * ENGINE_COUNT) + 1);
  localparam int WORD_BITS        = $clog2(SLICE_WORDS_MAX);
  localparam int ROW_BITS         = $clog2(MAX_HEIGHT);
  localparam int OFFSET_BITS      = $clog2(ENGINE_COUNT * SLICE_WORDS_MAX);
  localparam int STREAM_BITS      = (ENGINE_COUNT > 1) ? $clog2(ENGINE_COUNT) : 1;
  localparam int RECIPROCAL_SHIFT = 12;
  localparam int RECIPROCAL       = ((1 << RECIPROCAL_SHIFT) + ENGINE_COUNT - 1) / ENGINE_COUNT;
  localparam int PRODUCT_BITS     = QUARTER_BITS + RECIPROCAL_SHIFT;

  // Frame done spacing
  // The register file samples the toggle and the buffer bit on a 100 MHz
  // clock and settles them within three of its cycles, so done events leave
  // at least 40 cycles apart. At most two frames can finish close together.
  localparam int DONE_SPACING = 40;
  localparam int SPACING_BITS = $clog2(DONE_SPACING);
  localparam int BACKLOG_BITS = 3;

  // Frame settings
  logic                                generation_sync;
  logic                                generation_seen;
  logic                                capture;
  logic [4:0]                          setup_stage;
  logic                                frame_generation;
  logic                                first_frame;
  logic                                next_buffer;
  logic [23:0]                         frame_base;
  logic                                frame_buffer;
  logic [23:0]                         frame_pitch;
  logic [10:0]                         frame_height;
  logic [ROW_BITS-1:0]                 frame_last_row;
  logic [QUARTER_BITS-1:0]             frame_quarter;
  logic [PRODUCT_BITS-1:0]             group_product;
  logic [GROUP_BITS-1:0]               frame_groups;
  logic [WORD_BITS:0]                  frame_words;
  logic [WORD_BITS-1:0]                frame_last_word;
  logic [ENGINE_COUNT-1:0][OFFSET_BITS-1:0] slice_offset;
  logic [ENGINE_COUNT-1:0][23:0]       slice_address;

  // Streams
  logic [ENGINE_COUNT-1:0]             stream_request;
  logic [ENGINE_COUNT-1:0][23:0]       stream_address;
  logic [ENGINE_COUNT-1:0]             stream_last;
  logic [ENGINE_COUNT-1:0]             stream_buffer;
  logic [ENGINE_COUNT-1:0]             stream_busy;
  logic [ENGINE_COUNT-1:0]             stream_settled;
  logic                                start_allowed;

  // Port
  logic                                grant_q;
  logic                                presented;
  logic                                written;
  logic                                can_load;
  logic                                load;
  logic [ENGINE_COUNT-1:0]             chosen;
  logic [ENGINE_COUNT-1:0]             above_last;
  logic [ENGINE_COUNT-1:0]             requests_above;
  logic [STREAM_BITS-1:0]              chosen_index;
  logic [STREAM_BITS-1:0]              last_served;
  logic [23:0]                         chosen_address;
  logic [63:0]                         chosen_data;
  logic                                chosen_last;
  logic                                chosen_buffer;
  logic                                presented_last;
  logic                                presented_buffer;
  logic [STREAM_BITS-1:0]              presented_stream;

  // Frame done
  logic [ENGINE_COUNT-1:0]             finish;
  logic [ENGINE_COUNT-1:0]             finished_any;
  logic [ENGINE_COUNT-1:0][1:0]        finished;
  logic                                frame_finished;
  logic                                frame_written;
  logic                                written_buffer;
  logic [BACKLOG_BITS-1:0]             done_backlog;
  logic [SPACING_BITS-1:0]             spacing;
  logic                                emit;
  logic                                finished_buffer;
  logic [7:0]                          done_buffers;
  logic [7:0]                          done_buffers_shifted;

  // ===========================================================================
  // Frame settings
  // ===========================================================================

  fbc_sync #(
    .WIDTH (1)
  ) u_generation_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pending_generation),
    .q     (generation_sync)
  );

  // A new pending set is captured once its generation has crossed, then the
  // slice addresses are worked out over four cycles before the streams may
  // take it. The loader changes the pending set again only after every
  // stream has taken this one.
  assign capture = generation_sync ^ generation_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generation_seen  <= 1'b0;
      setup_stage      <= '0;
      frame_generation <= 1'b0;
      first_frame      <= 1'b1;
    end else begin
      generation_seen <= generation_sync;
      setup_stage     <= {setup_stage[3:0], capture};
      if (setup_stage[4]) begin
        frame_generation <= generation_seen;
      end
      if (capture) begin
        first_frame <= 1'b0;
      end
    end
  end

  // Buffer choice
  // The first frame after a datapath reset avoids the buffer of the last
  // completed frame, which is known here before its event reaches the
  // register file. Later frames alternate.
  assign next_buffer = first_frame ? ~finished_buffer : ~frame_buffer;

  // Capture from the core domain
  always_ff @(posedge clk) begin
    if (capture) begin
      frame_base    <= next_buffer ? pending.base1 : pending.base0;
      frame_buffer  <= next_buffer;
      frame_pitch   <= pending.line_pitch;
      frame_height  <= pending.height;
      frame_quarter <= pending.width[11:2];
    end
  end

  // Groups per slice line
  assign group_product = PRODUCT_BITS'(frame_quarter) * PRODUCT_BITS'(RECIPROCAL);

  always_ff @(posedge clk) begin
    if (setup_stage[0]) begin
      frame_groups   <= GROUP_BITS'(group_product >> RECIPROCAL_SHIFT);
      frame_last_row <= ROW_BITS'(frame_height - 11'd1);
    end
  end

  // Words per slice line
  always_ff @(posedge clk) begin
    if (setup_stage[1]) begin
      frame_words     <= (WORD_BITS+1)'((frame_groups + 1'b1) >> 1);
      frame_last_word <= WORD_BITS'((frame_groups - 1'b1) >> 1);
    end
  end

  // Slice start addresses
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      if (setup_stage[2]) begin
        slice_offset[engine] <= OFFSET_BITS'(engine) * OFFSET_BITS'(frame_words);
      end
      if (setup_stage[3]) begin
        slice_address[engine] <= frame_base + 24'(slice_offset[engine]);
      end
    end
  end

  // ===========================================================================
  // Streams
  // ===========================================================================

  // A new frame may start once every stream is idle after the frame before,
  // or has already taken the new one. The loader has every stream take one
  // generation before it publishes the next, so no stream can be two behind.
  always_comb begin
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      stream_settled[engine] = ~stream_busy[engine] | (writer_generation[engine] == frame_generation);
    end
  end

  assign start_allowed = &stream_settled;

  for (genvar engine = 0; engine < ENGINE_COUNT; engine++) begin : g_stream

    fbc_writer_stream #(
      .WORD_BITS (WORD_BITS),
      .ROW_BITS  (ROW_BITS)
    ) u_stream (
      .clk              (clk),
      .rst_n            (rst_n),
      .word_valid       (word_valid[engine]),
      .word_taken       (word_ready[engine]),
      .frame_generation (frame_generation),
      .frame_buffer     (frame_buffer),
      .start_allowed    (start_allowed),
      .frame_address    (slice_address[engine]),
      .frame_pitch      (frame_pitch),
      .frame_last_word  (frame_last_word),
      .frame_last_row   (frame_last_row),
      .word_request     (stream_request[engine]),
      .word_address     (stream_address[engine]),
      .word_last        (stream_last[engine]),
      .word_buffer      (stream_buffer[engine]),
      .busy             (stream_busy[engine]),
      .generation       (writer_generation[engine])
    );

  end

  // ===========================================================================
  // Round robin
  // ===========================================================================

  // Streams above the last one served come first, then the lowest.
  always_comb begin
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      above_last[engine] = (engine > int'(last_served));
    end
  end

  assign requests_above = stream_request & above_last;

  always_comb begin
    chosen       = '0;
    chosen_index = '0;
    for (int engine = ENGINE_COUNT - 1; engine >= 0; engine--) begin
      if (requests_above != '0) begin
        if (requests_above[engine]) begin
          chosen       = ENGINE_COUNT'(1) << engine;
          chosen_index = STREAM_BITS'(engine);
        end
      end else if (stream_request[engine]) begin
        chosen       = ENGINE_COUNT'(1) << engine;
        chosen_index = STREAM_BITS'(engine);
      end
    end
  end

  // Word select
  always_comb begin
    chosen_address = '0;
    chosen_data    = '0;
    chosen_last    = 1'b0;
    chosen_buffer  = 1'b0;
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      chosen_address = chosen_address | ({24{chosen[engine]}} & stream_address[engine]);
      chosen_data    = chosen_data | ({64{chosen[engine]}} & word_data[engine]);
      chosen_last    = chosen_last | (chosen[engine] & stream_last[engine]);
      chosen_buffer  = chosen_buffer | (chosen[engine] & stream_buffer[engine]);
    end
  end

  // ===========================================================================
  // Frame-memory port
  // ===========================================================================

  // fm_grant drives this one flop only. A write is seen one cycle late, and
  // the port registers change only in the cycle after it, which the store
  // never grants, or while nothing is presented.
  always_ff @(posedge clk) begin
    grant_q <= fm_grant;
  end

  assign written  = grant_q & presented;
  assign can_load = ~fm_valid | written;
  assign load     = can_load & (stream_request != '0);

  assign word_ready = load ? chosen : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fm_valid <= 1'b0;
    end else if (can_load) begin
      fm_valid <= (stream_request != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      presented   <= 1'b0;
      last_served <= '0;
    end else begin
      presented <= fm_valid;
      if (load) begin
        last_served <= chosen_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      fm_addr          <= chosen_address;
      fm_data          <= chosen_data;
      presented_last   <= chosen_last;
      presented_buffer <= chosen_buffer;
      presented_stream <= chosen_index;
    end
  end

  // ===========================================================================
  // Frame done
  // ===========================================================================

  // Streams may finish a frame in any order, at most one frame apart. A
  // frame is done when its last word has been written on every stream.
  always_comb begin
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      finish[engine]       = written & presented_last & (presented_stream == STREAM_BITS'(engine));
      finished_any[engine] = (finished[engine] != 2'd0) | finish[engine];
    end
  end

  assign frame_finished = &finished_any;
  assign emit           = (done_backlog != '0) & (spacing == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= '0;
    end else begin
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        finished[engine] <= finished[engine] + {1'b0, finish[engine]} - {1'b0, frame_finished};
      end
    end
  end

  // Completed frames
  // A frame counts once its last word is written, so the backlog, the
  // spacing and the buffer of the last frame belong to the register file's
  // reset. A datapath reset asserted after the last write cannot drop the
  // event, and frame_finished comes from registers only, so its assertion
  // cannot catch these flops half way.
  //
  // The register file's reset is released here at the second rising edge
  // after its pin rises, and a write at the first edge is seen at the
  // second through grant_q. frame_written carries the event one edge
  // further, so that every frame whose last word is written at an edge
  // after the pin's release reaches the backlog once the clear has ended,
  // and one written at an edge before the release meets the clear. They
  // clear only while both resets are asserted and no frame finishes, as at
  // power-up: either reset alone, or a datapath reset asserted after a
  // frame's last word while the register file's reset is being released,
  // would otherwise drop that frame.
  always_ff @(posedge clk) begin
    if (!rst_n & !event_rst_n & !frame_finished) begin
      frame_written  <= 1'b0;
      written_buffer <= 1'b0;
    end else begin
      frame_written  <= frame_finished;
      written_buffer <= presented_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!event_rst_n) begin
      done_backlog    <= '0;
      spacing         <= '0;
      finished_buffer <= 1'b1;
    end else begin
      done_backlog <= done_backlog + {{(BACKLOG_BITS-1){1'b0}}, frame_written}
                                   - {{(BACKLOG_BITS-1){1'b0}}, emit};
      if (emit) begin
        spacing <= SPACING_BITS'(DONE_SPACING - 1);
      end else if (spacing != '0) begin
        spacing <= spacing - 1'b1;
      end
      if (frame_written) begin
        finished_buffer <= written_buffer;
      end
    end
  end

  // Buffers of the frames waiting to be reported, oldest in bit 0. The last
  // stream to finish a frame presents its buffer with its last word.
  assign done_buffers_shifted = emit ? {1'b0, done_buffers[7:1]} : done_buffers;

  always_ff @(posedge clk) begin
    done_buffers <= done_buffers_shifted;
    if (frame_written) begin
      done_buffers[done_backlog - BACKLOG_BITS'(emit)] <= written_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!event_rst_n) begin
      frame_done_toggle <= 1'b0;
      last_buffer       <= 1'b1;
    end else if (emit) begin
      frame_done_toggle <= ~frame_done_toggle;
      last_buffer       <= done_buffers[0];
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // Finish counts and backlog stay in range
  for (genvar engine = 0; engine < ENGINE_COUNT; engine++) begin : g_finished_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     finished[engine] != 2'd3);
  end

  assert property (@(posedge clk) disable iff (!event_rst_n)
                   !(frame_written & ~emit & (done_backlog == '1)));

  // Port registers held while a word waits for its grant
  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(fm_valid & ~written) | (fm_valid & (fm_addr == $past(fm_addr)) & (fm_data == $past(fm_data))));

endmodule
