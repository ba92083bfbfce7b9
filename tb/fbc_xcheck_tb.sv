// -----------------------------------------------------------------------------
// fbc_xcheck_tb.sv : no unknown control output after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module fbc_xcheck_tb;

  localparam int  ENGINES    = fbc_pkg::ENGINE_COUNT;
  localparam real DRIVE_SKEW = 0.1;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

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

  initial begin
    scan_clk = 1'b0;
    #2.9;
    forever #5.0 scan_clk = ~scan_clk;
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

  initial begin
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    occ_two_pulses = 1'b0;
    scan_in        = '0;
    px_valid       = 1'b0;
    px_data        = '0;
    px_sof         = 1'b0;
    px_eol         = 1'b0;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = '0;
    apb_pwdata     = '0;
    px_rst_n       = 1'b1;
    core_rst_n     = 1'b1;
    fm_rst_n       = 1'b1;
    apb_rst_n      = 1'b1;
    #0.01;
    px_rst_n       = 1'b0;
    core_rst_n     = 1'b0;
    fm_rst_n       = 1'b0;
    apb_rst_n      = 1'b0;
  end

  // One grant in four cycles
  int grant_phase;
  initial begin
    fm_grant    = 1'b0;
    grant_phase = 0;
  end
  always @(posedge fm_clk) begin
    grant_phase = (grant_phase + 1) % 4;
    fm_grant <= grant_phase == 0;
  end

  // ---------------------------------------------------------------------------
  // Unknown outputs after the release
  // ---------------------------------------------------------------------------

  bit checking;
  int unknowns;
  int writes;

  initial begin
    checking = 1'b0;
    unknowns = 0;
    writes   = 0;
  end

  function automatic void unknown(input string what);
    unknowns++;
    if (unknowns <= 10) begin
      $display("UNKNOWN at %0.3f ns: %s", $realtime, what);
    end
  endfunction

  always @(posedge px_clk) begin
    if (checking && $isunknown(px_ready)) begin
      unknown("px_ready");
    end
  end

  always @(posedge fm_clk) begin
    if (checking) begin
      if ($isunknown(fm_valid)) begin
        unknown("fm_valid");
      end
      else if (fm_valid && $isunknown({fm_addr, fm_data})) begin
        unknown($sformatf("fm_addr %h or fm_data %h while fm_valid is high", fm_addr, fm_data));
      end
      if (fm_valid === 1'b1 && fm_grant === 1'b1) begin
        writes++;
      end
    end
  end

  always @(posedge apb_clk) begin
    if (checking) begin
      if ($isunknown({apb_pready, apb_irq})) begin
        unknown($sformatf("apb_pready %b or apb_irq %b", apb_pready, apb_irq));
      end
      if (apb_pready === 1'b1 && $isunknown(apb_pslverr)) begin
        unknown("apb_pslverr at the end of a transfer");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    @(posedge apb_clk);
    #(DRIVE_SKEW);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = addr;
    apb_pwdata  = data;
    @(posedge apb_clk);
    #(DRIVE_SKEW);
    apb_penable = 1'b1;
    repeat (8) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) begin
        break;
      end
    end
    #(DRIVE_SKEW);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Smallest frame, known pixels
  task automatic send_frame();
    int width;
    int beats;
    width = 4 * ENGINES;
    beats = width / 2;
    for (int b = 0; b < beats; b++) begin
      px_valid = 1'b1;
      px_data  = {4{10'(b * 37), 10'(512 - b), 10'(b * 11)}};
      px_sof   = b == 0;
      px_eol   = (b + 1) % (width / 4) == 0;
      @(posedge px_clk);
      for (int waited = 0; px_ready !== 1'b1 && waited < 1000; waited++) begin
        @(posedge px_clk);
      end
      if (px_ready !== 1'b1) begin
        unknown("px_ready never rose for the frame's beats");
        break;
      end
      #(DRIVE_SKEW);
    end
    px_valid = 1'b0;
  endtask

  initial begin
    #50.0;
    apb_rst_n = 1'b1;
    #13.0;
    fm_rst_n = 1'b1;
    #3.1;
    core_rst_n = 1'b1;
    #2.3;
    px_rst_n = 1'b1;
    checking = 1'b1;

    // Idle, then one frame
    #500.0;
    apb_write(12'h008, (32'd2 << 16) | 32'(4 * ENGINES));
    apb_write(12'h00C, 32'(ENGINES));
    apb_write(12'h04C, 32'hF);
    apb_write(12'h040, 32'h1);
    send_frame();
    #6000.0;

    if (writes == 0) begin
      unknown("no frame-memory write within 6 us, so fm_addr and fm_data went unchecked");
    end
    verdict();
  end

  initial begin
    #20000.0;
    unknown("watchdog: still running after 20 us");
    verdict();
  end

  task automatic verdict();
    // Verilator goes on past $finish to the end of the task, so the
    // failing branch needs its own else.
    if (unknowns == 0) begin
      $display("%0d writes, no unknown control output", writes);
      $display("XCHECK PASS");
      $finish;
    end
    else begin
      $display("XCHECK FAIL: %0d unknown control outputs", unknowns);
      $fatal(1, "unknown control outputs after reset");
    end
  endtask

endmodule
