// -----------------------------------------------------------------------------
// fbc_tb_port_checker.sv : port protocol and reset assertions
// -----------------------------------------------------------------------------

module fbc_tb_port_checker (
  input  logic         armed,
  input  logic         test_session,

  input  logic         px_clk,
  input  logic         px_valid,
  input  logic         px_ready,

  input  logic         fm_clk,
  input  logic         fm_valid,
  input  logic [23:0]  fm_addr,
  input  logic [63:0]  fm_data,
  input  logic         fm_grant,

  input  logic         apb_clk,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pready,
  input  logic         apb_pslverr,
  input  logic         apb_irq,

  input  logic         px_rst_n,
  input  logic         core_rst_n,
  input  logic         fm_rst_n,
  input  logic         apb_rst_n,

  output int           errors
);

  initial errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Unknown values fail only outside reset, because logic behind the reset
  // synchronizers clears on a clock edge. The handshake outputs must be 0
  // throughout a reset, which an unknown value fails too. In a test session
  // the pin resets have no effect and the tester owns fm_grant, so only the
  // APB transfers and the unknown values of px_ready and APB are checked.
  logic px_side_reset_n;
  logic datapath_reset_n;

  assign px_side_reset_n  = px_rst_n & core_rst_n & fm_rst_n;
  assign datapath_reset_n = core_rst_n & fm_rst_n;

  // ---------------------------------------------------------------------------
  // Pixel port
  // ---------------------------------------------------------------------------

  // Edges since the last release
  int  px_edges_since_release;
  bit  px_ready_seen;
  int  px_edges_in_reset;

  initial begin
    px_edges_since_release = 100;
    px_ready_seen          = 1'b1;
    px_edges_in_reset      = 0;
  end

  always @(negedge px_side_reset_n) px_edges_in_reset = 0;

  always @(posedge px_side_reset_n) begin
    if (!test_session) begin
      px_edges_since_release = 0;
      px_ready_seen          = 1'b0;
    end
  end

  always @(posedge px_clk) begin
    if (armed) begin
      if (px_side_reset_n && $isunknown(px_ready)) begin
        fail("px_ready is unknown");
      end
      // px_rst_n alone clears px_ready at the first edge after it asserts,
      // so px_ready may still be high at that edge
      if (!px_side_reset_n && !test_session && px_ready !== 1'b0
          && !(datapath_reset_n && px_edges_in_reset == 0)) begin
        fail($sformatf("px_ready high while in reset (px_rst_n %b core_rst_n %b fm_rst_n %b)",
                       px_rst_n, core_rst_n, fm_rst_n));
      end
      if (!px_side_reset_n) begin
        px_edges_in_reset++;
      end
      if (px_side_reset_n && px_edges_since_release < 100) begin
        px_edges_since_release++;
        if (px_ready === 1'b1) begin
          px_ready_seen = 1'b1;
        end
        // High after the fourth edge at the latest
        if (px_edges_since_release == 5 && !px_ready_seen) begin
          fail("px_ready did not rise within four px_clk cycles of a release");
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame-memory port
  // ---------------------------------------------------------------------------

  logic        last_valid;
  logic        last_grant;
  logic        last_written;
  logic        last_repeat;
  logic [23:0] last_addr;
  logic [63:0] last_data;
  int          cycles_since_grant;

  initial begin
    last_valid         = 1'b0;
    last_grant         = 1'b0;
    last_written       = 1'b0;
    last_repeat        = 1'b0;
    last_addr          = '0;
    last_data          = '0;
    cycles_since_grant = 3;
  end

  // Reset between two edges
  bit datapath_reset_seen;
  initial datapath_reset_seen = 1'b0;
  always @(negedge datapath_reset_n) datapath_reset_seen = 1'b1;

  // Waiting and repeated words
  always @(posedge fm_clk) begin
    bit repeat_cycle;
    bit written;
    repeat_cycle = 1'b0;
    written      = 1'b0;

    if (armed && !test_session) begin
      if (datapath_reset_n && $isunknown(fm_valid)) begin
        fail("fm_valid is unknown");
      end
      else if (fm_valid === 1'b1 && $isunknown({fm_addr, fm_data})) begin
        fail("fm_addr or fm_data is unknown while fm_valid is high");
      end
      if ($isunknown(fm_grant)) begin
        fail("fm_grant is unknown");
      end

      if (!datapath_reset_n) begin
        if (fm_valid !== 1'b0) begin
          fail($sformatf("fm_valid high while in reset (core_rst_n %b fm_rst_n %b)",
                         core_rst_n, fm_rst_n));
        end
      end
      else if (!datapath_reset_seen && (last_written || (last_valid && !last_grant && !last_repeat))) begin
        if (fm_valid !== 1'b1 || fm_addr !== last_addr || fm_data !== last_data) begin
          fail($sformatf("frame-memory word %06h %016h changed %s (now valid %b, %06h %016h)",
                         last_addr, last_data, last_written ? "in the cycle after its write" : "before its write",
                         fm_valid, fm_addr, fm_data));
        end
        repeat_cycle = last_written;
      end

      // Grants of the store itself
      if (fm_grant === 1'b1) begin
        if (cycles_since_grant < 3) begin
          fail("two frame-memory grants within four cycles");
        end
        cycles_since_grant = 0;
      end
      else begin
        cycles_since_grant++;
      end

      written = fm_valid === 1'b1 && fm_grant === 1'b1 && datapath_reset_n;
      if (written && repeat_cycle) begin
        fail("the store granted the cycle after a write");
      end
    end
    else begin
      cycles_since_grant = 3;
    end

    last_valid          = fm_valid === 1'b1;
    last_grant          = fm_grant === 1'b1;
    last_written        = written;
    last_repeat         = repeat_cycle;
    last_addr           = fm_addr;
    last_data           = fm_data;
    datapath_reset_seen = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // APB
  // ---------------------------------------------------------------------------

  int access_cycles;
  initial access_cycles = 0;

  always @(posedge apb_clk) begin
    if (armed) begin
      if (apb_rst_n && $isunknown({apb_pready, apb_irq})) begin
        fail("apb_pready or apb_irq is unknown");
      end

      if (!apb_rst_n && !test_session) begin
        if (apb_pready !== 1'b0) begin
          fail("apb_pready high while apb_rst_n is low");
        end
        access_cycles = 0;
      end
      else if (apb_psel === 1'b1 && apb_penable === 1'b1) begin
        if (access_cycles == 0 && apb_pready !== 1'b0) begin
          fail("APB transfer completed without its wait state");
        end
        if (access_cycles == 1 && apb_pready !== 1'b1) begin
          fail("APB transfer not completed in its second access cycle");
        end
        if (access_cycles == 1 && $isunknown(apb_pslverr)) begin
          fail("apb_pslverr is unknown at the end of a transfer");
        end
        access_cycles = apb_pready === 1'b1 ? 0 : access_cycles + 1;
      end
      else begin
        access_cycles = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake outputs just after a reset asserts
  // ---------------------------------------------------------------------------

  // Asynchronous clears act at once, so each output is checked 50 ps after
  // the reset falls, with its clock possibly stopped. px_rst_n alone clears
  // px_ready at a px_clk edge instead, which the check above covers.
  always @(negedge datapath_reset_n) begin
    #0.05;
    if (armed && !test_session && !datapath_reset_n && px_ready !== 1'b0) begin
      fail("px_ready still high 50 ps after a datapath reset asserted");
    end
  end

  always @(negedge datapath_reset_n) begin
    #0.05;
    if (armed && !test_session && !datapath_reset_n && fm_valid !== 1'b0) begin
      fail("fm_valid still high 50 ps after a reset asserted");
    end
  end

  always @(negedge apb_rst_n) begin
    #0.05;
    if (armed && !test_session && !apb_rst_n && apb_pready !== 1'b0) begin
      fail("apb_pready still high 50 ps after apb_rst_n asserted");
    end
  end

endmodule
