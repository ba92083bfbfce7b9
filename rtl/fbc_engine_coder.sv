// -----------------------------------------------------------------------------
// fbc_engine_coder.sv : group scheduling, modes and the pixel loop
// -----------------------------------------------------------------------------
module fbc_engine_coder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_valid,
  input  logic [39:0] pair_data,
  input  logic        pair_first,
  input  logic        pair_last,
  input  logic        pair_frame,
  output logic        pair_ready,
  input  logic        above_valid,
  input  logic [39:0] above_data,
  output logic        above_ready,
  input  logic        pending_text_enable,
  input  logic [15:0] pending_rc_offset,
  input  logic [3:0]  pending_rc_shift,
  input  logic [3:0]  pending_rc_qmin,
  input  logic        pending_generation,
  input  logic [9:0]  slice_width,
  output logic        engine_generation,
  output logic        recon_valid,
  output logic [19:0] recon_data,
  output logic        recon_last,
  output logic        header_write,
  output logic        header_record,
  output logic        header_text,
  output logic [11:0] header_indexes,
  output logic        header_last,
  output logic [6:0]  header_words,
  output logic        residual_write,
  output logic        residual_record,
  output logic [1:0]  residual_pixel,
  output logic [10:0] residual0,
  output logic [10:0] residual1,
  output logic        done_write,
  output logic        done_record,
  output logic [3:0]  done_size0,
  output logic [3:0]  done_size1,
  input  logic        record_release
);

  localparam logic [6:0] TEXT_GROUP_BITS = 7'd13;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // Active settings of the frame being coded
  logic        text_enable;
  logic [15:0] rc_offset;
  logic [3:0]  rc_shift;
  logic [3:0]  rc_floor;
  logic [6:0]  line_words;
  logic [12:0] allowance_base;
  logic [3:0]  first_step;
  logic        settings_ready;
  logic        take;
  logic [9:0]  slice_groups;

  // Group staging: first pair of a group, next group, current group
  logic        arrive_valid;
  logic [39:0] arrive_pair;
  logic        arrive_first;
  logic        arrive_frame;
  logic        group_ready;

  logic        next_valid;
  logic [79:0] next_values;
  logic        next_line_first;
  logic        next_line_last;
  logic        next_frame;
  logic        next_all_zero;
  logic        next_text;
  logic [11:0] next_indexes;
  logic [3:0]  next_step;
  logic        next_load;

  logic        current_valid;
  logic [79:0] current_values;
  logic        current_line_first;
  logic        current_line_last;
  logic        current_all_zero;
  logic        current_text;
  logic [11:0] current_indexes;
  logic [3:0]  current_step;
  logic        move_next;

  // Previous line pairs
  logic [1:0]  above_count;
  logic [39:0] above_head;
  logic [39:0] above_tail;
  logic        above_pop;
  logic        above_push;

  // Group slot
  logic [2:0]  slot_cycle;
  logic        slot_start;
  logic        slot_fetch;
  logic [1:0]  slot_pixel;
  logic [3:0]  slot_step;
  logic        slot_text;
  logic        slot_line_first;
  logic        slot_line_last;
  logic        slot_record;
  logic [6:0]  slot_worst;
  logic        start_text;
  logic [3:0]  start_step;
  logic        record_pointer;
  logic [1:0]  records_reserved;
  logic        record_free;

  // Rate control state
  logic [12:0] spent;
  logic [12:0] allowance_next;
  logic [17:0] model_next;
  logic        rate_start;
  logic        rate_for_first;
  logic [12:0] rate_spent;
  logic [6:0]  rate_worst;
  logic [12:0] rate_allowance;
  logic [17:0] rate_model;
  logic        rate_valid;
  logic        rate_tag;
  logic [3:0]  rate_step;
  logic        first_step_pending;

  // Pixel pipeline tags
  logic [19:0] fetch_value;
  logic [19:0] fetch_above;
  logic        fetch_line_first;

  logic        stage_a_valid;
  logic [1:0]  stage_a_pixel;
  logic [3:0]  stage_a_step;
  logic        stage_a_first_pixel;
  logic        stage_a_record;
  logic        stage_a_text;
  logic        stage_a_line_first;
  logic        stage_a_line_last;

  logic        stage_b_valid;
  logic [1:0]  stage_b_pixel;
  logic [3:0]  stage_b_step;
  logic        stage_b_record;
  logic        stage_b_text;
  logic        stage_b_line_first;
  logic        stage_b_line_last;

  logic        out_valid;
  logic [1:0]  out_pixel;
  logic        out_record;
  logic        out_text;
  logic        out_line_first;
  logic        out_line_last;
  logic [9:0]  recon0;
  logic [9:0]  recon1;

  // Group end
  logic [3:0]  size0;
  logic [3:0]  size1;
  logic [3:0]  size0_max;
  logic [3:0]  size1_max;
  logic        done_pending;
  logic        done_text;
  logic        done_line_first;
  logic [6:0]  group_bits;

  // History lookup, two pixels a cycle
  logic        lookup_high;
  logic [39:0] lookup_values;
  logic        history_found;
  logic [5:0]  history_indexes;
  logic        next_found_low;

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  // Worst case of a normal group, 9 + 8 smax(q)
  function automatic logic [6:0] normal_worst(input logic [3:0] step);
    case (step)
      4'd0, 4'd1: normal_worst = 7'd97;
      4'd2:       normal_worst = 7'd89;
      4'd3:       normal_worst = 7'd81;
      4'd4:       normal_worst = 7'd73;
      4'd5:       normal_worst = 7'd65;
      4'd6:       normal_worst = 7'd57;
      4'd7:       normal_worst = 7'd49;
      4'd8:       normal_worst = 7'd41;
      4'd9:       normal_worst = 7'd33;
      default:    normal_worst = 7'd25;
    endcase
  endfunction

  // Two's complement width of a residual, 0 for zero
  function automatic logic [3:0] residual_size(input logic [10:0] residual);
    logic [9:0] magnitude;
    magnitude     = residual[10] ? ~residual[9:0] : residual[9:0];
    residual_size = 4'd1;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if (magnitude[bit_index]) begin
        residual_size = 4'(bit_index + 2);
      end
    end
    if (residual == 11'd0) begin
      residual_size = 4'd0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Active settings
  // ---------------------------------------------------------------------------

  // The coder takes the pending set when a frame's first group reaches it
  assign take         = move_next & next_frame;
  assign slice_groups = {2'd0, slice_width[9:2]};

  always_ff @(posedge clk) begin
    if (take) begin
      text_enable    <= pending_text_enable;
      rc_offset      <= pending_rc_offset;
      rc_shift       <= pending_rc_shift;
      rc_floor       <= (pending_rc_qmin > 4'd10) ? 4'd10 : pending_rc_qmin;
      line_words     <= 7'((slice_width + 10'd7) >> 3);
      allowance_base <= 13'(({3'd0, slice_groups} << 3) - {3'd0, slice_groups} + 13'd16);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_generation <= 1'b0;
    end else if (take) begin
      engine_generation <= pending_generation;
    end
  end

  // Step of every first group, from the new set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_ready     <= 1'b0;
      first_step_pending <= 1'b0;
    end else begin
      first_step_pending <= take;
      if (take) begin
        settings_ready <= 1'b0;
      end else if (rate_valid && rate_tag) begin
        settings_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rate_valid && rate_tag) begin
      first_step <= rate_step;
    end
  end

  // ---------------------------------------------------------------------------
  // Group staging
  // ---------------------------------------------------------------------------

  // A group's first pair waits here, and its second pair goes straight to
  // the next group with it
  assign group_ready = arrive_valid & pair_valid;
  assign next_load   = group_ready & (~next_valid | move_next);
  assign pair_ready  = ~arrive_valid | next_load;

  always_ff @(posedge clk) begin
    if (pair_valid && !arrive_valid) begin
      arrive_pair  <= pair_data;
      arrive_first <= pair_first;
      arrive_frame <= pair_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else if (next_load) begin
      arrive_valid <= 1'b0;
    end else if (pair_valid) begin
      arrive_valid <= 1'b1;
    end
  end

  // Next group: its mode is looked up while the current group runs
  always_ff @(posedge clk) begin
    if (next_load) begin
      next_values     <= {pair_data, arrive_pair};
      next_line_first <= arrive_first;
      next_line_last  <= pair_last;
      next_frame      <= arrive_first & arrive_frame;
      next_all_zero   <= {pair_data, arrive_pair} == 80'd0;
    end
    if (slot_cycle == 3'd3 && !slot_line_last) begin
      next_found_low    <= history_found;
      next_indexes[5:0] <= history_indexes;
    end
    if (slot_cycle == 3'd4 && !slot_line_last) begin
      next_text          <= text_enable & next_found_low & history_found;
      next_indexes[11:6] <= history_indexes;
    end
    if (rate_valid && !rate_tag) begin
      next_step <= rate_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (next_load) begin
      next_valid <= 1'b1;
    end else if (move_next) begin
      next_valid <= 1'b0;
    end
  end

  // Current group, freed once its last pixel is fetched
  assign move_next = next_valid & (~current_valid | (slot_cycle == 3'd7));

  always_ff @(posedge clk) begin
    if (move_next) begin
      current_values     <= next_values;
      current_line_first <= next_line_first;
      current_line_last  <= next_line_last;
      current_all_zero   <= next_all_zero;
      current_text       <= next_text;
      current_indexes    <= next_indexes;
      current_step       <= next_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (move_next) begin
      current_valid <= 1'b1;
    end else if (slot_cycle == 3'd7) begin
      current_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Previous line pairs
  // ---------------------------------------------------------------------------

  assign above_pop   = slot_fetch & slot_pixel[0];
  assign above_ready = (above_count != 2'd2) | above_pop;
  assign above_push  = above_valid & above_ready;

  always_ff @(posedge clk) begin
    if (above_pop) begin
      above_head <= (above_count == 2'd2) ? above_tail : above_data;
    end else if (above_push && above_count == 2'd0) begin
      above_head <= above_data;
    end
    if (above_push && (above_count == 2'd2 || (above_count == 2'd1 && !above_pop))) begin
      above_tail <= above_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_count <= 2'd0;
    end else begin
      above_count <= above_count + {1'b0, above_push} - {1'b0, above_pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Group slot
  // ---------------------------------------------------------------------------

  // Eight cycles a group: cycle 0 starts it and cycles 1, 3, 5 and 7 fetch
  // its pixels. The next group's mode is looked up in cycles 3 and 4, while
  // the history holds the state two groups back, and its step is computed
  // in cycles 4 to 6.
  assign record_free = (records_reserved != 2'd2) | record_release;
  assign slot_start  = (slot_cycle == 3'd0) & current_valid & settings_ready
                     & (above_count == 2'd2) & record_free
                     & (current_line_last | next_valid | group_ready);
  assign slot_fetch  = slot_cycle[0];
  assign slot_pixel  = slot_cycle[2:1];

  assign start_text = current_line_first ? (text_enable & current_all_zero) : current_text;
  assign start_step = current_line_first ? first_step : current_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_cycle       <= 3'd0;
      record_pointer   <= 1'b0;
      records_reserved <= 2'd0;
    end else begin
      if (slot_start || slot_cycle != 3'd0) begin
        slot_cycle <= slot_cycle + 3'd1;
      end
      if (slot_start) begin
        record_pointer <= ~record_pointer;
      end
      records_reserved <= records_reserved + {1'b0, slot_start} - {1'b0, record_release};
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      slot_step       <= start_step;
      slot_text       <= start_text;
      slot_line_first <= current_line_first;
      slot_line_last  <= current_line_last;
      slot_record     <= record_pointer;
      slot_worst      <= start_text ? TEXT_GROUP_BITS : normal_worst(start_step);
    end
  end

  // Header fields known at the start
  assign header_write   = slot_start;
  assign header_record  = record_pointer;
  assign header_text    = start_text;
  assign header_indexes = current_line_first ? 12'd0 : current_indexes;
  assign header_last    = current_line_last;
  assign header_words   = line_words;

  // ---------------------------------------------------------------------------
  // Rate control
  // ---------------------------------------------------------------------------

  // Terms for the group after the current one
  always_ff @(posedge clk) begin
    if (slot_start) begin
      if (current_line_first) begin
        allowance_next <= allowance_base + 13'd25;
        model_next     <= {{2{rc_offset[15]}}, rc_offset};
      end else begin
        allowance_next <= allowance_next + 13'd25;
        model_next     <= model_next - 18'd32;
      end
    end
  end

  always_comb begin
    rate_start     = 1'b0;
    rate_for_first = 1'b0;
    rate_spent     = slot_line_first ? 13'd0 : spent;
    rate_worst     = slot_worst;
    rate_allowance = allowance_next;
    rate_model     = model_next;
    if (first_step_pending) begin
      rate_start     = 1'b1;
      rate_for_first = 1'b1;
      rate_spent     = 13'd0;
      rate_worst     = 7'd0;
      rate_allowance = allowance_base;
      rate_model     = {{2{rc_offset[15]}}, rc_offset};
    end else if (slot_cycle == 3'd4 && !slot_line_last) begin
      rate_start = 1'b1;
    end
  end

  fbc_engine_rate_control u_rate_control (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (rate_start),
    .start_tag  (rate_for_first),
    .spent      (rate_spent),
    .worst      (rate_worst),
    .allowance  (rate_allowance),
    .model_base (rate_model),
    .shift      (rc_shift),
    .floor      (rc_floor),
    .step_valid (rate_valid),
    .step_tag   (rate_tag),
    .step       (rate_step)
  );

  // ---------------------------------------------------------------------------
  // Pixel fetch
  // ---------------------------------------------------------------------------

  assign fetch_value      = current_values[slot_pixel * 20 +: 20];
  assign fetch_above      = slot_pixel[0] ? above_head[39:20] : above_head[19:0];
  assign fetch_line_first = slot_line_first & (slot_pixel == 2'd0);

  // ---------------------------------------------------------------------------
  // Prediction loops, one per component
  // ---------------------------------------------------------------------------

  fbc_engine_predictor u_predictor0 (
    .clk             (clk),
    .fetch           (slot_fetch),
    .value           (fetch_value[19:10]),
    .above           (fetch_above[19:10]),
    .line_first      (fetch_line_first),
    .fetch_step      (slot_step),
    .loop_first      (stage_a_valid),
    .loop_line_first (stage_a_first_pixel),
    .loop_step       (stage_a_step),
    .loop_second     (stage_b_valid),
    .recon_step      (stage_b_step),
    .recon_text      (stage_b_text),
    .recon           (recon0),
    .residual        (residual0)
  );

  fbc_engine_predictor u_predictor1 (
    .clk             (clk),
    .fetch           (slot_fetch),
    .value           (fetch_value[9:0]),
    .above           (fetch_above[9:0]),
    .line_first      (fetch_line_first),
    .fetch_step      (slot_step),
    .loop_first      (stage_a_valid),
    .loop_line_first (stage_a_first_pixel),
    .loop_step       (stage_a_step),
    .loop_second     (stage_b_valid),
    .recon_step      (stage_b_step),
    .recon_text      (stage_b_text),
    .recon           (recon1),
    .residual        (residual1)
  );

  // Pixel tags alongside the loop
  always_ff @(posedge clk) begin
    if (slot_fetch) begin
      stage_a_pixel       <= slot_pixel;
      stage_a_step        <= slot_step;
      stage_a_first_pixel <= fetch_line_first;
      stage_a_record      <= slot_record;
      stage_a_text        <= slot_text;
      stage_a_line_first  <= slot_line_first;
      stage_a_line_last   <= slot_line_last & (slot_pixel == 2'd3);
    end
    if (stage_a_valid) begin
      stage_b_pixel      <= stage_a_pixel;
      stage_b_step       <= stage_a_step;
      stage_b_record     <= stage_a_record;
      stage_b_text       <= stage_a_text;
      stage_b_line_first <= stage_a_line_first;
      stage_b_line_last  <= stage_a_line_last;
    end
    if (stage_b_valid) begin
      out_pixel      <= stage_b_pixel;
      out_record     <= stage_b_record;
      out_text       <= stage_b_text;
      out_line_first <= stage_b_line_first;
      out_line_last  <= stage_b_line_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      stage_a_valid <= slot_fetch;
      stage_b_valid <= stage_a_valid;
      out_valid     <= stage_b_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Reconstructed pixels and residuals
  // ---------------------------------------------------------------------------

  assign recon_valid = out_valid;
  assign recon_data  = {recon0, recon1};
  assign recon_last  = out_line_last;

  assign lookup_high   = slot_cycle == 3'd4;
  assign lookup_values = lookup_high ? next_values[79:40] : next_values[39:0];

  fbc_engine_history u_history (
    .clk           (clk),
    .rst_n         (rst_n),
    .update        (out_valid),
    .update_value  ({recon0, recon1}),
    .update_clear  (out_line_last),
    .group_values  (lookup_values),
    .group_found   (history_found),
    .group_indexes (history_indexes)
  );

  assign residual_write  = out_valid & ~out_text;
  assign residual_record = out_record;
  assign residual_pixel  = out_pixel;

  // Sizes of the group's two fields
  assign size0 = residual_size(residual0);
  assign size1 = residual_size(residual1);

  always_ff @(posedge clk) begin
    if (out_valid) begin
      if (out_pixel == 2'd0) begin
        size0_max <= size0;
        size1_max <= size1;
      end else begin
        size0_max <= (size0 > size0_max) ? size0 : size0_max;
        size1_max <= (size1 > size1_max) ? size1 : size1_max;
      end
    end
    if (out_valid && out_pixel == 2'd3) begin
      done_record     <= out_record;
      done_text       <= out_text;
      done_line_first <= out_line_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
    end else begin
      done_pending <= out_valid & (out_pixel == 2'd3);
    end
  end

  // ---------------------------------------------------------------------------
  // Group end
  // ---------------------------------------------------------------------------

  assign done_write = done_pending;
  assign done_size0 = size0_max;
  assign done_size1 = size1_max;
  assign group_bits = done_text ? TEXT_GROUP_BITS
                    : 7'd9 + {{1'b0, size0_max} + {1'b0, size1_max}, 2'd0};

  always_ff @(posedge clk) begin
    if (done_pending) begin
      spent <= (done_line_first ? 13'd0 : spent) + {6'd0, group_bits};
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The group after the current one is staged before its lookup
  assert property (@(posedge clk)
    !rst_n || !(slot_cycle == 3'd3 && !slot_line_last) || next_valid);

  // A new frame always brings a new set
  assert property (@(posedge clk)
    !rst_n || !take || (pending_generation != engine_generation));

  // Previous line pairs are present for every fetch
  assert property (@(posedge clk)
    !rst_n || !slot_fetch || (above_count != 2'd0));

endmodule
