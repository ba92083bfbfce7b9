// -----------------------------------------------------------------------------
// fbc_engine_predictor.sv : two-cycle prediction and reconstruction loop
// -----------------------------------------------------------------------------
module fbc_engine_predictor (
  input  logic        clk,
  input  logic        fetch,
  input  logic [9:0]  value,
  input  logic [9:0]  above,
  input  logic        line_first,
  input  logic [3:0]  fetch_step,
  input  logic        loop_first,
  input  logic        loop_line_first,
  input  logic [3:0]  loop_step,
  input  logic        loop_second,
  input  logic [3:0]  recon_step,
  input  logic        recon_text,
  output logic [9:0]  recon,
  output logic [10:0] residual
);

  // Fetch stage
  logic [9:0]  fetch_half;
  logic [10:0] value_minus_above;
  logic [9:0]  above_left;
  logic [9:0]  fetch_value;
  logic [9:0]  fetch_above;
  logic [9:0]  fetch_above_left;
  logic [11:0] fetch_gradient;
  logic [11:0] fetch_above_term;

  // First loop cycle
  logic        loop_step_nonzero;
  logic [9:0]  loop_half;
  logic        recon_ge_above;
  logic        left_ge_recon;
  logic        left_le_recon;
  logic        left_is_top;
  logic        left_is_bottom;
  logic        recon_above_value;
  logic        recon_above_gradient;
  logic [11:0] recon_term;
  logic [11:0] gradient_term;
  logic [9:0]  gradient_prediction;
  logic [11:0] selected_term;
  logic [9:0]  selected_prediction;

  logic [11:0] loop_term;
  logic [9:0]  loop_prediction;
  logic [9:0]  loop_value;

  // Second loop cycle
  logic [11:0] keep_mask;
  logic [12:0] recon_sum;
  logic [9:0]  recon_clamped;
  logic [10:0] shifted_term;

  // ---------------------------------------------------------------------------
  // Fetch: the terms that do not depend on the left neighbour
  // ---------------------------------------------------------------------------

  // For q >= 1 the quantizer is r = (e + 2^(q-1) - [e < 0]) >>> q, and the
  // loop carries t = e + 2^(q-1) - [e < 0] so that r x 2^q is t with its
  // low q bits cleared.
  assign fetch_half        = (fetch_step != 4'd0) ? 10'(10'd1 << (fetch_step - 4'd1)) : 10'd0;
  assign value_minus_above = {1'b0, value} - {1'b0, above};

  // The pixel above and to the left is the last pixel's above, or the
  // pixel above itself at the start of a line
  assign above_left = line_first ? above : fetch_above;

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_value      <= value;
      fetch_above      <= above;
      fetch_above_left <= above_left;
      fetch_gradient   <= {2'd0, value} - {2'd0, above} + {2'd0, above_left};
      fetch_above_term <= {value_minus_above[10], value_minus_above} + {2'd0, fetch_half}
                        - {11'd0, value_minus_above[10] & (fetch_step != 4'd0)};
    end
  end

  // ---------------------------------------------------------------------------
  // First loop cycle: median prediction, residual and rounding
  // ---------------------------------------------------------------------------

  assign loop_step_nonzero = loop_step != 4'd0;
  assign loop_half         = loop_step_nonzero ? 10'(10'd1 << (loop_step - 4'd1)) : 10'd0;

  assign recon_ge_above = recon >= fetch_above;
  assign left_ge_recon  = fetch_above_left >= recon;
  assign left_le_recon  = fetch_above_left <= recon;
  assign left_is_top    = left_ge_recon & (fetch_above_left >= fetch_above);
  assign left_is_bottom = left_le_recon & (fetch_above_left <= fetch_above);

  assign recon_above_value    = recon > fetch_value;
  assign recon_above_gradient = $signed({2'd0, recon}) > $signed(fetch_gradient);

  assign recon_term          = {2'd0, fetch_value} + {2'd0, loop_half} - {2'd0, recon}
                             - {11'd0, recon_above_value & loop_step_nonzero};
  assign gradient_term       = fetch_gradient + {2'd0, loop_half} - {2'd0, recon}
                             - {11'd0, recon_above_gradient & loop_step_nonzero};
  assign gradient_prediction = recon + fetch_above - fetch_above_left;

  always_comb begin
    if (loop_line_first) begin
      selected_term       = fetch_above_term;
      selected_prediction = fetch_above;
    end else if (left_is_top) begin
      if (recon_ge_above) begin
        selected_term       = fetch_above_term;
        selected_prediction = fetch_above;
      end else begin
        selected_term       = recon_term;
        selected_prediction = recon;
      end
    end else if (left_is_bottom) begin
      if (recon_ge_above) begin
        selected_term       = recon_term;
        selected_prediction = recon;
      end else begin
        selected_term       = fetch_above_term;
        selected_prediction = fetch_above;
      end
    end else begin
      selected_term       = gradient_term;
      selected_prediction = gradient_prediction;
    end
  end

  always_ff @(posedge clk) begin
    if (loop_first) begin
      loop_term       <= selected_term;
      loop_prediction <= selected_prediction;
      loop_value      <= fetch_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Second loop cycle: reconstruction and clamp
  // ---------------------------------------------------------------------------

  assign keep_mask    = 12'hfff << recon_step;
  assign recon_sum    = {3'd0, loop_prediction} + {loop_term[11], loop_term & keep_mask};
  assign shifted_term = 11'($signed(loop_term) >>> recon_step);

  always_comb begin
    if (recon_sum[12]) begin
      recon_clamped = 10'd0;
    end else if (recon_sum[11:10] != 2'd0) begin
      recon_clamped = 10'd1023;
    end else begin
      recon_clamped = recon_sum[9:0];
    end
  end

  // Text pixels reconstruct to their rendered value
  always_ff @(posedge clk) begin
    if (loop_second) begin
      recon    <= recon_text ? loop_value : recon_clamped;
      residual <= shifted_term;
    end
  end

endmodule
