// -----------------------------------------------------------------------------
// fbc_tb_grant.sv : frame-store grant generator
// -----------------------------------------------------------------------------

module fbc_tb_grant
  import fbc_tb_pkg::*;
(
  input  logic fm_clk,
  input  int   pattern,
  output logic fm_grant
);

  // Pattern state
  int idle_cycles;
  int gap;
  int burst_left;
  int pause_left;

  initial begin
    fm_grant    = 1'b0;
    idle_cycles = 3;
    gap         = 3;
    burst_left  = 0;
    pause_left  = 0;
  end

  // Three idle cycles before every grant
  always @(posedge fm_clk) begin
    logic grant;
    grant = 1'b0;

    case (pattern)
      GRANT_STARVED: begin
        if (idle_cycles >= gap) begin
          grant = 1'b1;
          gap   = 16 + int'($urandom_range(40));
        end
      end

      GRANT_BURSTY: begin
        if (pause_left > 0) begin
          pause_left = pause_left - 1;
        end
        else if (burst_left > 0) begin
          burst_left = burst_left - 1;
          grant      = idle_cycles >= 3;
        end
        else begin
          burst_left = 64 + int'($urandom_range(192));
          pause_left = 200 + int'($urandom_range(1000));
        end
      end

      default: grant = idle_cycles >= 3;
    endcase

    fm_grant    <= grant;
    idle_cycles = grant ? 0 : idle_cycles + 1;
  end

endmodule
