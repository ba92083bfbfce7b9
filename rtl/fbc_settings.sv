// -----------------------------------------------------------------------------
// fbc_settings.sv : pending settings loader in the core domain
// -----------------------------------------------------------------------------

module fbc_settings
  import fbc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    load_request,
  output logic                    load_done,
  output logic                    apb_request,
  input  logic                    apb_acknowledge,
  input  settings_t               committed,
  input  logic                    framer_generation,
  input  logic                    output_generation,
  input  logic [ENGINE_COUNT-1:0] engine_generation,
  input  logic [ENGINE_COUNT-1:0] writer_generation,
  output settings_t               pending,
  output logic                    pending_generation
);

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_REQUEST,
    LOAD_CONFIRM,
    LOAD_RELEASE
  } load_state_t;

  load_state_t             state;
  logic                    acknowledge_sync;
  logic [ENGINE_COUNT-1:0] writer_sync;
  logic                    units_current;
  logic [1:0]              acknowledge_count;
  logic [1:0]              quiet_count;
  logic                    sample;
  logic                    copy;
  settings_t               sampled;

  // ===========================================================================
  // Crossings
  // ===========================================================================

  fbc_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_acknowledge),
    .q     (acknowledge_sync)
  );

  fbc_sync #(
    .WIDTH (ENGINE_COUNT)
  ) u_writer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (writer_generation),
    .q     (writer_sync)
  );

  // ===========================================================================
  // Units on the current set
  // ===========================================================================

  // Registered, because a load always spends several cycles in release
  // before the next request is looked at.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      units_current <= 1'b0;
    end else begin
      units_current <= (framer_generation == pending_generation)
                     & (output_generation == pending_generation)
                     & (engine_generation == {ENGINE_COUNT{pending_generation}})
                     & (writer_sync == {ENGINE_COUNT{pending_generation}});
    end
  end

  // ===========================================================================
  // Handshake
  // ===========================================================================

  // The set is sampled on the third cycle of acknowledge and kept only if
  // the acknowledge is still high three cycles later. The synchronizer lags
  // by two cycles, so an APB reset that changed the set under the sample
  // shows as a fall within that time, and the load is asked for again.
  assign sample = (state == LOAD_REQUEST) & acknowledge_sync & (acknowledge_count == 2'd2);
  assign copy   = (state == LOAD_CONFIRM) & acknowledge_sync & (acknowledge_count == 2'd2);

  // A request goes out only after three quiet cycles of the acknowledge, so
  // that a handshake left open by a datapath reset has ended on the APB side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (acknowledge_sync) begin
      quiet_count <= '0;
    end else if (quiet_count != 2'd3) begin
      quiet_count <= quiet_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= LOAD_IDLE;
      apb_request       <= 1'b0;
      acknowledge_count <= '0;
      load_done         <= 1'b0;
    end else begin
      load_done <= copy;
      case (state)
        LOAD_IDLE: begin
          acknowledge_count <= '0;
          if (load_request & units_current & (quiet_count == 2'd3)) begin
            apb_request <= 1'b1;
            state       <= LOAD_REQUEST;
          end
        end
        LOAD_REQUEST: begin
          if (!acknowledge_sync) begin
            acknowledge_count <= '0;
          end else if (sample) begin
            acknowledge_count <= '0;
            state             <= LOAD_CONFIRM;
          end else begin
            acknowledge_count <= acknowledge_count + 2'd1;
          end
        end
        LOAD_CONFIRM: begin
          if (!acknowledge_sync) begin
            acknowledge_count <= '0;
            state             <= LOAD_REQUEST;
          end else if (copy) begin
            apb_request <= 1'b0;
            state       <= LOAD_RELEASE;
          end else begin
            acknowledge_count <= acknowledge_count + 2'd1;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            state <= LOAD_IDLE;
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Pending set
  // ===========================================================================

  // The register file holds the committed set still while acknowledged.
  always_ff @(posedge clk) begin
    if (sample) begin
      sampled <= committed;
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      pending <= sampled;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_generation <= 1'b0;
    end else if (copy & sampled.enable) begin
      pending_generation <= ~pending_generation;
    end
  end

endmodule
