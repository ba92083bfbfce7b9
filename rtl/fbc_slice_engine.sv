// -----------------------------------------------------------------------------
// fbc_slice_engine.sv : codes one vertical slice of every row
// -----------------------------------------------------------------------------
module fbc_slice_engine
  import fbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_valid,
  input  logic [39:0] pair_data,
  input  logic        pair_first,
  output logic        credit_return,
  input  settings_t   pending,
  input  logic        pending_generation,
  output logic        engine_generation,
  output logic        word_valid,
  output logic [63:0] word_data,
  input  logic        word_ready
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // Ring write side
  logic         ring_write;
  logic [7:0]   ring_write_address;
  logic [127:0] ring_write_data;
  logic         marker_valid;
  logic [7:0]   marker_word;
  logic         marker_clear;

  // Ring read side
  logic         ring_read_request;
  logic [7:0]   ring_read_address;
  logic         ring_read_grant;
  logic         ring_pair_valid;
  logic [39:0]  ring_pair_data;
  logic         ring_pair_first;
  logic         ring_pair_last;
  logic         ring_pair_frame;
  logic         ring_pair_ready;
  logic [9:0]   slice_width;
  logic         line_valid;
  logic [8:0]   line_pairs;
  logic         line_row0;
  logic         line_ready;

  // Reconstructed line
  logic         recon_read_request;
  logic [7:0]   recon_read_address;
  logic         recon_read_grant;
  logic         above_valid;
  logic [39:0]  above_data;
  logic         above_ready;
  logic         recon_write_request;
  logic [7:0]   recon_write_address;
  logic [127:0] recon_write_data;
  logic         recon_write_grant;
  logic [2:0]   writer_lines;
  logic [7:0]   writer_words;
  logic         recon_valid;
  logic [19:0]  recon_data;
  logic         recon_last;

  // Line store port
  logic         store_enable;
  logic         store_write;
  logic [7:0]   store_address;
  logic [127:0] store_write_data;
  logic [127:0] store_read_data;
  logic         read_for_ring;
  logic         read_for_recon;

  // Records
  logic         header_write;
  logic         header_record;
  logic         header_text;
  logic [11:0]  header_indexes;
  logic         header_last;
  logic [6:0]   header_words;
  logic         residual_write;
  logic         residual_record;
  logic [1:0]   residual_pixel;
  logic [10:0]  residual0;
  logic [10:0]  residual1;
  logic         done_write;
  logic         done_record;
  logic [3:0]   done_size0;
  logic [3:0]   done_size1;
  logic         record_release;

  // ---------------------------------------------------------------------------
  // Slice input ring
  // ---------------------------------------------------------------------------

  fbc_engine_ring_writer u_ring_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .pair_valid    (pair_valid),
    .pair_data     (pair_data),
    .pair_first    (pair_first),
    .write_request (ring_write),
    .write_address (ring_write_address),
    .write_data    (ring_write_data),
    .marker_valid  (marker_valid),
    .marker_word   (marker_word),
    .marker_clear  (marker_clear)
  );

  fbc_engine_ring_reader u_ring_reader (
    .clk           (clk),
    .rst_n         (rst_n),
    .word_written  (ring_write),
    .marker_valid  (marker_valid),
    .marker_word   (marker_word),
    .marker_clear  (marker_clear),
    .pending_width (pending.width),
    .read_request  (ring_read_request),
    .read_address  (ring_read_address),
    .read_grant    (ring_read_grant),
    .word_arrival  (read_for_ring),
    .word_data     (store_read_data),
    .pair_valid    (ring_pair_valid),
    .pair_data     (ring_pair_data),
    .pair_first    (ring_pair_first),
    .pair_last     (ring_pair_last),
    .pair_frame    (ring_pair_frame),
    .pair_ready    (ring_pair_ready),
    .slice_width   (slice_width),
    .line_valid    (line_valid),
    .line_pairs    (line_pairs),
    .line_row0     (line_row0),
    .line_ready    (line_ready),
    .credit_return (credit_return)
  );

  // ---------------------------------------------------------------------------
  // Reconstructed line
  // ---------------------------------------------------------------------------

  fbc_engine_recon_reader u_recon_reader (
    .clk          (clk),
    .rst_n        (rst_n),
    .line_valid   (line_valid),
    .line_pairs   (line_pairs),
    .line_row0    (line_row0),
    .line_ready   (line_ready),
    .writer_lines (writer_lines),
    .writer_words (writer_words),
    .writer_grant (recon_write_grant),
    .read_request (recon_read_request),
    .read_address (recon_read_address),
    .read_grant   (recon_read_grant),
    .word_arrival (read_for_recon),
    .word_data    (store_read_data),
    .pair_valid   (above_valid),
    .pair_data    (above_data),
    .pair_ready   (above_ready)
  );

  fbc_engine_recon_writer u_recon_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .pixel_valid   (recon_valid),
    .pixel_data    (recon_data),
    .pixel_last    (recon_last),
    .write_request (recon_write_request),
    .write_address (recon_write_address),
    .write_data    (recon_write_data),
    .write_grant   (recon_write_grant),
    .writer_lines  (writer_lines),
    .writer_words  (writer_words)
  );

  // ---------------------------------------------------------------------------
  // Line store
  // ---------------------------------------------------------------------------

  // Ring writes never wait, because pairs can arrive every cycle. Line writes
  // come next so that the writer's single word is free for the next pair.
  assign recon_write_grant = ~ring_write & recon_write_request;
  assign recon_read_grant  = ~ring_write & ~recon_write_request & recon_read_request;
  assign ring_read_grant   = ~ring_write & ~recon_write_request & ~recon_read_request
                           & ring_read_request;

  assign store_enable     = ring_write | recon_write_request | recon_read_request
                          | ring_read_request;
  assign store_write      = ring_write | recon_write_request;
  assign store_write_data = ring_write ? ring_write_data : recon_write_data;

  always_comb begin
    if (ring_write) begin
      store_address = ring_write_address;
    end else if (recon_write_request) begin
      store_address = recon_write_address;
    end else if (recon_read_request) begin
      store_address = recon_read_address;
    end else begin
      store_address = ring_read_address;
    end
  end

  fbc_sram_256x128 u_line_store (
    .clk        (clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data),
    .read_data  (store_read_data)
  );

  // Read data goes straight into the unpackers' word registers, which
  // stand beside the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_for_ring  <= 1'b0;
      read_for_recon <= 1'b0;
    end else begin
      read_for_ring  <= ring_read_grant;
      read_for_recon <= recon_read_grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Coder
  // ---------------------------------------------------------------------------

  fbc_engine_coder u_coder (
    .clk                (clk),
    .rst_n              (rst_n),
    .pair_valid         (ring_pair_valid),
    .pair_data          (ring_pair_data),
    .pair_first         (ring_pair_first),
    .pair_last          (ring_pair_last),
    .pair_frame         (ring_pair_frame),
    .pair_ready         (ring_pair_ready),
    .above_valid        (above_valid),
    .above_data         (above_data),
    .above_ready        (above_ready),
    .pending_text_enable (pending.text_enable),
    .pending_rc_offset   (pending.rc_offset),
    .pending_rc_shift    (pending.rc_shift),
    .pending_rc_qmin     (pending.rc_qmin),
    .pending_generation (pending_generation),
    .slice_width        (slice_width),
    .engine_generation  (engine_generation),
    .recon_valid        (recon_valid),
    .recon_data         (recon_data),
    .recon_last         (recon_last),
    .header_write       (header_write),
    .header_record      (header_record),
    .header_text        (header_text),
    .header_indexes     (header_indexes),
    .header_last        (header_last),
    .header_words       (header_words),
    .residual_write     (residual_write),
    .residual_record    (residual_record),
    .residual_pixel     (residual_pixel),
    .residual0          (residual0),
    .residual1          (residual1),
    .done_write         (done_write),
    .done_record        (done_record),
    .done_size0         (done_size0),
    .done_size1         (done_size1),
    .record_release     (record_release)
  );

  fbc_engine_bit_packer u_bit_packer (
    .clk             (clk),
    .rst_n           (rst_n),
    .header_write    (header_write),
    .header_record   (header_record),
    .header_text     (header_text),
    .header_indexes  (header_indexes),
    .header_last     (header_last),
    .header_words    (header_words),
    .residual_write  (residual_write),
    .residual_record (residual_record),
    .residual_pixel  (residual_pixel),
    .residual0       (residual0),
    .residual1       (residual1),
    .done_write      (done_write),
    .done_record     (done_record),
    .done_size0      (done_size0),
    .done_size1      (done_size1),
    .record_release  (record_release),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_ready      (word_ready)
  );

endmodule
