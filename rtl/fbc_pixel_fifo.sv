// -----------------------------------------------------------------------------
// fbc_pixel_fifo.sv : asynchronous pixel FIFO from px_clk to core_clk
// -----------------------------------------------------------------------------

module fbc_pixel_fifo (
  input  logic         px_clk,
  input  logic         px_rst_n,
  input  logic         px_fifo_rst_n,
  input  logic         px_valid,
  input  logic [119:0] px_data,
  input  logic         px_sof,
  input  logic         px_eol,
  output logic         px_ready,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         beat_valid,
  output logic [121:0] beat_data,
  input  logic         beat_ready
);

  localparam int DEPTH = 8;
  localparam int INDEX_BITS = 3;
  localparam int POINTER_BITS = INDEX_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][121:0]   entries;
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   write_gray;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [POINTER_BITS-1:0]   read_gray;
  logic [POINTER_BITS-1:0]   write_pointer_next;
  logic [POINTER_BITS-1:0]   read_gray_synced;
  logic [POINTER_BITS-1:0]   read_pointer_synced;
  logic                      accept;
  logic                      full_next;

  assign accept = px_valid & px_ready;
  assign write_pointer_next = write_pointer + POINTER_BITS'(accept);

  fbc_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk   (px_clk),
    .rst_n (px_fifo_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign read_pointer_synced = from_gray(read_gray_synced);

  // Full counts against the synchronized read pointer, so it is conservative
  assign full_next = (write_pointer_next[INDEX_BITS] != read_pointer_synced[INDEX_BITS])
                   & (write_pointer_next[INDEX_BITS-1:0] == read_pointer_synced[INDEX_BITS-1:0]);

  // Entries are the port's input registers
  always_ff @(posedge px_clk) begin
    if (accept) begin
      entries[write_pointer[INDEX_BITS-1:0]] <= {px_eol, px_sof, px_data};
    end
  end

  // The Gray pointer moves on the same edge as the entry, so an accepted beat
  // needs no later px_clk edge to reach the core side. The pointers clear
  // only with the datapath, so px_rst_n alone keeps every accepted beat.
  always_ff @(posedge px_clk or negedge px_fifo_rst_n) begin
    if (!px_fifo_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
    end
  end

  // px_rst_n alone clears px_ready at an edge, so the host and the write
  // side see one px_ready at every edge and a beat is taken whole or not at
  // all. A datapath reset clears it at once, with the pointers.
  always_ff @(posedge px_clk or negedge px_fifo_rst_n) begin
    if (!px_fifo_rst_n) begin
      px_ready <= 1'b0;
    end else if (!px_rst_n) begin
      px_ready <= 1'b0;
    end else begin
      px_ready <= !full_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] write_gray_synced;

  fbc_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign read_pointer_next = read_pointer + POINTER_BITS'(beat_valid & beat_ready);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      beat_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
      beat_valid <= to_gray(read_pointer_next) != write_gray_synced;
    end
  end

  // Head entry, held stable from its write until it is read
  assign beat_data = entries[read_pointer[INDEX_BITS-1:0]];

endmodule
