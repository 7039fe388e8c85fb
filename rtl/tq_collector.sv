// ============================================================================
// tq_collector.sv    Returns lane rows in issue order
// ============================================================================

module tq_collector #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Reconstructed rows from the lanes
  input  logic [LANES-1:0]        lane_rec_valid,
  output logic [LANES-1:0]        lane_rec_ready,
  input  logic [LANES-1:0][79:0]  lane_rec_pixels,
  input  logic [LANES-1:0][4:0]   lane_rec_ctx,
  input  logic [LANES-1:0][2:0]   lane_rec_row,
  input  logic [LANES-1:0]        lane_rec_first,
  input  logic [LANES-1:0]        lane_rec_lower,

  // Level rows from the lanes
  input  logic [LANES-1:0]        lane_lvl_valid,
  output logic [LANES-1:0]        lane_lvl_ready,
  input  logic [LANES-1:0][127:0] lane_lvl_levels,
  input  logic [LANES-1:0][4:0]   lane_lvl_ctx,
  input  logic [LANES-1:0][2:0]   lane_lvl_row,

  // Reconstructed rows to the output slices
  output logic                    rec_valid,
  input  logic                    rec_ready,
  output logic [87:0]             rec_data,

  // Level rows to the output slices
  output logic                    lvl_valid,
  input  logic                    lvl_ready,
  output logic [135:0]            lvl_data,

  // Bottom rows to the line store
  output logic                    line_valid,
  output logic [79:0]             line_pixels,
  output logic [4:0]              line_ctx,
  output logic                    line_first,
  output logic                    line_lower
);

  // --------------------------------------------------------------------------
  // Input registers of the lane links
  // --------------------------------------------------------------------------

  logic [LANES-1:0]   rec_slice_valid;
  logic [LANES-1:0]   rec_slice_ready;
  logic [89:0]        rec_slice_data [LANES];
  logic [LANES-1:0]   lvl_slice_valid;
  logic [LANES-1:0]   lvl_slice_ready;
  logic [135:0]       lvl_slice_data [LANES];
  localparam int LANE_W = $clog2(LANES);

  logic [LANE_W-1:0]  rec_pointer;
  logic [LANE_W-1:0]  lvl_pointer;
  logic               hop_in_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tq_slice_fwd #(
      .WIDTH (90)
    ) u_rec_register (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (lane_rec_valid[lane]),
      .in_ready  (lane_rec_ready[lane]),
      .in_data   ({lane_rec_lower[lane], lane_rec_first[lane], lane_rec_row[lane], lane_rec_ctx[lane], lane_rec_pixels[lane]}),
      .out_valid (rec_slice_valid[lane]),
      .out_ready (rec_slice_ready[lane]),
      .out_data  (rec_slice_data[lane])
    );

    tq_slice_fwd #(
      .WIDTH (136)
    ) u_lvl_register (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (lane_lvl_valid[lane]),
      .in_ready  (lane_lvl_ready[lane]),
      .in_data   ({lane_lvl_row[lane], lane_lvl_ctx[lane], lane_lvl_levels[lane]}),
      .out_valid (lvl_slice_valid[lane]),
      .out_ready (lvl_slice_ready[lane]),
      .out_data  (lvl_slice_data[lane])
    );

    assign rec_slice_ready[lane] = rec_ready && (rec_pointer == LANE_W'(lane));
    assign lvl_slice_ready[lane] = hop_in_ready && (lvl_pointer == LANE_W'(lane));
  end

  // --------------------------------------------------------------------------
  // Reconstructed rows in issue order
  // --------------------------------------------------------------------------

  logic [2:0]  rec_row_count;
  logic [89:0] rec_selected;
  logic        rec_taken;

  assign rec_selected = rec_slice_data[rec_pointer];
  assign rec_valid    = rec_slice_valid[rec_pointer];
  assign rec_data     = rec_selected[87:0];
  assign rec_taken    = rec_valid && rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_row_count <= 3'd0;
      rec_pointer   <= '0;
    end else if (rec_taken) begin
      rec_row_count <= rec_row_count + 1'b1;
      if (rec_row_count == 3'd7) begin
        rec_pointer <= (rec_pointer == LANE_W'(LANES - 1)) ? '0 : rec_pointer + 1'b1;
      end
    end
  end

  // Row 7 goes to the line store as it enters the output slice, without a ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= rec_taken && (rec_row_count == 3'd7) && (rec_selected[89] || rec_selected[88]);
    end
  end

  always_ff @(posedge clk) begin
    if (rec_taken && (rec_row_count == 3'd7)) begin
      line_pixels <= rec_selected[79:0];
      line_ctx    <= rec_selected[84:80];
      line_first  <= rec_selected[88];
      line_lower  <= rec_selected[89];
    end
  end

  // --------------------------------------------------------------------------
  // Level rows in issue order
  // --------------------------------------------------------------------------

  logic [2:0]   lvl_row_count;
  logic         lvl_selected_valid;
  logic         hop_valid;
  logic         hop_ready;
  logic [135:0] hop_data;

  assign lvl_selected_valid = lvl_slice_valid[lvl_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lvl_row_count <= 3'd0;
      lvl_pointer   <= '0;
    end else if (lvl_selected_valid && hop_in_ready) begin
      lvl_row_count <= lvl_row_count + 1'b1;
      if (lvl_row_count == 3'd7) begin
        lvl_pointer <= (lvl_pointer == LANE_W'(LANES - 1)) ? '0 : lvl_pointer + 1'b1;
      end
    end
  end

  // Registered hop to the level slices at the east end of the north edge
  tq_slice_fwd #(
    .WIDTH (136)
  ) u_hop_forward (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (lvl_selected_valid),
    .in_ready  (hop_in_ready),
    .in_data   (lvl_slice_data[lvl_pointer]),
    .out_valid (hop_valid),
    .out_ready (hop_ready),
    .out_data  (hop_data)
  );

  tq_slice_bwd #(
    .WIDTH (136)
  ) u_hop_backward (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (hop_valid),
    .in_ready  (hop_ready),
    .in_data   (hop_data),
    .out_valid (lvl_valid),
    .out_ready (lvl_ready),
    .out_data  (lvl_data)
  );

endmodule
