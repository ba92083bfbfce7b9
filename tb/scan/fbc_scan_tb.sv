// -----------------------------------------------------------------------------
// fbc_scan_tb.sv : scan shift through every chain of the netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module fbc_scan_tb;

  localparam int  CHAINS      = 16;
  localparam real CYCLE       = 10.0;
  localparam real INPUT_TIME  = 2.0;
  localparam real CLOCK_FALL  = 5.0;
  localparam real CONTROL     = 7.5;
  localparam real STROBE_TIME = 8.0;
  localparam int  PREAMBLE    = 4;
  localparam int  RESET_PULSE = 100;
  localparam int  REPORTED    = 10;
  localparam int  MATCHED     = 64;

  // ---------------------------------------------------------------------------
  // PLL and port clocks
  // ---------------------------------------------------------------------------

  // The PLLs run through the whole test, as the tester protocol requires, so
  // that a leak of either one through its OCC corrupts the shift.
  logic core_clk;
  logic fm_clk;
  logic px_clk;
  logic apb_clk;
  logic scan_clk;

  initial begin
    core_clk = 1'b0;
    #0.1;
    forever #0.588 core_clk = ~core_clk;
  end

  initial begin
    fm_clk = 1'b0;
    #0.23;
    forever #0.5 fm_clk = ~fm_clk;
  end

  initial begin
    px_clk = 1'b0;
    #0.37;
    forever begin
      px_clk = 1'b1;
      #1.666;
      px_clk = 1'b0;
      #1.667;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #0.61;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         px_valid;
  logic [119:0] px_data;
  logic         px_sof;
  logic         px_eol;
  logic         px_ready;
  logic         fm_valid;
  logic [23:0]  fm_addr;
  logic [63:0]  fm_data;
  logic         fm_grant;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         test_mode;
  logic         scan_en;
  logic         occ_two_pulses;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         px_rst_n;
  logic         core_rst_n;
  logic         fm_rst_n;
  logic         apb_rst_n;

  capricorn_fbc dut (.*);

  // ---------------------------------------------------------------------------
  // Chain lengths and inversion
  // ---------------------------------------------------------------------------

  int lengths[CHAINS];
  bit inverts[CHAINS];
  int longest;

  task automatic read_chains();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int invert;
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), lengths[chain])
          || !$value$plusargs($sformatf("scan_invert_%0d=%%d", chain), invert)) begin
        $display("SCAN FAIL: no length or inversion given for chain %0d", chain);
        $fatal(1, "missing chain description");
      end
      if (lengths[chain] < 1) begin
        $display("SCAN FAIL: chain %0d has length %0d", chain, lengths[chain]);
        $fatal(1, "bad chain description");
      end
      inverts[chain] = invert[0];
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tester cycles
  // ---------------------------------------------------------------------------

  // One tester cycle: pulse at 0 ns, inputs at 2 ns, clock low at 5 ns and
  // scan_en and test_mode at 7.5 ns.
  task automatic tester_cycle(input bit pulse, input logic [15:0] data,
                              input logic next_test_mode, input logic next_scan_en);
    scan_clk = pulse;
    #(INPUT_TIME);
    scan_in = data;
    #(CLOCK_FALL - INPUT_TIME);
    scan_clk = 1'b0;
    #(CONTROL - CLOCK_FALL);
    test_mode = next_test_mode;
    scan_en   = next_scan_en;
    #(CYCLE - CONTROL);
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus and check
  // ---------------------------------------------------------------------------

  // Every chain takes a flush of 0011 as long as the longest chain, then
  // random bits for twice as long, so that a whole chain of random bits is
  // checked at the output. Each strobe from the chain's length on is checked.
  bit   stream[CHAINS][];
  logic seen[CHAINS][];
  int   errors[CHAINS];
  int   checked[CHAINS];
  int   reported;

  task automatic make_streams(output int shifts);
    int flush;
    flush  = longest;
    shifts = 3 * longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[shifts];
      seen[chain]   = new[shifts];
      for (int bit_index = 0; bit_index < shifts; bit_index++) begin
        if (bit_index < flush) begin
          stream[chain][bit_index] = bit_index % 4 >= 2;
        end
        else begin
          stream[chain][bit_index] = $urandom_range(1);
        end
      end
    end
  endtask

  task automatic strobe(input int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      seen[chain][shift] = scan_out[chain];
      if (shift < lengths[chain]) begin
        continue;
      end
      expected = stream[chain][shift - lengths[chain]] ^ inverts[chain];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        errors[chain]++;
        reported++;
        if (reported <= REPORTED) begin
          $display("MISMATCH chain %0d shift %0d: scan_out %b, expected %b (scan_in of shift %0d)",
                   chain, shift, scan_out[chain], expected, shift - lengths[chain]);
        end
      end
    end
  endtask

  // Source chain, shift count and polarity at which a failing chain's
  // output matches some chain's random bits, to tell a wrong length or a
  // crossed chain from a break.
  function automatic string observed_source(input int chain, input int shifts);
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 1; delay + longest + MATCHED <= shifts; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit matched;
          matched = 1'b1;
          for (int bit_index = longest; bit_index + delay < shifts && bit_index < 2 * longest; bit_index++) begin
            if (seen[chain][bit_index + delay] !== (stream[source][bit_index] ^ polarity[0])) begin
              matched = 1'b0;
              break;
            end
          end
          if (matched) begin
            return $sformatf("scan_in[%0d] comes out after %0d shifts%s", source, delay,
                             polarity ? ", inverted" : "");
          end
        end
      end
    end
    return "no scan input comes out";
  endfunction

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  initial begin
    int shifts;
    int failed;

    scan_clk       = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    occ_two_pulses = 1'b0;
    scan_in        = '0;
    px_valid       = 1'b0;
    px_data        = '0;
    px_sof         = 1'b0;
    px_eol         = 1'b0;
    fm_grant       = 1'b0;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = '0;
    apb_pwdata     = '0;
    px_rst_n       = 1'b0;
    core_rst_n     = 1'b0;
    fm_rst_n       = 1'b0;
    apb_rst_n      = 1'b0;
    reported       = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain]  = 0;
      checked[chain] = 0;
    end

    read_chains();
    make_streams(shifts);

    // Functional reset, so that both OCCs start on their PLLs
    #50.0;
    px_rst_n   = 1'b1;
    core_rst_n = 1'b1;
    fm_rst_n   = 1'b1;
    apb_rst_n  = 1'b1;
    repeat (10) tester_cycle(1'b0, '0, 1'b0, 1'b0);

    // Test entry and preamble
    tester_cycle(1'b0, '0, 1'b1, 1'b1);
    tester_cycle(1'b0, '0, 1'b1, 1'b1);
    repeat (PREAMBLE) tester_cycle(1'b1, '0, 1'b1, 1'b1);

    // Shift, with the pin resets held low for a stretch of the random part,
    // which test mode must ignore
    for (int shift = 0; shift < shifts; shift++) begin
      logic [15:0] data;
      for (int chain = 0; chain < CHAINS; chain++) begin
        data[chain] = stream[chain][shift];
      end
      if (shift == longest + longest / 2) begin
        {px_rst_n, core_rst_n, fm_rst_n, apb_rst_n} = '0;
      end
      if (shift == longest + longest / 2 + RESET_PULSE) begin
        {px_rst_n, core_rst_n, fm_rst_n, apb_rst_n} = '1;
      end
      fork
        tester_cycle(1'b1, data, 1'b1, 1'b1);
        begin
          #(STROBE_TIME);
          strobe(shift);
        end
      join
    end

    // Results by chain
    failed = 0;
    $display("chain  length  invert  checked  errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %6d  %7d  %6d", chain, lengths[chain], int'(inverts[chain]),
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != shifts - lengths[chain]) begin
        failed++;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        $display("chain %0d: %s, expected scan_in[%0d] after %0d", chain,
                 observed_source(chain, shifts), chain, lengths[chain]);
      end
    end

    if (failed == 0) begin
      $display("%0d shifts on %0d chains, every bit as expected", shifts, CHAINS);
      $display("SCAN PASS");
      $finish;
    end
    else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift mismatch");
    end
  end

  initial begin
    #200000.0;
    $display("SCAN FAIL: watchdog at 200 us");
    $fatal(1, "watchdog");
  end

endmodule
