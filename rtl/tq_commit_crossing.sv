// ============================================================================
// tq_commit_crossing.sv    Clock side of the scaling-list commit
// ============================================================================

module tq_commit_crossing
  import tq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             commit_request,
  input  logic [63:0][7:0] shadow,
  input  logic [4:0]       shadow_rounding,
  output logic             commit_acknowledge,
  output logic             hold_request,
  input  logic             hold_granted,
  output logic             tables_ready,
  output logic             build_start,
  output logic             flat,
  output logic [63:0][7:0] weights,
  output logic [4:0]       rounding,
  input  logic             building
);

  typedef enum logic [2:0] {
    FILL_START,
    FILL,
    IDLE,
    HOLD,
    BUILD,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   request_sync;
  logic   withdrawn;
  logic   take_copy;

  tq_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (commit_request),
    .sync_out (request_sync)
  );

  assign take_copy   = state == IDLE && request_sync;
  assign build_start = state == FILL_START || (state == HOLD && hold_granted);

  // --------------------------------------------------------------------------
  // Handshake and rebuild sequence
  // --------------------------------------------------------------------------

  // A request that falls before the acknowledge means the ring side was reset.
  // The rebuild still completes with the copy already taken, and no acknowledge
  // is raised for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state              <= FILL_START;
      flat               <= 1'b1;
      withdrawn          <= 1'b0;
      hold_request       <= 1'b0;
      tables_ready       <= 1'b0;
      commit_acknowledge <= 1'b0;
    end else begin
      case (state)
        FILL_START: begin
          state <= FILL;
        end

        FILL: begin
          if (!building) begin
            tables_ready <= 1'b1;
            state        <= IDLE;
          end
        end

        IDLE: begin
          if (take_copy) begin
            flat         <= 1'b0;
            withdrawn    <= 1'b0;
            hold_request <= 1'b1;
            state        <= HOLD;
          end
        end

        HOLD: begin
          if (!request_sync) begin
            withdrawn <= 1'b1;
          end
          if (hold_granted) begin
            state <= BUILD;
          end
        end

        BUILD: begin
          if (!request_sync) begin
            withdrawn <= 1'b1;
          end
          if (!building) begin
            hold_request <= 1'b0;
            if (withdrawn || !request_sync) begin
              state <= IDLE;
            end else begin
              commit_acknowledge <= 1'b1;
              state              <= ACKNOWLEDGE;
            end
          end
        end

        ACKNOWLEDGE: begin
          if (!request_sync) begin
            commit_acknowledge <= 1'b0;
            state              <= IDLE;
          end
        end

        default: begin
          state <= FILL_START;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // List and offset copy, the list stored in raster order
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (take_copy) begin
      for (int n = 0; n < 64; n++) begin
        weights[zigzag_raster(6'(n))] <= shadow[n];
      end
      rounding <= shadow_rounding;
    end
  end

endmodule
