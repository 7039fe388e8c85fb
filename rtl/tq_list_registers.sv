// ============================================================================
// tq_list_registers.sv    Shadow list, status and commit request
// ============================================================================

module tq_list_registers
  import tq_pkg::*;
(
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             access,
  input  logic             access_write,
  input  logic [7:0]       access_address,
  input  logic [7:0]       access_data,
  output logic             access_refused,
  output logic [7:0]       read_data,
  output logic             commit_request,
  input  logic             commit_acknowledge,
  input  logic             tables_ready,
  output logic [63:0][7:0] shadow,
  output logic [4:0]       shadow_rounding
);

  logic acknowledge_sync;
  logic ready_sync;
  logic error;
  logic reload;
  logic reload_now;
  logic busy;
  logic list_address;
  logic commit_address;
  logic status_address;
  logic rounding_address;
  logic list_write;
  logic rounding_write;
  logic commit_write;
  logic status_clear;
  logic cancel;

  tq_sync #(
    .WIDTH (2)
  ) u_return_sync (
    .clk      (ring_clk),
    .async_in ({commit_acknowledge, tables_ready}),
    .sync_out ({acknowledge_sync, ready_sync})
  );

  // --------------------------------------------------------------------------
  // Access decode and refusal
  // --------------------------------------------------------------------------

  assign list_address   = access_address[7:6] == 2'b00;
  assign commit_address = access_address == REG_COMMIT;
  assign status_address = access_address == REG_STATUS;
  assign rounding_address = access_address == REG_ROUND;

  // The shadow stays untouched from the request until the acknowledge has
  // fallen again, and until its reload after a ring reset.
  assign busy = commit_request || acknowledge_sync || reload;

  // The rounding offset is refused as a list entry is, but 0 is legal
  assign access_refused = access_write
                          && (((list_address || commit_address || rounding_address) && (busy || !ready_sync))
                              || (list_address && access_data == 8'd0));

  assign list_write   = access && access_write && list_address && !access_refused;
  assign commit_write = access && access_write && commit_address && !access_refused;
  assign rounding_write = access && access_write && rounding_address && !access_refused;
  assign status_clear = access && access_write && status_address && access_data[1];

  // A clk reset drops tables_ready, which cancels a commit still pending
  assign cancel = commit_request && !ready_sync;

  always_comb begin
    if (list_address) begin
      read_data = shadow[access_address[5:0]];
    end else if (status_address) begin
      read_data = {5'd0, ready_sync, error, commit_request};
    end else if (rounding_address) begin
      read_data = {3'd0, shadow_rounding};
    end else begin
      read_data = 8'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Commit request, error, reload
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      commit_request <= 1'b0;
      error          <= 1'b0;
      reload         <= 1'b1;
    end else begin
      if (commit_write) begin
        commit_request <= 1'b1;
      end else if (cancel || acknowledge_sync) begin
        commit_request <= 1'b0;
      end

      if ((access && access_refused) || cancel) begin
        error <= 1'b1;
      end else if (status_clear) begin
        error <= 1'b0;
      end

      if (!acknowledge_sync) begin
        reload <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shadow list
  // --------------------------------------------------------------------------

  assign reload_now = ring_rst_n && reload && !acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    for (int n = 0; n < 64; n++) begin
      if (reload_now) begin
        shadow[n] <= FLAT_WEIGHT;
      end else if (list_write && access_address[5:0] == 6'(n)) begin
        shadow[n] <= access_data;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reload_now) begin
      shadow_rounding <= 5'd0;
    end else if (rounding_write) begin
      shadow_rounding <= access_data[4:0];
    end
  end

endmodule
