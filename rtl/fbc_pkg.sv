// -----------------------------------------------------------------------------
// fbc_pkg.sv : sizes and settings shared by the units
// -----------------------------------------------------------------------------

package fbc_pkg;

  // Sizing
  parameter int ENGINE_COUNT    = 3;
  parameter int MAX_WIDTH       = 2880;
  parameter int MAX_HEIGHT      = 1800;
  parameter int SLICE_MAX       = MAX_WIDTH / ENGINE_COUNT;
  parameter int RECON_WORDS     = (SLICE_MAX * 20 + 127) / 128;
  parameter int RING_WORDS      = 256 - RECON_WORDS;
  parameter int RING_PAIRS      = RING_WORDS * 128 / 40;
  parameter int SLICE_WORDS_MAX = (SLICE_MAX + 7) / 8;

  // Settings of one frame
  typedef struct packed {
    logic        enable;
    logic        text_enable;
    logic [11:0] width;
    logic [10:0] height;
    logic [23:0] line_pitch;
    logic [23:0] base0;
    logic [23:0] base1;
    logic [15:0] rc_offset;
    logic [3:0]  rc_shift;
    logic [3:0]  rc_qmin;
    logic [35:0] kernel_r;
    logic [35:0] kernel_g;
    logic [35:0] kernel_b;
  } settings_t;

  // Reset values, identical for the staged and committed sets
  parameter settings_t SETTINGS_RESET = '{
    enable:      1'b1,
    text_enable: 1'b1,
    width:       12'd2880,
    height:      11'd1800,
    line_pitch:  24'd360,
    base0:       24'h000000,
    base1:       24'h0a0000,
    rc_offset:   16'd0,
    rc_shift:    4'd5,
    rc_qmin:     4'd0,
    kernel_r:    36'h000010000,
    kernel_g:    36'h000010000,
    kernel_b:    36'h000010000
  };

endpackage
