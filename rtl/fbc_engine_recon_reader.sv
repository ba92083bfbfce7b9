// -----------------------------------------------------------------------------
// fbc_engine_recon_reader.sv : previous reconstructed line read side
// -----------------------------------------------------------------------------
module fbc_engine_recon_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         line_valid,
  input  logic [8:0]   line_pairs,
  input  logic         line_row0,
  output logic         line_ready,
  input  logic [2:0]   writer_lines,
  input  logic [7:0]   writer_words,
  input  logic         writer_grant,
  output logic         read_request,
  output logic [7:0]   read_address,
  input  logic         read_grant,
  input  logic         word_arrival,
  input  logic [127:0] word_data,
  output logic         pair_valid,
  output logic [39:0]  pair_data,
  input  logic         pair_ready
);

  // Line queue from the ring side
  logic [1:0]  queue_valid;
  logic [8:0]  queue_pairs [2];
  logic [1:0]  queue_row0;
  logic        queue_read;
  logic        queue_write;
  logic        queue_head;
  logic        queue_tail;

  // Reading
  logic        reading;
  logic [7:0]  word_index;
  logic [7:0]  word_final;
  logic [2:0]  reader_line;
  logic [2:0]  line_distance;
  logic        word_written;
  logic        word_room;
  logic        unpack_line_ready;
  logic [7:0]  line_words;

  // ---------------------------------------------------------------------------
  // Line queue
  // ---------------------------------------------------------------------------

  assign line_ready  = ~queue_valid[queue_tail];
  assign queue_write = line_valid & line_ready;
  assign queue_read  = queue_valid[queue_head] & ~reading & unpack_line_ready;

  always_ff @(posedge clk) begin
    if (queue_write) begin
      queue_pairs[queue_tail] <= line_pairs;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
      queue_row0  <= 2'b00;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      if (queue_write) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_row0[queue_tail]  <= line_row0;
        queue_tail              <= ~queue_tail;
      end
      if (queue_read) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head              <= ~queue_head;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word reads
  // ---------------------------------------------------------------------------

  // Row 0 needs no reads. Other lines read every word that holds a pair.
  assign line_words = 8'((({3'd0, queue_pairs[queue_head]} * 12'd5) + 12'd15) >> 4);

  // The writer must have finished the word of the line above
  assign line_distance = reader_line - writer_lines;
  assign word_written  = (line_distance == 3'd0)
                       | ((line_distance == 3'd1) & (writer_words > word_index));

  assign read_request = reading & word_written & word_room;
  assign read_address = word_index;

  always_ff @(posedge clk) begin
    if (queue_read) begin
      word_final <= line_words - 8'd1;
      word_index <= 8'd0;
    end else if (read_grant) begin
      word_index <= word_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      reader_line <= 3'd0;
    end else begin
      if (queue_read) begin
        reading <= ~queue_row0[queue_head];
        if (queue_row0[queue_head]) begin
          reader_line <= reader_line + 3'd1;
        end
      end else if (read_grant && word_index == word_final) begin
        reading     <= 1'b0;
        reader_line <= reader_line + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Unpacking
  // ---------------------------------------------------------------------------

  fbc_engine_pair_unpacker u_unpacker (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_room      (word_room),
    .word_granted   (read_grant),
    .word_arrival   (word_arrival),
    .word_data      (word_data),
    .line_valid     (queue_read),
    .line_pairs     (queue_pairs[queue_head]),
    .line_constant  (queue_row0[queue_head]),
    .line_tag       (1'b0),
    .line_ready     (unpack_line_ready),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_first     (),
    .pair_last      (),
    .pair_tag       (),
    .pair_ready     (pair_ready)
  );

  // The reader stays at most three lines ahead of the writer
  assert property (@(posedge clk)
    !rst_n || (line_distance <= 3'd3));

  // A word of the line above is read before the writer replaces it
  assert property (@(posedge clk)
    !rst_n || !writer_grant || (line_distance != 3'd0) || (reading && word_index > writer_words));

endmodule
