// -----------------------------------------------------------------------------
// fbc_rate_buffer.sv : two-clock FIFO of coded words
// -----------------------------------------------------------------------------

module fbc_rate_buffer (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        word_ready,
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  output logic [63:0] read_data,
  input  logic        read_ready
);

  // Pointers carry one wrap bit above the 7-bit macro address.
  localparam int POINTER_BITS = 8;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_step;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_step;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] full_gray;
  logic                    write_accept;
  logic                    full;

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_step;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_step;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic                    empty;
  logic                    read_issue;
  logic                    read_in_flight;
  logic                    read_pop;
  logic                    head_valid;
  logic                    tail_valid;
  logic [63:0]             head_data;
  logic [63:0]             tail_data;
  logic [63:0]             macro_data;
  logic                    head_load;
  logic                    head_from_tail;
  logic                    tail_load;

  // ===========================================================================
  // Storage
  // ===========================================================================

  fbc_regfile_128x64 u_regfile (
    .write_clk     (write_clk),
    .write_enable  (write_accept),
    .write_address (write_pointer[6:0]),
    .write_data    (word_data),
    .read_clk      (read_clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer[6:0]),
    .read_data     (macro_data)
  );

  // ===========================================================================
  // Write side
  // ===========================================================================

  assign word_ready   = ~full;
  assign write_accept = word_valid & word_ready;

  // Pointers
  // The next pointer is worked out ahead, so the accept only selects it.
  assign write_pointer_step = write_pointer + 1'b1;
  assign write_gray_step    = write_pointer_step ^ (write_pointer_step >> 1);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_step;
      write_gray    <= write_gray_step;
    end
  end

  fbc_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // Full flag
  // It is computed against the read pointer of the previous cycle, so it can
  // stay high one cycle longer than needed but never clears too early.
  assign full_gray = {~read_gray_sync[POINTER_BITS-1:POINTER_BITS-2],
                      read_gray_sync[POINTER_BITS-3:0]};

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      full <= 1'b0;
    end else begin
      full <= write_accept ? (write_gray_step == full_gray) : (write_gray == full_gray);
    end
  end

  // ===========================================================================
  // Read side
  // ===========================================================================

  fbc_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign empty    = (read_gray == write_gray_sync);
  assign read_pop = head_valid & read_ready;

  // Prefetch
  // A macro read lands in the output stage one cycle after it is issued, so a
  // read is issued only while the head and tail registers will have room.
  assign read_issue = ~empty & (~head_valid | read_pop | (~tail_valid & ~read_in_flight));

  // Pointers
  assign read_pointer_step = read_pointer + 1'b1;
  assign read_gray_step    = read_pointer_step ^ (read_pointer_step >> 1);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_issue) begin
      read_pointer <= read_pointer_step;
      read_gray    <= read_gray_step;
    end
  end

  // Output stage control
  assign head_load      = ~head_valid | read_pop;
  assign head_from_tail = read_pop & tail_valid;
  assign tail_load      = head_valid & ~read_pop & read_in_flight;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_in_flight <= 1'b0;
      head_valid     <= 1'b0;
      tail_valid     <= 1'b0;
    end else begin
      read_in_flight <= read_issue;
      if (head_load) begin
        head_valid <= head_from_tail | read_in_flight;
      end
      if (head_from_tail) begin
        tail_valid <= 1'b0;
      end else if (tail_load) begin
        tail_valid <= 1'b1;
      end
    end
  end

  // Output stage data
  // The tail never holds a word while a read is in flight, so it simply
  // takes every word that lands.
  always_ff @(posedge read_clk) begin
    if (head_load) begin
      head_data <= head_from_tail ? tail_data : macro_data;
    end
    if (read_in_flight) begin
      tail_data <= macro_data;
    end
  end

  assign read_valid = head_valid;
  assign read_data  = head_data;

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // Output stage overflow
  assert property (@(posedge read_clk) disable iff (!read_rst_n)
                   !(tail_valid & read_in_flight));

endmodule
