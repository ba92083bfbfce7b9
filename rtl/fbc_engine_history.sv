// -----------------------------------------------------------------------------
// fbc_engine_history.sv : eight-entry colour history and group lookup
// -----------------------------------------------------------------------------
module fbc_engine_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update,
  input  logic [19:0] update_value,
  input  logic        update_clear,
  input  logic [39:0] group_values,
  output logic        group_found,
  output logic [5:0]  group_indexes
);

  logic [19:0] entries [8];
  logic [7:0]  update_match;
  logic [1:0]  value_found;

  // Update with each reconstructed pixel
  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      update_match[entry] = entries[entry] == update_value;
    end
  end

  // The last pixel of a slice line empties the history for the next line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 8; entry++) begin
        entries[entry] <= 20'd0;
      end
    end else if (update) begin
      if (update_clear) begin
        for (int entry = 0; entry < 8; entry++) begin
          entries[entry] <= 20'd0;
        end
      end else if (update_match == 8'd0) begin
        entries[0] <= update_value;
        for (int entry = 1; entry < 8; entry++) begin
          entries[entry] <= entries[entry - 1];
        end
      end
    end
  end

  // Lowest matching index of each value looked up
  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      value_found[pixel]              = 1'b0;
      group_indexes[pixel * 3 +: 3]   = 3'd0;
      for (int entry = 7; entry >= 0; entry--) begin
        if (entries[entry] == group_values[pixel * 20 +: 20]) begin
          value_found[pixel]            = 1'b1;
          group_indexes[pixel * 3 +: 3] = 3'(entry);
        end
      end
    end
  end

  assign group_found = &value_found;

endmodule
