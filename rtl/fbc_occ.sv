// -----------------------------------------------------------------------------
// fbc_occ.sv : on-chip clock controller for capture pulses
// -----------------------------------------------------------------------------

module fbc_occ (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic two_pulses,
  input  logic rst_n,
  output logic clk_out
);

  logic clear_n;
  logic gate_enable;
  logic pulse_clock;
  logic scan_en_n;
  logic test_clock;
  logic func_stop_request;
  logic func_stop_sync;
  logic func_enable;
  logic test_start_request;
  logic test_start_sync;
  logic test_enable;

  // Control flop clear
  // The pin reset clears these flops directly, because the reset synchronizer
  // of the domain needs the clock that they pass. test_mode holds it off.
  assign clear_n = rst_n | test_mode;

  // PLL pulse gate
  fbc_occ_pulse_counter u_pulse_counter (
    .pll_clk     (pll_clk),
    .clear_n     (clear_n),
    .scan_en     (scan_en),
    .two_pulses  (two_pulses),
    .gate_enable (gate_enable)
  );

  fbc_clock_gate u_pulse_gate (
    .clk         (pll_clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gclk        (pulse_clock)
  );

  // Shift and capture select
  // scan_en changes only while scan_clk is held low and the pulse gate is
  // closed, so this plain AO22 cannot cut a pulse.
  INVx1_ASAP7_75t_R u_scan_select_inv (
    .Y (scan_en_n),
    .A (scan_en)
  );

  AO22x1_ASAP7_75t_R u_scan_mux (
    .Y  (test_clock),
    .A1 (scan_clk),
    .A2 (scan_en),
    .B1 (pulse_clock),
    .B2 (scan_en_n)
  );

  // Mode switch, PLL side
  assign func_stop_request = test_mode | test_enable;

  fbc_sync #(
    .WIDTH (1)
  ) u_func_stop_sync (
    .clk   (pll_clk),
    .rst_n (clear_n),
    .d     (func_stop_request),
    .q     (func_stop_sync)
  );

  // func_enable has no clear of its own. A pin reset clears the synchronizer,
  // so the PLL branch opens on the next falling PLL edge and never cuts a pulse.
  always_ff @(negedge pll_clk) begin
    func_enable <= ~func_stop_sync;
  end

  // Mode switch, test side
  assign test_start_request = test_mode & ~func_enable;

  fbc_sync #(
    .WIDTH (1)
  ) u_test_start_sync (
    .clk   (test_clock),
    .rst_n (clear_n),
    .d     (test_start_request),
    .q     (test_start_sync)
  );

  always_ff @(negedge test_clock or negedge clear_n) begin
    if (!clear_n) begin
      test_enable <= 1'b0;
    end else begin
      test_enable <= test_start_sync;
    end
  end

  // Clock output
  // In functional mode the PLL clock passes through this single cell.
  AO22x2_ASAP7_75t_R u_mode_switch (
    .Y  (clk_out),
    .A1 (pll_clk),
    .A2 (func_enable),
    .B1 (test_clock),
    .B2 (test_enable)
  );

endmodule
