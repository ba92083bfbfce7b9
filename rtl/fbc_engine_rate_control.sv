// -----------------------------------------------------------------------------
// fbc_engine_rate_control.sv : buffer-model quantizer step of one group
// -----------------------------------------------------------------------------
module fbc_engine_rate_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        start_tag,
  input  logic [12:0] spent,
  input  logic [6:0]  worst,
  input  logic [12:0] allowance,
  input  logic [17:0] model_base,
  input  logic [3:0]  shift,
  input  logic [3:0]  floor,
  output logic        step_valid,
  output logic        step_tag,
  output logic [3:0]  step
);

  logic        first_valid;
  logic        first_tag;
  logic [14:0] slack;
  logic [17:0] fullness;

  logic        second_valid;
  logic        second_tag;
  logic [3:0]  safe_step;
  logic [17:0] model_step;

  logic [14:0] slack_next;
  logic [3:0]  safe_next;
  logic [3:0]  model_clamped;

  // ---------------------------------------------------------------------------
  // Stage 1: room left for this group and the buffer fullness
  // ---------------------------------------------------------------------------

  // slack = B - 25 (G - 1 - g) - 9 - U, with B - 25 (G - 1 - g) - 9 carried
  // in allowance as 7G + 16 + 25g.
  assign slack_next = {2'd0, allowance} - {2'd0, spent} - {8'd0, worst};

  always_ff @(posedge clk) begin
    if (start) begin
      slack     <= slack_next;
      fullness  <= model_base + {5'd0, spent};
      first_tag <= start_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: least safe step and the model's step
  // ---------------------------------------------------------------------------

  // Least q with 8 smax(q) <= slack
  always_comb begin
    if ($signed(slack) >= 15'sd88) begin
      safe_next = 4'd0;
    end else if ($signed(slack) >= 15'sd80) begin
      safe_next = 4'd2;
    end else if ($signed(slack) >= 15'sd72) begin
      safe_next = 4'd3;
    end else if ($signed(slack) >= 15'sd64) begin
      safe_next = 4'd4;
    end else if ($signed(slack) >= 15'sd56) begin
      safe_next = 4'd5;
    end else if ($signed(slack) >= 15'sd48) begin
      safe_next = 4'd6;
    end else if ($signed(slack) >= 15'sd40) begin
      safe_next = 4'd7;
    end else if ($signed(slack) >= 15'sd32) begin
      safe_next = 4'd8;
    end else if ($signed(slack) >= 15'sd24) begin
      safe_next = 4'd9;
    end else begin
      safe_next = 4'd10;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      safe_step  <= safe_next;
      model_step <= 18'($signed(fullness) >>> shift);
      second_tag <= first_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: clamp and choose, left to the caller's register
  // ---------------------------------------------------------------------------

  always_comb begin
    if ($signed(model_step) < $signed({14'd0, floor})) begin
      model_clamped = floor;
    end else if ($signed(model_step) > 18'sd10) begin
      model_clamped = 4'd10;
    end else begin
      model_clamped = model_step[3:0];
    end
  end

  assign step       = (model_clamped > safe_step) ? model_clamped : safe_step;
  assign step_valid = second_valid;
  assign step_tag   = second_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= start;
      second_valid <= first_valid;
    end
  end

  // The step at 10 always fits, so the slack never drops below its need
  assert property (@(posedge clk)
    !rst_n || !first_valid || ($signed(slack) >= 15'sd16));

endmodule
