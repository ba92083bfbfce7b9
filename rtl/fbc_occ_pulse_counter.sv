// -----------------------------------------------------------------------------
// fbc_occ_pulse_counter.sv : capture pulse count on the PLL clock
// -----------------------------------------------------------------------------

module fbc_occ_pulse_counter (
  input  logic pll_clk,
  input  logic clear_n,
  input  logic scan_en,
  input  logic two_pulses,
  output logic gate_enable
);

  logic       scan_enable_sync;
  logic       scan_enable_delayed;
  logic       capture_start;
  logic [1:0] pulses_left;

  // scan_en fall detect
  fbc_sync #(
    .WIDTH (1)
  ) u_scan_enable_sync (
    .clk   (pll_clk),
    .rst_n (clear_n),
    .d     (scan_en),
    .q     (scan_enable_sync)
  );

  always_ff @(posedge pll_clk or negedge clear_n) begin
    if (!clear_n) begin
      scan_enable_delayed <= 1'b0;
    end else begin
      scan_enable_delayed <= scan_enable_sync;
    end
  end

  assign capture_start = scan_enable_delayed & ~scan_enable_sync;

  // Pulse count
  // Bit 0 opens the gate for the next PLL edge and bit 1 holds the second
  // pulse. two_pulses is a static pin and is sampled without a synchronizer.
  always_ff @(posedge pll_clk or negedge clear_n) begin
    if (!clear_n) begin
      pulses_left <= 2'b00;
    end else if (capture_start) begin
      pulses_left <= {two_pulses, 1'b1};
    end else begin
      pulses_left <= {1'b0, pulses_left[1]};
    end
  end

  assign gate_enable = pulses_left[0];

endmodule
