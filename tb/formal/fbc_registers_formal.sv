// -----------------------------------------------------------------------------
// fbc_registers_formal.sv : formal harness of the register file
// -----------------------------------------------------------------------------

module fbc_registers_formal
  import fbc_pkg::*;
#(
  parameter int SETTINGS_GROUP = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic        load_request,
  input  logic [2:0]  error_toggle,
  input  logic        frame_done_toggle,
  input  logic        last_buffer
);

  // Register offsets
  localparam logic [11:0] OFFSET_CTRL       = 12'h004;
  localparam logic [11:0] OFFSET_FRAME_SIZE = 12'h008;
  localparam logic [11:0] OFFSET_LINE_PITCH = 12'h00C;
  localparam logic [11:0] OFFSET_BASE0      = 12'h010;
  localparam logic [11:0] OFFSET_BASE1      = 12'h014;
  localparam logic [11:0] OFFSET_RC         = 12'h018;
  localparam logic [11:0] OFFSET_KR_LO      = 12'h020;
  localparam logic [11:0] OFFSET_KR_HI      = 12'h024;
  localparam logic [11:0] OFFSET_KG_LO      = 12'h028;
  localparam logic [11:0] OFFSET_KG_HI      = 12'h02C;
  localparam logic [11:0] OFFSET_KB_LO      = 12'h030;
  localparam logic [11:0] OFFSET_KB_HI      = 12'h034;
  localparam logic [11:0] OFFSET_COMMIT     = 12'h040;
  localparam logic [11:0] OFFSET_STATUS     = 12'h044;

  // ===========================================================================
  // Register file
  // ===========================================================================

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  settings_t   committed;
  logic        displayed_buffer;
  logic        load_acknowledge;

  fbc_registers dut (
    .clk               (clk),
    .rst_n             (rst_n),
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
    .displayed_buffer  (displayed_buffer),
    .load_request      (load_request),
    .load_acknowledge  (load_acknowledge),
    .error_toggle      (error_toggle),
    .frame_done_toggle (frame_done_toggle),
    .last_buffer       (last_buffer)
  );

  // ===========================================================================
  // Previous cycle
  // ===========================================================================

  // Harness flops start from known values, so that the proof does not
  // carry their start values as free inputs.
  logic [1:0]  reset_cycles  = '0;
  logic        psel_q        = '0;
  logic        penable_q     = '0;
  logic        pready_q      = '0;
  logic        pwrite_q      = '0;
  logic [11:0] paddr_q       = '0;
  logic [31:0] pwdata_q      = '0;
  logic        request_q     = '0;
  logic        acknowledge_q = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
    psel_q        <= apb_psel;
    penable_q     <= apb_penable;
    pready_q      <= apb_pready;
    pwrite_q      <= apb_pwrite;
    paddr_q       <= apb_paddr;
    pwdata_q      <= apb_pwdata;
    request_q     <= load_request;
    acknowledge_q <= load_acknowledge;
  end

  // ===========================================================================
  // Environment
  // ===========================================================================

  // Reset in the first two cycles only. The synchronized reset is low for
  // at least two edges.
  always_comb begin
    if (reset_cycles < 2'd2) begin
      assume (!rst_n);
    end else begin
      assume (rst_n);
    end
  end

  // APB master
  logic transfer_open;
  logic wait_state;
  logic completion;

  assign transfer_open = psel_q && !(penable_q && pready_q);
  assign wait_state    = apb_psel && apb_penable && psel_q && !penable_q;
  assign completion    = apb_psel && apb_penable && apb_pready;

  always_comb begin
    if (!rst_n) begin
      assume (!apb_psel);
    end
    if (transfer_open) begin
      assume (apb_psel && apb_penable);
      assume (apb_pwrite == pwrite_q);
      assume (apb_paddr == paddr_q);
      assume (apb_pwdata == pwdata_q);
    end else begin
      assume (!apb_penable);
    end
  end

  // Core side of the four-phase handshake. The core clock is much faster
  // than clk, so the request may change in any cycle once the acknowledge
  // allows it.
  always_comb begin
    if (!rst_n) begin
      assume (!load_request);
    end
    if (load_request && !request_q) begin
      assume (!load_acknowledge);
    end
    if (!load_request && request_q) begin
      assume (load_acknowledge);
    end
  end

  // ===========================================================================
  // Load window
  // ===========================================================================

  // A request sampled high at one edge reaches the APB domain at the next,
  // through the two-flop synchronizer.
  logic request_first_stage    = '0;
  logic request_synchronized   = '0;
  logic request_synchronized_q = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_first_stage    <= 1'b0;
      request_synchronized   <= 1'b0;
      request_synchronized_q <= 1'b0;
    end else begin
      request_first_stage    <= load_request;
      request_synchronized   <= request_first_stage;
      request_synchronized_q <= request_synchronized;
    end
  end

  logic load_in_progress;
  logic load_start;

  assign load_in_progress = request_synchronized || load_acknowledge;
  assign load_start       = request_synchronized && !request_synchronized_q;

  // ===========================================================================
  // Staged set
  // ===========================================================================

  // A write takes effect at the edge that ends its wait state. Whether a
  // FRAME_SIZE write was refused is taken from apb_pslverr one cycle later,
  // so the refusal rule itself is left to the simulation.
  logic        write_effect;
  logic        size_written = '0;
  logic [31:0] size_data    = '0;
  settings_t   staged_q     = SETTINGS_RESET;
  settings_t   staged;
  settings_t   staged_next;

  assign write_effect = wait_state && apb_pwrite;

  always_comb begin
    staged = staged_q;
    if (size_written && !apb_pslverr) begin
      staged.width  = size_data[11:0];
      staged.height = size_data[26:16];
    end
  end

  always_comb begin
    staged_next = staged;
    if (write_effect) begin
      case (apb_paddr)
        OFFSET_CTRL: begin
          staged_next.enable      = apb_pwdata[0];
          staged_next.text_enable = apb_pwdata[1];
        end
        OFFSET_LINE_PITCH: staged_next.line_pitch = apb_pwdata[23:0];
        OFFSET_BASE0:      staged_next.base0      = apb_pwdata[23:0];
        OFFSET_BASE1:      staged_next.base1      = apb_pwdata[23:0];
        OFFSET_RC: begin
          staged_next.rc_offset = apb_pwdata[15:0];
          staged_next.rc_shift  = apb_pwdata[19:16];
          staged_next.rc_qmin   = apb_pwdata[27:24];
        end
        OFFSET_KR_LO: staged_next.kernel_r[31:0]  = apb_pwdata;
        OFFSET_KR_HI: staged_next.kernel_r[35:32] = apb_pwdata[3:0];
        OFFSET_KG_LO: staged_next.kernel_g[31:0]  = apb_pwdata;
        OFFSET_KG_HI: staged_next.kernel_g[35:32] = apb_pwdata[3:0];
        OFFSET_KB_LO: staged_next.kernel_b[31:0]  = apb_pwdata;
        OFFSET_KB_HI: staged_next.kernel_b[35:32] = apb_pwdata[3:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_q     <= SETTINGS_RESET;
      size_written <= 1'b0;
      size_data    <= '0;
    end else begin
      staged_q     <= staged_next;
      size_written <= write_effect && (apb_paddr == OFFSET_FRAME_SIZE);
      size_data    <= apb_pwdata;
    end
  end

  // ===========================================================================
  // Committed set
  // ===========================================================================

  // A COMMIT is due from the cycle after its write takes effect. It is
  // copied at the edge that ends its first due cycle outside a load, with
  // the staged set including a write that takes effect at the same edge.
  logic      commit_write;
  logic      commit_due    = '0;
  logic      commit_due_q  = '0;
  logic      commit_copy;
  logic      commit_copy_q = '0;
  settings_t expected_q    = SETTINGS_RESET;
  settings_t expected;

  assign commit_write = write_effect && (apb_paddr == OFFSET_COMMIT) && apb_pwdata[0];
  assign commit_copy  = commit_due && !load_in_progress;
  assign expected     = commit_copy_q ? staged : expected_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_due    <= 1'b0;
      commit_due_q  <= 1'b0;
      commit_copy_q <= 1'b0;
      expected_q    <= SETTINGS_RESET;
    end else begin
      commit_due    <= (commit_due && !commit_copy) || commit_write;
      commit_due_q  <= commit_due;
      commit_copy_q <= commit_copy;
      expected_q    <= expected;
    end
  end

  // Committed set in the first cycle of the load
  settings_t load_set_q = SETTINGS_RESET;
  settings_t load_set;

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_set_q <= committed;
    end
  end

  assign load_set = load_start ? committed : load_set_q;

  // ===========================================================================
  // Cases
  // ===========================================================================

  // A COMMIT whose write takes effect one edge before, at or one edge after
  // the edge at which the request reaches the APB domain
  logic commit_write_q  = '0;
  logic commit_write_q2 = '0;
  logic case_before;
  logic case_same;
  logic case_after;
  logic same_waiting    = '0;
  logic after_waiting   = '0;
  logic staged_changed  = '0;

  assign case_before = load_start && commit_write_q2;
  assign case_same   = load_start && commit_write_q;
  assign case_after  = load_start && commit_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_write_q  <= 1'b0;
      commit_write_q2 <= 1'b0;
      same_waiting    <= 1'b0;
      after_waiting   <= 1'b0;
      staged_changed  <= 1'b0;
    end else begin
      commit_write_q  <= commit_write;
      commit_write_q2 <= commit_write_q;
      if (case_same) begin
        same_waiting <= 1'b1;
      end else if (commit_copy) begin
        same_waiting <= 1'b0;
      end
      if (case_after) begin
        after_waiting <= 1'b1;
      end else if (commit_copy) begin
        after_waiting <= 1'b0;
      end
      if (!(same_waiting || after_waiting)) begin
        staged_changed <= 1'b0;
      end else if (staged_next != staged) begin
        staged_changed <= 1'b1;
      end
    end
  end

  // Field groups of the committed set. Each group is proved in a proof of
  // its own, because one proof of all 229 bits takes several times longer.
  logic check_kernels;
  logic check_addresses;
  logic check_others;

  assign check_kernels   = (SETTINGS_GROUP == 0) || (SETTINGS_GROUP == 1);
  assign check_addresses = (SETTINGS_GROUP == 0) || (SETTINGS_GROUP == 2);
  assign check_others    = (SETTINGS_GROUP == 0) || (SETTINGS_GROUP == 3);

  // Reads of COMMIT_PENDING
  logic pending_read;

  assign pending_read = completion && !apb_pwrite &&
                        ((apb_paddr == OFFSET_COMMIT) || (apb_paddr == OFFSET_STATUS));

  // ===========================================================================
  // Assertions
  // ===========================================================================

  always_comb begin
    if (rst_n) begin

      // Committed set as the COMMITs give it
      if (check_kernels) begin
        assert (committed.kernel_r == expected.kernel_r);
        assert (committed.kernel_g == expected.kernel_g);
        assert (committed.kernel_b == expected.kernel_b);
      end
      if (check_addresses) begin
        assert (committed.line_pitch == expected.line_pitch);
        assert (committed.base0 == expected.base0);
        assert (committed.base1 == expected.base1);
      end
      if (check_others) begin
        assert (committed.enable == expected.enable);
        assert (committed.text_enable == expected.text_enable);
        assert (committed.width == expected.width);
        assert (committed.height == expected.height);
        assert (committed.rc_offset == expected.rc_offset);
        assert (committed.rc_shift == expected.rc_shift);
        assert (committed.rc_qmin == expected.rc_qmin);
      end

      // Committed set held through the load
      if (load_in_progress) begin
        assert (committed == load_set);
      end

      // Set seen by the core side
      if (load_acknowledge) begin
        assert (committed == load_set);
      end

      // Before case: the load takes the new set
      if (case_before) begin
        assert (commit_copy_q);
      end

      // Same and after cases: the COMMIT waits for the end of the load
      if (case_same) begin
        assert (commit_due);
      end
      if ((same_waiting || after_waiting) && load_in_progress) begin
        assert (commit_due);
      end

      // COMMIT_PENDING
      if (pending_read && commit_due && commit_due_q) begin
        assert (apb_prdata[0]);
      end
      if (pending_read && !commit_due && !commit_due_q) begin
        assert (!apb_prdata[0]);
      end
      if (completion && apb_pwrite && (apb_paddr == OFFSET_COMMIT)) begin
        assert (!apb_pslverr);
      end

      // Exactly one wait state
      if (wait_state) begin
        assert (!apb_pready);
      end
      if (apb_psel && apb_penable && psel_q && penable_q && !pready_q) begin
        assert (apb_pready);
      end

      // Acknowledge follows the synchronized request within one cycle
      if (load_acknowledge && !acknowledge_q) begin
        assert (request_synchronized);
      end
      if (!load_acknowledge && acknowledge_q) begin
        assert (!request_synchronized);
      end
      if (request_synchronized && request_synchronized_q) begin
        assert (load_acknowledge);
      end
      if (!request_synchronized && !request_synchronized_q) begin
        assert (!load_acknowledge);
      end

    end
  end

  // ===========================================================================
  // Covers
  // ===========================================================================

  always_comb begin
    if (rst_n) begin
      cover (case_before && load_set != expected_q);
      cover (case_same);
      cover (case_after);
      cover (same_waiting && load_acknowledge && pending_read && apb_prdata[0]);
      cover (same_waiting && commit_copy && staged_changed && staged_next != expected);
      cover (same_waiting && commit_copy && write_effect && (apb_paddr == OFFSET_BASE0));
      cover (after_waiting && commit_copy && staged_next != expected);
    end
  end

endmodule
