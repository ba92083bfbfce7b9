// -----------------------------------------------------------------------------
// capricorn_fbc.sv : frame-buffer compressor top level
// -----------------------------------------------------------------------------

module capricorn_fbc
  import fbc_pkg::*;
(
  // Pixel port
  input  logic         px_valid,
  input  logic [119:0] px_data,
  input  logic         px_sof,
  input  logic         px_eol,
  output logic         px_ready,

  // Frame-memory port
  output logic         fm_valid,
  output logic [23:0]  fm_addr,
  output logic [63:0]  fm_data,
  input  logic         fm_grant,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         occ_two_pulses,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Clocks and resets
  input  logic         core_clk,
  input  logic         fm_clk,
  input  logic         px_clk,
  input  logic         apb_clk,
  input  logic         scan_clk,
  input  logic         px_rst_n,
  input  logic         core_rst_n,
  input  logic         fm_rst_n,
  input  logic         apb_rst_n
);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic core_clock;
  logic fm_clock;
  logic px_clock;
  logic apb_clock;

  fbc_occ u_core_occ (
    .pll_clk    (core_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .two_pulses (occ_two_pulses),
    .rst_n      (core_rst_n),
    .clk_out    (core_clock)
  );

  fbc_occ u_fm_occ (
    .pll_clk    (fm_clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .two_pulses (occ_two_pulses),
    .rst_n      (fm_rst_n),
    .clk_out    (fm_clock)
  );

  fbc_clock_mux u_px_clock_mux (
    .func_clk  (px_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (px_clock)
  );

  fbc_clock_mux u_apb_clock_mux (
    .func_clk  (apb_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clock)
  );

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // The core and frame-memory domains form one datapath, and px_ready must
  // fall on every reset behind the pixel port, so resets are combined here
  // and each result is released on the clock of the flops that it clears.
  logic px_reset_in_n;
  logic datapath_reset_in_n;
  logic px_reset_n;
  logic px_fifo_reset_n;
  logic core_reset_n;
  logic fm_reset_n;
  logic core_event_reset_n;
  logic fm_event_reset_n;
  logic apb_reset_n;

  assign px_reset_in_n       = px_rst_n & core_rst_n & fm_rst_n;
  assign datapath_reset_in_n = core_rst_n & fm_rst_n;

  fbc_reset_sync u_px_reset_sync (
    .clk       (px_clock),
    .rst_in_n  (px_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (px_reset_n)
  );

  fbc_reset_sync u_px_fifo_reset_sync (
    .clk       (px_clock),
    .rst_in_n  (datapath_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (px_fifo_reset_n)
  );

  fbc_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (datapath_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  fbc_reset_sync u_fm_reset_sync (
    .clk       (fm_clock),
    .rst_in_n  (datapath_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (fm_reset_n)
  );

  // Event toggles to the register file restart with it
  fbc_reset_sync u_core_event_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_event_reset_n)
  );

  fbc_reset_sync u_fm_event_reset_sync (
    .clk       (fm_clock),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fm_event_reset_n)
  );

  fbc_reset_sync u_apb_reset_sync (
    .clk       (apb_clock),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Pixel FIFO
  // ---------------------------------------------------------------------------

  logic         beat_valid;
  logic [121:0] beat_data;
  logic         beat_ready;

  fbc_pixel_fifo u_pixel_fifo (
    .px_clk        (px_clock),
    .px_rst_n      (px_reset_n),
    .px_fifo_rst_n (px_fifo_reset_n),
    .px_valid      (px_valid),
    .px_data       (px_data),
    .px_sof        (px_sof),
    .px_eol        (px_eol),
    .px_ready      (px_ready),
    .core_clk      (core_clock),
    .core_rst_n    (core_reset_n),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_ready    (beat_ready)
  );

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  settings_t                committed;
  settings_t                pending;
  logic                     pending_generation;
  logic                     load_request;
  logic                     load_done;
  logic                     apb_request;
  logic                     apb_acknowledge;
  logic                     framer_generation;
  logic                     output_generation;
  logic [ENGINE_COUNT-1:0]  engine_generation;
  logic [ENGINE_COUNT-1:0]  writer_generation;
  logic [2:0]               error_toggle;
  logic                     frame_done_toggle;
  logic                     last_buffer;

  fbc_settings u_settings (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .load_request       (load_request),
    .load_done          (load_done),
    .apb_request        (apb_request),
    .apb_acknowledge    (apb_acknowledge),
    .committed          (committed),
    .framer_generation  (framer_generation),
    .output_generation  (output_generation),
    .engine_generation  (engine_generation),
    .writer_generation  (writer_generation),
    .pending            (pending),
    .pending_generation (pending_generation)
  );

  fbc_registers u_registers (
    .clk               (apb_clock),
    .rst_n             (apb_reset_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_irq           (apb_irq),
    .committed         (committed),
    .load_request      (apb_request),
    .load_acknowledge  (apb_acknowledge),
    .error_toggle      (error_toggle),
    .frame_done_toggle (frame_done_toggle),
    .last_buffer       (last_buffer)
  );

  // ---------------------------------------------------------------------------
  // Renderer
  // ---------------------------------------------------------------------------

  logic [ENGINE_COUNT-1:0] pair_valid;
  logic [39:0]             pair_data;
  logic                    pair_first;
  logic [ENGINE_COUNT-1:0] credit_return;

  fbc_renderer u_renderer (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .event_rst_n        (core_event_reset_n),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_ready         (beat_ready),
    .load_request       (load_request),
    .load_done          (load_done),
    .pending            (pending),
    .pending_generation (pending_generation),
    .framer_generation  (framer_generation),
    .output_generation  (output_generation),
    .error_toggle       (error_toggle),
    .pair_valid         (pair_valid),
    .pair_data          (pair_data),
    .pair_first         (pair_first),
    .credit_return      (credit_return)
  );

  // ---------------------------------------------------------------------------
  // Slice engines and rate buffers
  // ---------------------------------------------------------------------------

  logic [ENGINE_COUNT-1:0]        coded_valid;
  logic [ENGINE_COUNT-1:0][63:0]  coded_data;
  logic [ENGINE_COUNT-1:0]        coded_ready;
  logic [ENGINE_COUNT-1:0]        stored_valid;
  logic [ENGINE_COUNT-1:0][63:0]  stored_data;
  logic [ENGINE_COUNT-1:0]        stored_ready;

  for (genvar engine = 0; engine < ENGINE_COUNT; engine++) begin : g_engine

    fbc_slice_engine u_slice_engine (
      .clk                (core_clock),
      .rst_n              (core_reset_n),
      .pair_valid         (pair_valid[engine]),
      .pair_data          (pair_data),
      .pair_first         (pair_first),
      .credit_return      (credit_return[engine]),
      .pending            (pending),
      .pending_generation (pending_generation),
      .engine_generation  (engine_generation[engine]),
      .word_valid         (coded_valid[engine]),
      .word_data          (coded_data[engine]),
      .word_ready         (coded_ready[engine])
    );

    fbc_rate_buffer u_rate_buffer (
      .write_clk   (core_clock),
      .write_rst_n (core_reset_n),
      .word_valid  (coded_valid[engine]),
      .word_data   (coded_data[engine]),
      .word_ready  (coded_ready[engine]),
      .read_clk    (fm_clock),
      .read_rst_n  (fm_reset_n),
      .read_valid  (stored_valid[engine]),
      .read_data   (stored_data[engine]),
      .read_ready  (stored_ready[engine])
    );

  end

  // ---------------------------------------------------------------------------
  // Frame writer
  // ---------------------------------------------------------------------------

  fbc_frame_writer u_frame_writer (
    .clk                (fm_clock),
    .rst_n              (fm_reset_n),
    .event_rst_n        (fm_event_reset_n),
    .word_valid         (stored_valid),
    .word_data          (stored_data),
    .word_ready         (stored_ready),
    .pending            (pending),
    .pending_generation (pending_generation),
    .writer_generation  (writer_generation),
    .fm_valid           (fm_valid),
    .fm_addr            (fm_addr),
    .fm_data            (fm_data),
    .fm_grant           (fm_grant),
    .frame_done_toggle  (frame_done_toggle),
    .last_buffer        (last_buffer)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched by the layout scripts, which drive these outputs.
  assign scan_out = '0;

endmodule
