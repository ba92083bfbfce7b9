// -----------------------------------------------------------------------------
// tb_occ.sv : capture pulse testbench for both OCCs and clock muxes
// -----------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_occ;

  // ---------------------------------------------------------------------------
  // Clocks and tester timing (ps)
  // ---------------------------------------------------------------------------
  localparam int CORE_HALF     = 588;
  localparam int FM_HALF       = 500;
  localparam int PX_HALF       = 1667;
  localparam int APB_HALF      = 5000;
  localparam int CORE_START    = 137;
  localparam int FM_START      = 0;
  localparam int PX_START      = 411;
  localparam int APB_START     = 2903;

  localparam int TESTER_CYCLE  = 10000;
  localparam int SCAN_FALL     = 5000;
  localparam int SCAN_EN_EDGE  = 7500;
  localparam int GUARD         = 2500;
  localparam int PREAMBLE      = 4;
  localparam int SHIFT_CYCLES  = 8;
  localparam int CAPTURES      = 16;
  localparam int RESET_CYCLES  = 2;

  // The narrowest phase allowed anywhere is the high phase of fm_clk.
  localparam longint MIN_PHASE = 500;
  localparam longint NO_PHASE  = 64'd1_000_000_000;

  localparam int ALIGN_NONE      = 0;
  localparam int ALIGN_CORE_RISE = 1;
  localparam int ALIGN_CORE_FALL = 2;
  localparam int ALIGN_FM_RISE   = 3;
  localparam int ALIGN_FM_FALL   = 4;

  localparam int CORE = 0;
  localparam int FM   = 1;
  localparam int PX   = 2;
  localparam int APB  = 3;

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  logic core_pll = 1'b0;
  logic fm_pll = 1'b0;
  logic px_pin = 1'b0;
  logic apb_pin = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic occ_two_pulses = 1'b0;
  logic core_rst_n = 1'b0;
  logic fm_rst_n = 1'b0;
  logic px_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  logic guard = 1'b0;
  logic measure_occ = 1'b0;
  logic measure_mux = 1'b0;
  logic check_functional = 1'b0;
  logic check_test_resets = 1'b0;

  logic core_clk;
  logic fm_clk;
  logic px_clk;
  logic apb_clk;
  logic core_rst_sync_n;
  logic fm_rst_sync_n;
  logic px_rst_sync_n;
  logic apb_rst_sync_n;

  initial begin
    #(CORE_START);
    forever #(CORE_HALF) core_pll = ~core_pll;
  end

  initial begin
    #(FM_START);
    forever #(FM_HALF) fm_pll = ~fm_pll;
  end

  initial begin
    #(PX_START);
    forever #(PX_HALF) px_pin = ~px_pin;
  end

  initial begin
    #(APB_START);
    forever #(APB_HALF) apb_pin = ~apb_pin;
  end

  // ---------------------------------------------------------------------------
  // Clocking units as the top connects them
  // ---------------------------------------------------------------------------
  fbc_occ u_core_occ (
    .pll_clk    (core_pll),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .two_pulses (occ_two_pulses),
    .rst_n      (core_rst_n),
    .clk_out    (core_clk)
  );

  fbc_occ u_fm_occ (
    .pll_clk    (fm_pll),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .two_pulses (occ_two_pulses),
    .rst_n      (fm_rst_n),
    .clk_out    (fm_clk)
  );

  fbc_clock_mux u_px_clock_mux (
    .func_clk  (px_pin),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (px_clk)
  );

  fbc_clock_mux u_apb_clock_mux (
    .func_clk  (apb_pin),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clk)
  );

  fbc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  fbc_reset_sync u_fm_reset_sync (
    .clk       (fm_clk),
    .rst_in_n  (fm_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fm_rst_sync_n)
  );

  fbc_reset_sync u_px_reset_sync (
    .clk       (px_clk),
    .rst_in_n  (px_rst_n),
    .test_mode (test_mode),
    .rst_out_n (px_rst_sync_n)
  );

  fbc_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------
  tb_occ_clock_monitor u_monitor_core (
    .clk     (core_clk),
    .measure (measure_occ),
    .guard   (guard)
  );

  tb_occ_clock_monitor u_monitor_fm (
    .clk     (fm_clk),
    .measure (measure_occ),
    .guard   (guard)
  );

  tb_occ_clock_monitor u_monitor_px (
    .clk     (px_clk),
    .measure (measure_mux),
    .guard   (guard)
  );

  tb_occ_clock_monitor u_monitor_apb (
    .clk     (apb_clk),
    .measure (measure_mux),
    .guard   (guard)
  );

  int unsigned pulse_errors [4];
  int unsigned shift_errors;
  int unsigned functional_errors;
  int unsigned reset_errors;
  int unsigned captures_run;
  int unsigned edge_rises [4];
  longint      edge_time;
  int unsigned release_start [4];
  logic [3:0]  released;
  int          offset;
  int          pattern_align;
  logic        passed;
  longint      narrowest;
  longint      monitor_high;
  longint      monitor_low;

  function automatic int unsigned rises_of(input int domain);
    case (domain)
      CORE:    return u_monitor_core.rises;
      FM:      return u_monitor_fm.rises;
      PX:      return u_monitor_px.rises;
      default: return u_monitor_apb.rises;
    endcase
  endfunction

  function automatic longint min_high_of(input int domain);
    case (domain)
      CORE:    return u_monitor_core.min_high;
      FM:      return u_monitor_fm.min_high;
      PX:      return u_monitor_px.min_high;
      default: return u_monitor_apb.min_high;
    endcase
  endfunction

  function automatic longint min_low_of(input int domain);
    case (domain)
      CORE:    return u_monitor_core.min_low;
      FM:      return u_monitor_fm.min_low;
      PX:      return u_monitor_px.min_low;
      default: return u_monitor_apb.min_low;
    endcase
  endfunction

  function automatic int unsigned guard_hits_of(input int domain);
    case (domain)
      CORE:    return u_monitor_core.guard_hits;
      FM:      return u_monitor_fm.guard_hits;
      PX:      return u_monitor_px.guard_hits;
      default: return u_monitor_apb.guard_hits;
    endcase
  endfunction

  function automatic int unsigned unknowns_of(input int domain);
    case (domain)
      CORE:    return u_monitor_core.unknowns;
      FM:      return u_monitor_fm.unknowns;
      PX:      return u_monitor_px.unknowns;
      default: return u_monitor_apb.unknowns;
    endcase
  endfunction

  // A clock output never has a phase shorter than its own source gives.
  function automatic longint half_period_of(input int domain);
    case (domain)
      CORE:    return longint'(CORE_HALF);
      FM:      return longint'(FM_HALF);
      PX:      return longint'(PX_HALF);
      default: return longint'(APB_HALF);
    endcase
  endfunction

  function automatic string align_name(input int align);
    case (align)
      ALIGN_CORE_RISE: return "core rise";
      ALIGN_CORE_FALL: return "core fall";
      ALIGN_FM_RISE:   return "fm rise";
      ALIGN_FM_FALL:   return "fm fall";
      default:         return "free";
    endcase
  endfunction

  function automatic string name_of(input int domain);
    case (domain)
      CORE:    return "core";
      FM:      return "fm";
      PX:      return "px";
      default: return "apb";
    endcase
  endfunction

  // Functional pass-through
  always @(core_pll) begin
    if (check_functional) begin
      #1;
      if (core_clk !== core_pll) begin
        functional_errors++;
        $display("ERROR core_clk differs from its source in functional mode at %0t ps", $time);
      end
    end
  end

  always @(fm_pll) begin
    if (check_functional) begin
      #1;
      if (fm_clk !== fm_pll) begin
        functional_errors++;
        $display("ERROR fm_clk differs from its source in functional mode at %0t ps", $time);
      end
    end
  end

  always @(px_pin) begin
    if (check_functional) begin
      #1;
      if (px_clk !== px_pin) begin
        functional_errors++;
        $display("ERROR px_clk differs from its source in functional mode at %0t ps", $time);
      end
    end
  end

  always @(apb_pin) begin
    if (check_functional) begin
      #1;
      if (apb_clk !== apb_pin) begin
        functional_errors++;
        $display("ERROR apb_clk differs from its source in functional mode at %0t ps", $time);
      end
    end
  end

  // Reset bypass in test mode
  always @(core_rst_sync_n or fm_rst_sync_n or px_rst_sync_n or apb_rst_sync_n) begin
    if (check_test_resets) begin
      if ({core_rst_sync_n, fm_rst_sync_n, px_rst_sync_n, apb_rst_sync_n} !== 4'b1111) begin
        reset_errors++;
        $display("ERROR reset synchronizer output low in test mode at %0t ps", $time);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tester steps
  // ---------------------------------------------------------------------------
  task automatic tester_cycle(input logic pulse);
    scan_clk = pulse;
    #(SCAN_FALL);
    scan_clk = 1'b0;
    #(TESTER_CYCLE - SCAN_FALL);
  endtask

  // scan_en changes in the low phase of an idle cycle, and the next cycle is
  // idle too. An aligned edge waits for the named PLL edge.
  task automatic scan_enable_edge(input logic value, input int align);
    #(SCAN_EN_EDGE - GUARD);
    guard = 1'b1;
    #(GUARD);
    case (align)
      ALIGN_CORE_RISE: @(posedge core_pll);
      ALIGN_CORE_FALL: @(negedge core_pll);
      ALIGN_FM_RISE:   @(posedge fm_pll);
      ALIGN_FM_FALL:   @(negedge fm_pll);
      default:         ;
    endcase
    scan_en = value;
    edge_time = $time;
    for (int domain = 0; domain < 4; domain++) begin
      edge_rises[domain] = rises_of(domain);
    end
    #(GUARD);
    guard = 1'b0;
    #(TESTER_CYCLE - SCAN_EN_EDGE - GUARD);
    tester_cycle(1'b0);
  endtask

  task automatic shift(input int cycles);
    int unsigned start_rises [4];
    for (int domain = 0; domain < 4; domain++) begin
      start_rises[domain] = rises_of(domain);
    end
    repeat (cycles) begin
      tester_cycle(1'b1);
    end
    for (int domain = 0; domain < 4; domain++) begin
      if (rises_of(domain) - start_rises[domain] != cycles) begin
        shift_errors++;
        $display("ERROR shift at %0t ps: %s clock gave %0d edges, expected %0d",
                 $time, name_of(domain), rises_of(domain) - start_rises[domain], cycles);
      end
    end
  endtask

  task automatic capture(input int index, input int align);
    int unsigned start_rises [4];
    int unsigned expected [4];
    int unsigned seen;
    longint      fall_time;
    expected[CORE] = occ_two_pulses ? 2 : 1;
    expected[FM] = occ_two_pulses ? 2 : 1;
    expected[PX] = 1;
    expected[APB] = 1;
    scan_enable_edge(1'b0, align);
    start_rises = edge_rises;
    fall_time = edge_time;
    tester_cycle(1'b1);
    scan_enable_edge(1'b1, ALIGN_NONE);
    for (int domain = 0; domain < 4; domain++) begin
      seen = edge_rises[domain] - start_rises[domain];
      if (seen != expected[domain]) begin
        pulse_errors[domain]++;
        $display("ERROR capture %0d (two_pulses %0b, scan_en edge %s): %s clock gave %0d pulses, expected %0d",
                 index, occ_two_pulses, align_name(align), name_of(domain), seen, expected[domain]);
      end
    end
    $display("capture %0d two_pulses %0b scan_en edge %s: core %0d pulses, last %0d ps after scan_en; fm %0d pulses, last %0d ps; px %0d; apb %0d",
             index, occ_two_pulses, align_name(align),
             edge_rises[CORE] - start_rises[CORE], u_monitor_core.last_rise - fall_time,
             edge_rises[FM] - start_rises[FM], u_monitor_fm.last_rise - fall_time,
             edge_rises[PX] - start_rises[PX], edge_rises[APB] - start_rises[APB]);
    captures_run++;
  endtask

  task automatic set_pin_resets(input logic value);
    core_rst_n = value;
    fm_rst_n = value;
    px_rst_n = value;
    apb_rst_n = value;
  endtask

  // Synchronizer outputs fall at once and rise on the second clock edge.
  task automatic assert_resets();
    set_pin_resets(1'b0);
    #1;
    if ({core_rst_sync_n, fm_rst_sync_n, px_rst_sync_n, apb_rst_sync_n} !== 4'b0000) begin
      reset_errors++;
      $display("ERROR reset synchronizer output not asserted at %0t ps", $time);
    end
  endtask

  task automatic release_resets();
    for (int domain = 0; domain < 4; domain++) begin
      release_start[domain] = rises_of(domain);
    end
    released = 4'b0000;
    set_pin_resets(1'b1);
    fork
      begin
        @(posedge core_rst_sync_n);
        released[CORE] = (rises_of(CORE) - release_start[CORE] == RESET_CYCLES);
      end
      begin
        @(posedge fm_rst_sync_n);
        released[FM] = (rises_of(FM) - release_start[FM] == RESET_CYCLES);
      end
      begin
        @(posedge px_rst_sync_n);
        released[PX] = (rises_of(PX) - release_start[PX] == RESET_CYCLES);
      end
      begin
        @(posedge apb_rst_sync_n);
        released[APB] = (rises_of(APB) - release_start[APB] == RESET_CYCLES);
      end
    join_none
    #(4 * TESTER_CYCLE);
    disable fork;
    if (released !== 4'b1111) begin
      reset_errors++;
      $display("ERROR reset release at %0t ps: domains released on edge two %b (apb px fm core)",
               $time, released);
    end
  endtask

  // The tester holds scan_en high while test_mode changes.
  task automatic test_entry();
    #(SCAN_EN_EDGE);
    check_functional = 1'b0;
    measure_mux = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(TESTER_CYCLE - SCAN_EN_EDGE);
    tester_cycle(1'b0);
    repeat (PREAMBLE) begin
      tester_cycle(1'b1);
    end
    measure_mux = 1'b1;
    check_test_resets = 1'b1;
  endtask

  task automatic run_patterns(input int first, input int count);
    for (int index = first; index < first + count; index++) begin
      offset = (index * 379) % (2 * CORE_HALF);
      if (offset > 0) begin
        #(offset);
      end
      occ_two_pulses = index[0];
      shift(SHIFT_CYCLES);
      case (index % 6)
        1:       pattern_align = ALIGN_CORE_RISE;
        2:       pattern_align = ALIGN_FM_RISE;
        3:       pattern_align = ALIGN_CORE_FALL;
        4:       pattern_align = ALIGN_FM_FALL;
        default: pattern_align = ALIGN_NONE;
      endcase
      capture(index, pattern_align);
    end
    shift(SHIFT_CYCLES);
  endtask

  // Normal exit: scan_clk keeps running until the OCCs are back on the PLL.
  task automatic test_exit_clocked();
    #(SCAN_EN_EDGE);
    check_test_resets = 1'b0;
    measure_mux = 1'b0;
    test_mode = 1'b0;
    #(TESTER_CYCLE - SCAN_EN_EDGE);
    repeat (PREAMBLE) begin
      tester_cycle(1'b1);
    end
    #(SCAN_EN_EDGE);
    scan_en = 1'b0;
    check_functional = 1'b1;
    measure_mux = 1'b1;
    #2003;
    assert_resets();
    #20000;
    release_resets();
  endtask

  // Exit with the pin resets already low: test_mode falling lets the clears
  // act, and each OCC returns to its PLL on the next falling PLL edge.
  task automatic test_exit_by_reset();
    #(SCAN_EN_EDGE);
    set_pin_resets(1'b0);
    #(TESTER_CYCLE);
    check_test_resets = 1'b0;
    measure_mux = 1'b0;
    test_mode = 1'b0;
    #1;
    if ({core_rst_sync_n, fm_rst_sync_n, px_rst_sync_n, apb_rst_sync_n} !== 4'b0000) begin
      reset_errors++;
      $display("ERROR reset synchronizer output not asserted at %0t ps", $time);
    end
    #(TESTER_CYCLE - SCAN_EN_EDGE - 1);
    #(SCAN_EN_EDGE);
    scan_en = 1'b0;
    #2000;
    check_functional = 1'b1;
    measure_mux = 1'b1;
    #20003;
    release_resets();
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    for (int domain = 0; domain < 4; domain++) begin
      pulse_errors[domain] = 0;
    end
    shift_errors = 0;
    functional_errors = 0;
    reset_errors = 0;
    captures_run = 0;

    // Functional reset and run
    // The PLL branch of each OCC opens on the first falling PLL edge.
    #2000;
    measure_occ = 1'b1;
    measure_mux = 1'b1;
    check_functional = 1'b1;
    #18003;
    assert_resets();
    release_resets();
    #20000;
    scan_en = 1'b1;
    #20000;
    scan_en = 1'b0;
    #30000;

    // First test session, pin resets toggled in test mode
    test_entry();
    run_patterns(0, 3);
    set_pin_resets(1'b0);
    run_patterns(3, 3);
    set_pin_resets(1'b1);
    run_patterns(6, 6);
    test_exit_clocked();
    #40000;

    // Second test session, left through the pin resets
    test_entry();
    run_patterns(12, CAPTURES - 12);
    test_exit_by_reset();
    #40000;

    // Figures
    passed = (captures_run == CAPTURES);
    narrowest = NO_PHASE;
    $display("FIGURE occ_captures %0d", captures_run);
    for (int domain = 0; domain < 4; domain++) begin
      monitor_high = min_high_of(domain);
      monitor_low = min_low_of(domain);
      $display("FIGURE occ_%s_pulses_ok %0d", name_of(domain), pulse_errors[domain] == 0);
      $display("FIGURE occ_%s_edge_quiet_ok %0d", name_of(domain), guard_hits_of(domain) == 0);
      $display("FIGURE occ_%s_min_high_ps %0d", name_of(domain), monitor_high);
      $display("FIGURE occ_%s_min_low_ps %0d", name_of(domain), monitor_low);
      $display("FIGURE occ_%s_phases_ok %0d", name_of(domain),
               monitor_high >= half_period_of(domain) && monitor_low >= half_period_of(domain));
      passed &= (pulse_errors[domain] == 0);
      passed &= (guard_hits_of(domain) == 0);
      passed &= (monitor_high >= half_period_of(domain));
      passed &= (monitor_low >= half_period_of(domain));
      passed &= (unknowns_of(domain) == 0);
      narrowest = (monitor_high < narrowest) ? monitor_high : narrowest;
      narrowest = (monitor_low < narrowest) ? monitor_low : narrowest;
    end
    $display("FIGURE occ_min_phase_ok %0d", narrowest >= MIN_PHASE);
    $display("FIGURE occ_shift_pulses_ok %0d", shift_errors == 0);
    $display("FIGURE occ_functional_ok %0d", functional_errors == 0);
    $display("FIGURE occ_reset_sync_ok %0d", reset_errors == 0);
    $display("FIGURE occ_unknown_edges %0d",
             unknowns_of(CORE) + unknowns_of(FM) + unknowns_of(PX) + unknowns_of(APB));
    passed &= (narrowest >= MIN_PHASE);
    passed &= (shift_errors == 0);
    passed &= (functional_errors == 0);
    passed &= (reset_errors == 0);

    if (passed) begin
      $display("OCC PASS");
    end else begin
      $error("OCC checks failed");
      $display("OCC FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5_000_000;
    $error("OCC simulation did not finish");
    $display("OCC FAIL");
    $finish;
  end

endmodule
