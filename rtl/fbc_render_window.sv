// -----------------------------------------------------------------------------
// fbc_render_window.sv : renderer 3x3 window over three rows
// -----------------------------------------------------------------------------

module fbc_render_window (
  input  logic              clk,
  input  logic [5:0][119:0] read_data,
  input  logic [119:0]      word_data,
  input  logic [5:0]        top_select,
  input  logic [5:0]        middle_select,
  input  logic              bottom_from_input,
  input  logic              word_step,
  input  logic              first_word,
  input  logic              pair_second,
  input  logic              last_word,
  input  logic              row_even,
  output logic [119:0]      write_data,
  output logic [89:0]       even_taps,
  output logic [89:0]       odd_taps,
  output logic [89:0]       green_even_taps,
  output logic [89:0]       green_odd_taps
);

  // ---------------------------------------------------------------------------
  // Next word of each row
  // ---------------------------------------------------------------------------

  logic [2:0][119:0] next_word;

  always_comb begin
    next_word[0] = '0;
    next_word[1] = '0;
    for (int macro = 0; macro < 6; macro++) begin
      next_word[0] = next_word[0] | (read_data[macro] & {120{top_select[macro]}});
      next_word[1] = next_word[1] | (read_data[macro] & {120{middle_select[macro]}});
    end
    if (bottom_from_input) begin
      next_word[2] = word_data;
    end else begin
      next_word[2] = next_word[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Current word and the column before it
  // ---------------------------------------------------------------------------

  logic [2:0][119:0] current_word;
  logic [2:0][29:0]  previous_column;

  always_ff @(posedge clk) begin
    if (word_step) begin
      current_word <= next_word;
      for (int row = 0; row < 3; row++) begin
        if (first_word) begin
          previous_column[row] <= next_word[row][29:0];
        end else begin
          previous_column[row] <= current_word[row][119:90];
        end
      end
    end
  end

  // Every word written to the row buffers is the input word of the cycle
  // before, both for a first row and for the bottom row of the window.
  always_ff @(posedge clk) begin
    write_data <= word_data;
  end

  // ---------------------------------------------------------------------------
  // Four columns of the pair
  // ---------------------------------------------------------------------------

  logic [3:0][2:0][29:0] columns;

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      if (pair_second) begin
        columns[0][row] = current_word[row][59:30];
        columns[1][row] = current_word[row][89:60];
        columns[2][row] = current_word[row][119:90];
        if (last_word) begin
          columns[3][row] = current_word[row][119:90];
        end else begin
          columns[3][row] = next_word[row][29:0];
        end
      end else begin
        columns[0][row] = previous_column[row];
        columns[1][row] = current_word[row][29:0];
        columns[2][row] = current_word[row][59:30];
        columns[3][row] = current_word[row][89:60];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Filter inputs
  // ---------------------------------------------------------------------------

  logic [2:0][3:0][9:0] green;

  // Red sits where x + y is even, so the even pixel of a pair filters red on
  // even rows and blue on odd rows, and the odd pixel the other channel.
  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        if (row_even) begin
          even_taps[10*(3*row+column) +: 10] <= columns[column][row][29:20];
          odd_taps[10*(3*row+column) +: 10] <= columns[column+1][row][9:0];
        end else begin
          even_taps[10*(3*row+column) +: 10] <= columns[column][row][9:0];
          odd_taps[10*(3*row+column) +: 10] <= columns[column+1][row][29:20];
        end
      end
      for (int column = 0; column < 4; column++) begin
        green[row][column] <= columns[column][row][19:10];
      end
    end
  end

  // Green is shared by both pixels
  always_comb begin
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        green_even_taps[10*(3*row+column) +: 10] = green[row][column];
        green_odd_taps[10*(3*row+column) +: 10] = green[row][column+1];
      end
    end
  end

endmodule
