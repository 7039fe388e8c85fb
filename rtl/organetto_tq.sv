// ============================================================================
// organetto_tq.sv    Luma 8x8 transform and reconstruction top
// ============================================================================

module organetto_tq #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // Source and prediction rows
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [175:0] in_data,

  // Reconstructed rows
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [87:0]  rec_data,

  // Neighbor-line reads
  input  logic         nbr_req_valid,
  output logic         nbr_req_ready,
  input  logic [9:0]   nbr_req_addr,
  input  logic [4:0]   nbr_req_ctx,
  output logic         nbr_rsp_valid,
  input  logic         nbr_rsp_ready,
  output logic [119:0] nbr_rsp_data,
  output logic [4:0]   nbr_rsp_ctx,

  // Level rows
  output logic         lvl_valid,
  input  logic         lvl_ready,
  output logic [135:0] lvl_data,

  // Register ring
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [7:0]   ring_out_data,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst_sync_n;
  logic ring_rst_sync_n;

  tq_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (rst_sync_n)
  );

  tq_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_rst_sync_n)
  );

  // Each valid and ready output of clk is a flop cleared on its reset pin by
  // rst_n itself, so that it is low as soon as rst_n falls, whatever state
  // the synchronizer powered up in. The release of rst_n needs no timing at
  // these flops, because the synchronized reset holds their inputs low.

  // Chains are stitched by the flow.
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Input link
  // --------------------------------------------------------------------------

  logic         tables_ready;
  logic         in_ready_held;
  logic         in_taken;
  logic         in_slice_ready;
  logic         in_forward_valid;
  logic         in_forward_ready;
  logic         in_backward_ready_next;
  logic [175:0] in_forward_data;
  logic         dispatch_valid;
  logic         dispatch_ready;
  logic [175:0] dispatch_data;

  // The ready flop holds the slices' readiness of the coming cycle. A row
  // taken at this edge fills the forward slice, so only the backward slice
  // can then leave room. The flop stays low until the tables are built.
  assign in_taken = in_valid && in_ready_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready_held <= 1'b0;
    end else if (!rst_sync_n) begin
      in_ready_held <= 1'b0;
    end else begin
      in_ready_held <= tables_ready && (in_backward_ready_next || (!in_taken && in_slice_ready));
    end
  end

  assign in_ready = in_ready_held;

  tq_slice_fwd #(
    .WIDTH (176)
  ) u_in_forward (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .in_valid  (in_taken),
    .in_ready  (in_slice_ready),
    .in_data   (in_data),
    .out_valid (in_forward_valid),
    .out_ready (in_forward_ready),
    .out_data  (in_forward_data)
  );

  tq_slice_bwd #(
    .WIDTH (176)
  ) u_in_backward (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .in_valid      (in_forward_valid),
    .in_ready      (in_forward_ready),
    .in_ready_next (in_backward_ready_next),
    .in_data       (in_forward_data),
    .out_valid     (dispatch_valid),
    .out_ready     (dispatch_ready),
    .out_data      (dispatch_data)
  );

  // --------------------------------------------------------------------------
  // Dispatcher and lanes
  // --------------------------------------------------------------------------

  logic                    hold_request;
  logic                    hold_granted;
  logic                    table_write;
  logic [7:0]              table_address;
  logic [63:0]             table_data;

  logic [LANES-1:0]        row_valid;
  logic [LANES-1:0]        row_ready;
  logic [LANES-1:0][159:0] row_pixels;
  logic [LANES-1:0][2:0]   row_index;
  logic [LANES-1:0][4:0]   row_ctx;
  logic [LANES-1:0][5:0]   row_qp;
  logic [LANES-1:0]        row_first;
  logic [LANES-1:0]        row_lower;
  logic [LANES-1:0]        quant_idle;

  logic [LANES-1:0]        lane_rec_valid;
  logic [LANES-1:0]        lane_rec_ready;
  logic [LANES-1:0][79:0]  lane_rec_pixels;
  logic [LANES-1:0][4:0]   lane_rec_ctx;
  logic [LANES-1:0][2:0]   lane_rec_row;
  logic [LANES-1:0]        lane_rec_first;
  logic [LANES-1:0]        lane_rec_lower;

  logic [LANES-1:0]        lane_lvl_valid;
  logic [LANES-1:0]        lane_lvl_ready;
  logic [LANES-1:0][127:0] lane_lvl_levels;
  logic [LANES-1:0][4:0]   lane_lvl_ctx;
  logic [LANES-1:0][2:0]   lane_lvl_row;

  tq_dispatcher #(
    .LANES (LANES)
  ) u_dispatcher (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .in_valid        (dispatch_valid),
    .in_ready        (dispatch_ready),
    .in_data         (dispatch_data),
    .lane_row_valid  (row_valid),
    .lane_row_ready  (row_ready),
    .lane_row_pixels (row_pixels),
    .lane_row_index  (row_index),
    .lane_row_ctx    (row_ctx),
    .lane_row_qp     (row_qp),
    .lane_row_first  (row_first),
    .lane_row_lower  (row_lower),
    .lane_quant_idle (quant_idle),
    .hold_request    (hold_request),
    .hold_granted    (hold_granted)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tq_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_sync_n),
      .scan_en       (scan_en),
      .row_valid     (row_valid[lane]),
      .row_ready     (row_ready[lane]),
      .row_pixels    (row_pixels[lane]),
      .row_index     (row_index[lane]),
      .row_ctx       (row_ctx[lane]),
      .row_qp        (row_qp[lane]),
      .row_first     (row_first[lane]),
      .row_lower     (row_lower[lane]),
      .table_write   (table_write),
      .table_address (table_address),
      .table_data    (table_data),
      .quant_idle    (quant_idle[lane]),
      .rec_valid     (lane_rec_valid[lane]),
      .rec_ready     (lane_rec_ready[lane]),
      .rec_pixels    (lane_rec_pixels[lane]),
      .rec_ctx       (lane_rec_ctx[lane]),
      .rec_row       (lane_rec_row[lane]),
      .rec_first     (lane_rec_first[lane]),
      .rec_lower     (lane_rec_lower[lane]),
      .lvl_valid     (lane_lvl_valid[lane]),
      .lvl_ready     (lane_lvl_ready[lane]),
      .lvl_levels    (lane_lvl_levels[lane]),
      .lvl_ctx       (lane_lvl_ctx[lane]),
      .lvl_row       (lane_lvl_row[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Collector
  // --------------------------------------------------------------------------

  logic         collect_rec_valid;
  logic         collect_rec_ready;
  logic [87:0]  collect_rec_data;
  logic         collect_lvl_valid;
  logic         collect_lvl_ready;
  logic [135:0] collect_lvl_data;
  logic         line_valid;
  logic [79:0]  line_pixels;
  logic [4:0]   line_ctx;
  logic         line_first;
  logic         line_lower;

  tq_collector #(
    .LANES (LANES)
  ) u_collector (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .lane_rec_valid  (lane_rec_valid),
    .lane_rec_ready  (lane_rec_ready),
    .lane_rec_pixels (lane_rec_pixels),
    .lane_rec_ctx    (lane_rec_ctx),
    .lane_rec_row    (lane_rec_row),
    .lane_rec_first  (lane_rec_first),
    .lane_rec_lower  (lane_rec_lower),
    .lane_lvl_valid  (lane_lvl_valid),
    .lane_lvl_ready  (lane_lvl_ready),
    .lane_lvl_levels (lane_lvl_levels),
    .lane_lvl_ctx    (lane_lvl_ctx),
    .lane_lvl_row    (lane_lvl_row),
    .rec_valid       (collect_rec_valid),
    .rec_ready       (collect_rec_ready),
    .rec_data        (collect_rec_data),
    .lvl_valid       (collect_lvl_valid),
    .lvl_ready       (collect_lvl_ready),
    .lvl_data        (collect_lvl_data),
    .line_valid      (line_valid),
    .line_pixels     (line_pixels),
    .line_ctx        (line_ctx),
    .line_first      (line_first),
    .line_lower      (line_lower)
  );

  // --------------------------------------------------------------------------
  // Reconstructed row link
  // --------------------------------------------------------------------------

  logic        rec_forward_valid;
  logic        rec_backward_valid;
  logic        rec_backward_ready;
  logic [87:0] rec_backward_data;

  tq_slice_bwd #(
    .WIDTH (88)
  ) u_rec_backward (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .in_valid  (collect_rec_valid),
    .in_ready  (collect_rec_ready),
    .in_data   (collect_rec_data),
    .out_valid (rec_backward_valid),
    .out_ready (rec_backward_ready),
    .out_data  (rec_backward_data)
  );

  tq_slice_out #(
    .WIDTH (88)
  ) u_rec_forward (
    .clk       (clk),
    .pin_rst_n (rst_n),
    .rst_n     (rst_sync_n),
    .in_valid  (rec_backward_valid),
    .in_ready  (rec_backward_ready),
    .in_data   (rec_backward_data),
    .out_valid (rec_forward_valid),
    .out_ready (rec_ready),
    .out_data  (rec_data)
  );

  assign rec_valid = rec_forward_valid;

  // --------------------------------------------------------------------------
  // Level row link
  // --------------------------------------------------------------------------

  logic         lvl_forward_valid;
  logic         lvl_load;
  logic         lvl_data_clk;
  logic         lvl_backward_valid;
  logic [135:0] lvl_backward_data;

  tq_slice_bwd #(
    .WIDTH (136)
  ) u_lvl_backward (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .in_valid  (collect_lvl_valid),
    .in_ready  (collect_lvl_ready),
    .in_data   (collect_lvl_data),
    .out_valid (lvl_backward_valid),
    .out_ready (lvl_load),
    .out_data  (lvl_backward_data)
  );

  // Forward slice at the pins. Its data register is clocked through a gate,
  // so that lvl_ready, which has the shortest budget of the ready inputs,
  // reaches one gate enable instead of the enables of 136 flops.
  assign lvl_load = !lvl_forward_valid || lvl_ready;

  tq_clock_gate u_lvl_gate (
    .clk         (clk),
    .enable      (lvl_load),
    .test_enable (scan_en),
    .gated_clk   (lvl_data_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lvl_forward_valid <= 1'b0;
    end else if (!rst_sync_n) begin
      lvl_forward_valid <= 1'b0;
    end else if (lvl_load) begin
      lvl_forward_valid <= lvl_backward_valid;
    end
  end

  always_ff @(posedge lvl_data_clk) begin
    lvl_data <= lvl_backward_data;
  end

  assign lvl_valid = lvl_forward_valid;

  // --------------------------------------------------------------------------
  // Neighbor-line read links and line store
  // --------------------------------------------------------------------------

  logic         request_taken;
  logic         request_ready_held;
  logic         request_was_ready;
  logic         slot_free;
  logic         second_slot_free;
  logic         request_slice_ready;
  logic         request_forward_valid;
  logic         request_forward_ready;
  logic         request_backward_ready_next;
  logic [14:0]  request_forward_data;
  logic         request_valid;
  logic         request_ready;
  logic [14:0]  request_data;
  logic         response_valid;
  logic         response_ready;
  logic [119:0] response_data;
  logic [4:0]   response_ctx;
  logic         response_forward_valid;
  logic         response_backward_valid;
  logic         response_backward_ready;
  logic [124:0] response_backward_data;

  // The ready flop holds the slices' readiness of the coming cycle and a
  // free response slot for the read that it would take.
  assign request_taken = nbr_req_valid && request_ready_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_ready_held <= 1'b0;
    end else if (!rst_sync_n) begin
      request_ready_held <= 1'b0;
    end else if (request_taken) begin
      request_ready_held <= request_backward_ready_next && second_slot_free;
    end else begin
      request_ready_held <= (request_backward_ready_next || request_slice_ready) && slot_free;
    end
  end

  assign nbr_req_ready = request_ready_held;

  // The line store counts a read's slot a cycle after the pins take it, from
  // the forward slice's valid after a cycle of ready, so that nbr_req_valid
  // drives no counter.
  always_ff @(posedge clk) begin
    request_was_ready <= request_ready_held;
  end

  tq_slice_fwd #(
    .WIDTH (15)
  ) u_request_forward (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .in_valid  (request_taken),
    .in_ready  (request_slice_ready),
    .in_data   ({nbr_req_ctx, nbr_req_addr}),
    .out_valid (request_forward_valid),
    .out_ready (request_forward_ready),
    .out_data  (request_forward_data)
  );

  tq_slice_bwd #(
    .WIDTH (15)
  ) u_request_backward (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .in_valid      (request_forward_valid),
    .in_ready      (request_forward_ready),
    .in_ready_next (request_backward_ready_next),
    .in_data       (request_forward_data),
    .out_valid     (request_valid),
    .out_ready     (request_ready),
    .out_data      (request_data)
  );

  tq_line_store u_line_store (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .line_valid       (line_valid),
    .line_pixels      (line_pixels),
    .line_ctx         (line_ctx),
    .line_first       (line_first),
    .line_lower       (line_lower),
    .request_counted  (request_forward_valid && request_was_ready),
    .slot_free        (slot_free),
    .second_slot_free (second_slot_free),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request_address  (request_data[9:0]),
    .request_ctx      (request_data[14:10]),
    .response_valid   (response_valid),
    .response_ready   (response_ready),
    .response_data    (response_data),
    .response_ctx     (response_ctx)
  );

  tq_slice_bwd #(
    .WIDTH (125)
  ) u_response_backward (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .in_valid  (response_valid),
    .in_ready  (response_ready),
    .in_data   ({response_ctx, response_data}),
    .out_valid (response_backward_valid),
    .out_ready (response_backward_ready),
    .out_data  (response_backward_data)
  );

  tq_slice_out #(
    .WIDTH (125)
  ) u_response_forward (
    .clk       (clk),
    .pin_rst_n (rst_n),
    .rst_n     (rst_sync_n),
    .in_valid  (response_backward_valid),
    .in_ready  (response_backward_ready),
    .in_data   (response_backward_data),
    .out_valid (response_forward_valid),
    .out_ready (nbr_rsp_ready),
    .out_data  ({nbr_rsp_ctx, nbr_rsp_data})
  );

  assign nbr_rsp_valid = response_forward_valid;

  // --------------------------------------------------------------------------
  // Scaling list and register ring
  // --------------------------------------------------------------------------

  logic list_ring_in_ready;
  logic list_ring_out_valid;

  tq_scaling_list u_scaling_list (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_valid  (ring_in_valid && ring_rst_sync_n),
    .ring_in_ready  (list_ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (list_ring_out_valid),
    .ring_out_ready (ring_out_ready && ring_rst_sync_n),
    .ring_out_data  (ring_out_data),
    .hold_request   (hold_request),
    .hold_granted   (hold_granted),
    .tables_ready   (tables_ready),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_data     (table_data)
  );

  assign ring_in_ready  = list_ring_in_ready && ring_rst_sync_n;
  assign ring_out_valid = list_ring_out_valid && ring_rst_sync_n;

endmodule
