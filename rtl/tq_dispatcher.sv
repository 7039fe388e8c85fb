// ============================================================================
// tq_dispatcher.sv    Deals input blocks round-robin to the lanes
// ============================================================================

module tq_dispatcher #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Rows from the input slices
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [175:0]            in_data,

  // Row links to the lanes
  output logic [LANES-1:0]        lane_row_valid,
  input  logic [LANES-1:0]        lane_row_ready,
  output logic [LANES-1:0][159:0] lane_row_pixels,
  output logic [LANES-1:0][2:0]   lane_row_index,
  output logic [LANES-1:0][4:0]   lane_row_ctx,
  output logic [LANES-1:0][5:0]   lane_row_qp,
  output logic [LANES-1:0]        lane_row_first,
  output logic [LANES-1:0]        lane_row_lower,
  input  logic [LANES-1:0]        lane_quant_idle,

  // Table rebuild handshake
  input  logic                    hold_request,
  output logic                    hold_granted
);

  // --------------------------------------------------------------------------
  // Block framing
  // --------------------------------------------------------------------------

  localparam int ROW_W    = 176;
  localparam int SETTLE   = 3;
  localparam int LANE_W   = $clog2(LANES);

  logic [2:0]  row_count;
  logic [LANE_W-1:0] lane_pointer;
  logic [4:0]  block_ctx;
  logic [5:0]  block_qp;
  logic        block_first;
  logic        block_lower;
  logic        row_zero;
  logic        stopped;
  logic        stage_in_ready;
  logic        accept;
  logic [ROW_W-1:0] row_word;

  assign row_zero = (row_count == 3'd0);
  assign stopped  = hold_request && row_zero;
  assign in_ready = stage_in_ready && !stopped;
  assign accept   = in_valid && in_ready;

  // Context, QP, first and lower come from row 0 only.
  always_comb begin
    row_word          = '0;
    row_word[159:0]   = in_data[159:0];
    row_word[162:160] = row_count;
    row_word[167:163] = row_zero ? in_data[164:160] : block_ctx;
    row_word[173:168] = row_zero ? in_data[170:165] : block_qp;
    row_word[174]     = row_zero ? in_data[174] : block_first;
    row_word[175]     = row_zero ? in_data[175] : block_lower;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count    <= 3'd0;
      lane_pointer <= '0;
    end else if (accept) begin
      row_count <= row_count + 1'b1;
      if (row_count == 3'd7) begin
        lane_pointer <= (lane_pointer == LANE_W'(LANES - 1)) ? '0 : lane_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && row_zero) begin
      block_ctx   <= in_data[164:160];
      block_qp    <= in_data[170:165];
      block_first <= in_data[174];
      block_lower <= in_data[175];
    end
  end

  // --------------------------------------------------------------------------
  // Output register, then one backward slice per lane link
  // --------------------------------------------------------------------------

  logic             stage_valid;
  logic             stage_out_ready;
  logic [ROW_W-1:0] stage_word;
  logic [LANE_W-1:0] stage_lane;

  tq_slice_fwd #(
    .WIDTH (ROW_W + LANE_W)
  ) u_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (accept),
    .in_ready  (stage_in_ready),
    .in_data   ({lane_pointer, row_word}),
    .out_valid (stage_valid),
    .out_ready (stage_out_ready),
    .out_data  ({stage_lane, stage_word})
  );

  logic [LANES-1:0] slice_in_ready;

  assign stage_out_ready = slice_in_ready[stage_lane];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [ROW_W-1:0] link_word;

    tq_slice_bwd #(
      .WIDTH (ROW_W)
    ) u_link (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (stage_valid && (stage_lane == LANE_W'(lane))),
      .in_ready  (slice_in_ready[lane]),
      .in_data   (stage_word),
      .out_valid (lane_row_valid[lane]),
      .out_ready (lane_row_ready[lane]),
      .out_data  (link_word)
    );

    assign lane_row_pixels[lane] = link_word[159:0];
    assign lane_row_index[lane]  = link_word[162:160];
    assign lane_row_ctx[lane]    = link_word[167:163];
    assign lane_row_qp[lane]     = link_word[173:168];
    assign lane_row_first[lane]  = link_word[174];
    assign lane_row_lower[lane]  = link_word[175];
  end

  // --------------------------------------------------------------------------
  // Hold for a table rebuild
  // --------------------------------------------------------------------------

  // A lane may lower quant_idle up to two cycles after it accepts a row, so
  // quant_idle is only trusted once every link has been empty for SETTLE cycles.
  logic [1:0] settle_count;
  logic       links_empty;
  logic       lanes_idle;

  assign links_empty = stopped && !stage_valid && (lane_row_valid == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
      lanes_idle   <= 1'b0;
      hold_granted <= 1'b0;
    end else begin
      if (!links_empty) begin
        settle_count <= 2'd0;
      end else if (settle_count != 2'(SETTLE)) begin
        settle_count <= settle_count + 1'b1;
      end
      lanes_idle   <= (lane_quant_idle == '1);
      hold_granted <= hold_request && links_empty && (settle_count == 2'(SETTLE)) && lanes_idle;
    end
  end

endmodule
