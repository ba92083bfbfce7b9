// -----------------------------------------------------------------------------
// tb_occ_clock_monitor.sv : edge counts and phase widths of a clock
// -----------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_occ_clock_monitor (
  input logic clk,
  input logic measure,
  input logic guard
);

  localparam longint NO_PHASE = 64'd1_000_000_000;

  int unsigned rises;
  int unsigned guard_hits;
  int unsigned unknowns;
  longint      min_high;
  longint      min_low;
  longint      last_rise;

  logic   previous;
  longint phase_start;
  bit     phase_measured;

  initial begin
    rises = 0;
    guard_hits = 0;
    unknowns = 0;
    min_high = NO_PHASE;
    min_low = NO_PHASE;
    last_rise = 0;
    previous = 1'bx;
    phase_start = 0;
    phase_measured = 1'b0;
  end

  // A phase counts only when it starts and ends inside the measured span, so
  // a pulse cut by an excluded mode change is not reported as a full one.
  always @(clk) begin
    if (guard) begin
      guard_hits++;
    end

    if (clk === 1'b1 && previous === 1'b0) begin
      rises++;
      last_rise = $time;
      if (measure && phase_measured && $time - phase_start < min_low) begin
        min_low = $time - phase_start;
      end
    end else if (clk === 1'b0 && previous === 1'b1) begin
      if (measure && phase_measured && $time - phase_start < min_high) begin
        min_high = $time - phase_start;
      end
    end else if (measure) begin
      unknowns++;
    end

    previous = clk;
    phase_start = $time;
    phase_measured = measure;
  end

endmodule
