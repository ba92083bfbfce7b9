// -----------------------------------------------------------------------------
// fbc_registers.sv : APB register file and settings handshake
// -----------------------------------------------------------------------------

module fbc_registers
  import fbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  output settings_t   committed,
  output logic        displayed_buffer,
  input  logic        load_request,
  output logic        load_acknowledge,
  input  logic [2:0]  error_toggle,
  input  logic        frame_done_toggle,
  input  logic        last_buffer
);

  // Word offsets
  localparam logic [9:0] ADDRESS_ID         = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL       = 10'h001;
  localparam logic [9:0] ADDRESS_FRAME_SIZE = 10'h002;
  localparam logic [9:0] ADDRESS_LINE_PITCH = 10'h003;
  localparam logic [9:0] ADDRESS_BASE0      = 10'h004;
  localparam logic [9:0] ADDRESS_BASE1      = 10'h005;
  localparam logic [9:0] ADDRESS_RC         = 10'h006;
  localparam logic [9:0] ADDRESS_KR_LO      = 10'h008;
  localparam logic [9:0] ADDRESS_KR_HI      = 10'h009;
  localparam logic [9:0] ADDRESS_KG_LO      = 10'h00A;
  localparam logic [9:0] ADDRESS_KG_HI      = 10'h00B;
  localparam logic [9:0] ADDRESS_KB_LO      = 10'h00C;
  localparam logic [9:0] ADDRESS_KB_HI      = 10'h00D;
  localparam logic [9:0] ADDRESS_COMMIT     = 10'h010;
  localparam logic [9:0] ADDRESS_STATUS     = 10'h011;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h012;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h013;

  localparam logic [31:0] ID_VALUE = 32'h46424301;

  // Frame size limits
  localparam int WIDTH_STEP = 4 * ENGINE_COUNT;

  // APB input registers
  logic        select_q;
  logic        enable_q;
  logic        write_q;
  logic [11:0] address_q;
  logic [31:0] write_data_q;

  // Access decode
  logic        ready_last;
  logic        setup_seen;
  logic        late_access;
  logic        access;
  logic [9:0]  word_address;
  logic        aligned;
  logic        mapped;
  logic        write_access;
  logic        size_valid;
  logic        refused;
  logic [31:0] read_value;
  logic [11:0] size_width;
  logic [10:0] size_height;

  // Register state
  settings_t   staged;
  settings_t   staged_next;
  logic        commit_pending;
  logic        commit_write;
  logic        commit_now;
  logic        load_busy;
  logic [7:0]  load_count;
  logic [15:0] frame_count;
  logic        last_buffer_q;
  logic [3:0]  irq_status;
  logic [3:0]  irq_status_next;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_enable_next;
  logic [3:0]  irq_clear;
  logic [3:0]  irq_events;

  // Crossings
  logic        request_sync;
  logic [2:0]  error_sync;
  logic [2:0]  error_seen;
  logic [2:0]  error_events;
  logic        done_sync;
  logic        buffer_sync;
  logic        done_seen;
  logic        done_changed;
  logic        frame_done_event;

  // ===========================================================================
  // APB access
  // ===========================================================================

  always_ff @(posedge clk) begin
    select_q     <= apb_psel;
    enable_q     <= apb_penable;
    write_q      <= apb_pwrite;
    address_q    <= apb_paddr;
    write_data_q <= apb_pwdata;
  end

  // Response timing
  // The registered setup phase answers the access in its first cycle, which
  // gives exactly one wait state. An access phase already running when the
  // reset releases is answered late instead of leaving the bus hung.
  assign setup_seen  = select_q & ~enable_q;
  assign late_access = select_q & enable_q & ~apb_pready & ~ready_last;
  assign access      = setup_seen | late_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= access;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_last <= 1'b0;
    end else begin
      ready_last <= apb_pready;
    end
  end

  // Address decode
  assign word_address = address_q[11:2];
  assign aligned      = (address_q[1:0] == 2'b00);

  always_comb begin
    case (word_address)
      ADDRESS_ID,
      ADDRESS_CTRL,
      ADDRESS_FRAME_SIZE,
      ADDRESS_LINE_PITCH,
      ADDRESS_BASE0,
      ADDRESS_BASE1,
      ADDRESS_RC,
      ADDRESS_KR_LO,
      ADDRESS_KR_HI,
      ADDRESS_KG_LO,
      ADDRESS_KG_HI,
      ADDRESS_KB_LO,
      ADDRESS_KB_HI,
      ADDRESS_COMMIT,
      ADDRESS_STATUS,
      ADDRESS_IRQ_STATUS,
      ADDRESS_IRQ_ENABLE: mapped = aligned;
      default:            mapped = 1'b0;
    endcase
  end

  // Frame size rule
  assign size_width  = write_data_q[11:0];
  assign size_height = write_data_q[26:16];

  assign size_valid = (size_width % 12'(WIDTH_STEP) == 12'd0)
                    & (size_width >= 12'(WIDTH_STEP))
                    & (size_width <= 12'(MAX_WIDTH))
                    & (size_height >= 11'd2)
                    & (size_height <= 11'(MAX_HEIGHT));

  assign write_access = access & write_q & mapped;
  assign refused      = write_q & (word_address == ADDRESS_FRAME_SIZE) & ~size_valid;

  // ===========================================================================
  // Staged set
  // ===========================================================================

  always_comb begin
    staged_next = staged;
    if (write_access) begin
      case (word_address)
        ADDRESS_CTRL: begin
          staged_next.enable      = write_data_q[0];
          staged_next.text_enable = write_data_q[1];
        end
        ADDRESS_FRAME_SIZE: begin
          if (size_valid) begin
            staged_next.width  = size_width;
            staged_next.height = size_height;
          end
        end
        ADDRESS_LINE_PITCH: staged_next.line_pitch = write_data_q[23:0];
        ADDRESS_BASE0:      staged_next.base0 = write_data_q[23:0];
        ADDRESS_BASE1:      staged_next.base1 = write_data_q[23:0];
        ADDRESS_RC: begin
          staged_next.rc_offset = write_data_q[15:0];
          staged_next.rc_shift  = write_data_q[19:16];
          staged_next.rc_qmin   = write_data_q[27:24];
        end
        ADDRESS_KR_LO: staged_next.kernel_r[31:0] = write_data_q;
        ADDRESS_KR_HI: staged_next.kernel_r[35:32] = write_data_q[3:0];
        ADDRESS_KG_LO: staged_next.kernel_g[31:0] = write_data_q;
        ADDRESS_KG_HI: staged_next.kernel_g[35:32] = write_data_q[3:0];
        ADDRESS_KB_LO: staged_next.kernel_b[31:0] = write_data_q;
        ADDRESS_KB_HI: staged_next.kernel_b[35:32] = write_data_q[3:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= SETTINGS_RESET;
    end else begin
      staged <= staged_next;
    end
  end

  // ===========================================================================
  // Committed set and load handshake
  // ===========================================================================

  fbc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (load_request),
    .q     (request_sync)
  );

  // A load runs from the synchronized request until the acknowledge falls.
  // The committed set changes only outside that window, so it is stable for
  // a whole cycle before the acknowledge rises.
  assign load_busy    = request_sync | load_acknowledge;
  assign commit_write = write_access & (word_address == ADDRESS_COMMIT) & write_data_q[0];
  assign commit_now   = commit_pending & ~load_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_acknowledge <= 1'b0;
      commit_pending   <= 1'b0;
      load_count       <= '0;
    end else begin
      load_acknowledge <= request_sync;
      commit_pending   <= (commit_pending & ~commit_now) | commit_write;
      if (request_sync & ~load_acknowledge) begin
        load_count <= load_count + 8'd1;
      end
    end
  end

  // Committed reset
  // The reset set is copied only once the acknowledge is already low, one
  // cycle after it falls, so a core-side copy in progress sees the old set.
  // The reset synchronizer holds its output low for at least two edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!load_acknowledge) begin
        committed <= SETTINGS_RESET;
      end
    end else if (commit_now) begin
      committed <= staged_next;
    end
  end

  // ===========================================================================
  // Events from the core and frame-memory domains
  // ===========================================================================

  // Event synchronizers
  // The sending toggles are cleared by the same pin, so both ends of each
  // crossing restart at zero and no change is left over after the release.
  fbc_sync #(
    .WIDTH (3)
  ) u_error_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (error_toggle),
    .q     (error_sync)
  );

  fbc_sync #(
    .WIDTH (2)
  ) u_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({last_buffer, frame_done_toggle}),
    .q     ({buffer_sync, done_sync})
  );

  // Frame done
  // A change of the writer's toggle is a frame. It is counted a cycle late,
  // once the buffer bit beside it has settled.
  assign error_events     = error_sync ^ error_seen;
  assign frame_done_event = done_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_seen <= '0;
      done_seen  <= 1'b0;
    end else begin
      error_seen <= error_sync;
      done_seen  <= done_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_changed <= 1'b0;
    end else begin
      done_changed <= done_sync ^ done_seen;
    end
  end

  // Status counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count   <= '0;
      last_buffer_q <= 1'b1;
    end else if (frame_done_event) begin
      frame_count   <= frame_count + 16'd1;
      last_buffer_q <= buffer_sync;
    end
  end

  // ===========================================================================
  // Interrupts
  // ===========================================================================

  // A new event wins over a clear of the same bit in the same cycle.
  assign irq_events = {error_events, frame_done_event};
  assign irq_clear  = (write_access & (word_address == ADDRESS_IRQ_STATUS)) ? write_data_q[3:0] : 4'd0;

  assign irq_status_next = (irq_status & ~irq_clear) | irq_events;
  assign irq_enable_next = (write_access & (word_address == ADDRESS_IRQ_ENABLE)) ? write_data_q[3:0] : irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      apb_irq    <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      apb_irq    <= |(irq_status_next & irq_enable_next);
    end
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  always_comb begin
    read_value = '0;
    case (word_address)
      ADDRESS_ID:         read_value = ID_VALUE;
      ADDRESS_CTRL:       read_value[1:0] = {staged.text_enable, staged.enable};
      ADDRESS_FRAME_SIZE: begin
        read_value[11:0]  = staged.width;
        read_value[26:16] = staged.height;
      end
      ADDRESS_LINE_PITCH: read_value[23:0] = staged.line_pitch;
      ADDRESS_BASE0:      read_value[23:0] = staged.base0;
      ADDRESS_BASE1:      read_value[23:0] = staged.base1;
      ADDRESS_RC: begin
        read_value[15:0]  = staged.rc_offset;
        read_value[19:16] = staged.rc_shift;
        read_value[27:24] = staged.rc_qmin;
      end
      ADDRESS_KR_LO:      read_value = staged.kernel_r[31:0];
      ADDRESS_KR_HI:      read_value[3:0] = staged.kernel_r[35:32];
      ADDRESS_KG_LO:      read_value = staged.kernel_g[31:0];
      ADDRESS_KG_HI:      read_value[3:0] = staged.kernel_g[35:32];
      ADDRESS_KB_LO:      read_value = staged.kernel_b[31:0];
      ADDRESS_KB_HI:      read_value[3:0] = staged.kernel_b[35:32];
      ADDRESS_COMMIT:     read_value[0] = commit_pending;
      ADDRESS_STATUS: begin
        read_value[0]     = commit_pending;
        read_value[1]     = last_buffer_q;
        read_value[15:8]  = load_count;
        read_value[31:16] = frame_count;
      end
      ADDRESS_IRQ_STATUS: read_value[3:0] = irq_status;
      ADDRESS_IRQ_ENABLE: read_value[3:0] = irq_enable;
      default: ;
    endcase
  end

  // Response registers, zero outside the ready cycle
  always_ff @(posedge clk) begin
    apb_prdata  <= (access & ~write_q & mapped) ? read_value : 32'd0;
    apb_pslverr <= access & (~mapped | refused);
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // Committed set stable while acknowledged
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(load_acknowledge & $past(load_acknowledge)) | (committed == $past(committed)));

  assign displayed_buffer = last_buffer_q;

endmodule
