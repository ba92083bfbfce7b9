// -----------------------------------------------------------------------------
// fbc_idle_tb.sv : idle interval of the routed netlist for power
// -----------------------------------------------------------------------------

`timescale 1ps/1ps

module fbc_idle_tb;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // core_clk's half period follows the level: +core_period_ps=N (1176 for
  // the 850 MHz levels, 1000 for the speed grade), and the run stops
  // without it.
  int          core_half_ps;
  localparam int FM_HALF_PS   = 500;
  localparam int APB_HALF_PS  = 5000;
  localparam int PX_HIGH_PS   = 1667;
  localparam int PX_LOW_PS    = 1666;

  // Inputs change this long after the edge that samples them
  localparam int DRIVE_DELAY_PS = 100;

  logic core_clk;
  logic fm_clk;
  logic apb_clk;
  logic px_clk;
  logic scan_clk;
  bit   px_running;

  initial begin
    int period_ps;
    if (!$value$plusargs("core_period_ps=%d", period_ps) || period_ps < 2) begin
      $display("IDLE FAIL: no +core_period_ps");
      $fatal(1, "no +core_period_ps");
    end
    core_half_ps = period_ps / 2;
    core_clk   = 1'b0;
    fm_clk     = 1'b0;
    apb_clk    = 1'b0;
    px_clk     = 1'b0;
    scan_clk   = 1'b0;
    px_running = 1'b1;
  end

  always #(core_half_ps) core_clk = ~core_clk;
  always #(FM_HALF_PS)   fm_clk   = ~fm_clk;
  always #(APB_HALF_PS)  apb_clk  = ~apb_clk;

  // The pixel clock stops low after the cycle in which px_running clears
  initial begin
    while (px_running) begin
      #(PX_LOW_PS)  px_clk = 1'b1;
      #(PX_HIGH_PS) px_clk = 1'b0;
    end
  end

  // ===========================================================================
  // Block
  // ===========================================================================

  logic         px_rst_n;
  logic         core_rst_n;
  logic         fm_rst_n;
  logic         apb_rst_n;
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

  capricorn_fbc u_dut (
    .core_clk       (core_clk),
    .fm_clk         (fm_clk),
    .px_clk         (px_clk),
    .apb_clk        (apb_clk),
    .scan_clk       (scan_clk),
    .px_rst_n       (px_rst_n),
    .core_rst_n     (core_rst_n),
    .fm_rst_n       (fm_rst_n),
    .apb_rst_n      (apb_rst_n),
    .px_valid       (px_valid),
    .px_data        (px_data),
    .px_sof         (px_sof),
    .px_eol         (px_eol),
    .px_ready       (px_ready),
    .fm_valid       (fm_valid),
    .fm_addr        (fm_addr),
    .fm_data        (fm_data),
    .fm_grant       (fm_grant),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .occ_two_pulses (occ_two_pulses),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // APB master
  // ===========================================================================

  // Setup phase, then the access phase until apb_pready. The block answers
  // in the second access cycle, so a transfer that takes longer than a few
  // cycles ends the run.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    int cycles;

    @(posedge apb_clk);
    #(DRIVE_DELAY_PS);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;

    @(posedge apb_clk);
    #(DRIVE_DELAY_PS);
    apb_penable = 1'b1;

    cycles = 0;
    do begin
      @(posedge apb_clk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 8);
    if (apb_pready !== 1'b1) begin
      $fatal(1, "APB transfer at 0x%03h never completed", address);
    end
    if (apb_pslverr !== 1'b0) begin
      $fatal(1, "APB transfer at 0x%03h ended with pslverr %b", address, apb_pslverr);
    end
    rdata = apb_prdata;

    #(DRIVE_DELAY_PS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'h0, data);
  endtask

  // ===========================================================================
  // Registers
  // ===========================================================================

  localparam logic [11:0] ID_ADDRESS         = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS       = 12'h004;
  localparam logic [11:0] FRAME_SIZE_ADDRESS = 12'h008;
  localparam logic [11:0] LINE_PITCH_ADDRESS = 12'h00C;
  localparam logic [11:0] BASE0_ADDRESS      = 12'h010;
  localparam logic [11:0] BASE1_ADDRESS      = 12'h014;
  localparam logic [11:0] COMMIT_ADDRESS     = 12'h040;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h044;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h04C;

  localparam logic [31:0] ID_VALUE = 32'h4642_4301;

  // Full panel, three slice lines of 120 words a row, two buffers
  localparam int          FRAME_WIDTH  = 2880;
  localparam int          FRAME_HEIGHT = 1800;
  localparam logic [31:0] FRAME_SIZE   = (32'(FRAME_HEIGHT) << 16) | 32'(FRAME_WIDTH);
  localparam logic [31:0] LINE_PITCH   = 32'd360;
  localparam logic [31:0] BASE0        = 32'h00_0000;
  localparam logic [31:0] BASE1        = 32'h0A_0000;
  localparam logic [31:0] CTRL         = 32'h3;
  localparam logic [31:0] IRQ_ENABLE   = 32'h1;

  task automatic configure();
    logic [31:0] value;
    int          polls;

    apb_read(ID_ADDRESS, value);
    if (value !== ID_VALUE) begin
      $fatal(1, "ID reads 0x%08h, expected 0x%08h", value, ID_VALUE);
    end

    apb_write(FRAME_SIZE_ADDRESS, FRAME_SIZE);
    apb_write(LINE_PITCH_ADDRESS, LINE_PITCH);
    apb_write(BASE0_ADDRESS,      BASE0);
    apb_write(BASE1_ADDRESS,      BASE1);
    apb_write(CTRL_ADDRESS,       CTRL);
    apb_write(IRQ_ENABLE_ADDRESS, IRQ_ENABLE);
    apb_write(COMMIT_ADDRESS,     32'h1);

    polls = 0;
    do begin
      apb_read(STATUS_ADDRESS, value);
      polls++;
    end while (value[0] !== 1'b0 && polls < 16);
    if (value[0] !== 1'b0) begin
      $fatal(1, "COMMIT_PENDING still set after %0d reads of STATUS", polls);
    end

    apb_read(FRAME_SIZE_ADDRESS, value);
    if (value !== FRAME_SIZE) begin
      $fatal(1, "FRAME_SIZE reads 0x%08h, expected 0x%08h", value, FRAME_SIZE);
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  int    window_cycles;
  int    settle_cycles;
  string vcd_path;
  bit    in_window;
  int    port_faults;
  time   window_start;
  time   window_end;

  initial begin
    if (!$value$plusargs("window_cycles=%d", window_cycles)) window_cycles = 2000;
    if (!$value$plusargs("settle_cycles=%d", settle_cycles)) settle_cycles = 1000;
    if (!$value$plusargs("vcd=%s", vcd_path)) begin
      $fatal(1, "no +vcd=PATH given");
    end
    if (window_cycles < 1) begin
      $fatal(1, "empty idle window (+window_cycles=%0d)", window_cycles);
    end
    in_window   = 1'b0;
    port_faults = 0;

    // Functional mode, every port quiet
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

    // Resets fall after time 0, so that the asynchronous clears see an edge
    px_rst_n   = 1'b1;
    core_rst_n = 1'b1;
    fm_rst_n   = 1'b1;
    apb_rst_n  = 1'b1;
    #10;
    px_rst_n   = 1'b0;
    core_rst_n = 1'b0;
    fm_rst_n   = 1'b0;
    apb_rst_n  = 1'b0;

    repeat (4) @(posedge apb_clk);
    #(DRIVE_DELAY_PS);
    px_rst_n   = 1'b1;
    core_rst_n = 1'b1;
    fm_rst_n   = 1'b1;
    apb_rst_n  = 1'b1;
    repeat (4) @(posedge apb_clk);

    configure();

    // Link asleep
    wait (px_ready === 1'b1);
    px_running = 1'b0;
    @(negedge px_clk);
    repeat (settle_cycles) @(posedge core_clk);
    if (px_ready !== 1'b1 || fm_valid !== 1'b0 || apb_pready !== 1'b0) begin
      $fatal(1, "block not idle before the window: px_ready %b fm_valid %b apb_pready %b",
             px_ready, fm_valid, apb_pready);
    end

    // Idle window
    #(DRIVE_DELAY_PS);
    window_start = $time;
    in_window    = 1'b1;
    $dumpfile(vcd_path);
    $dumpvars(2, u_dut);
    repeat (window_cycles) @(posedge core_clk);
    #(DRIVE_DELAY_PS);
    window_end = $time;
    in_window  = 1'b0;
    $dumpflush;

    $display("IDLE WINDOW %0d ps to %0d ps, %0d core_clk cycles", window_start, window_end, window_cycles);
    if (port_faults != 0) begin
      $fatal(1, "%0d port changes in the idle window", port_faults);
    end
    $display("IDLE PASS");
    $finish;
  end

  // ===========================================================================
  // Idle ports
  // ===========================================================================

  // Nothing may move at the ports while the link sleeps: a frame-memory
  // word or an interrupt here means the window is not idle.
  always @(posedge fm_clk) begin
    if (in_window && (fm_valid !== 1'b0 || apb_irq !== 1'b0)) begin
      port_faults++;
      if (port_faults <= 5) begin
        $error("fm_valid %b apb_irq %b at %0d ps", fm_valid, apb_irq, $time);
      end
    end
  end

  always @(px_clk) begin
    if (in_window) begin
      port_faults++;
      $error("px_clk moved at %0d ps", $time);
    end
  end

  // Watchdog
  initial begin
    #(200_000_000);
    $fatal(1, "run did not reach the end of the idle window");
  end

endmodule
