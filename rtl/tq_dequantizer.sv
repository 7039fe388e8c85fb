// ============================================================================
// tq_dequantizer.sv    Level scaling with the 18-bit level rule
// ============================================================================

module tq_dequantizer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             level_valid,
  input  logic [4:0]       level_beat,
  input  logic [1:0]       level_tag,
  input  logic [15:0]      level_value [2],
  input  logic [13:0]      level_scale [2],

  input  logic [3:0][3:0]  block_shift,
  input  logic [3:0][4:0]  block_ctx,
  input  logic [3:0]       block_first,
  input  logic [3:0]       block_lower,

  output logic             coef_valid,
  output logic [4:0]       coef_beat,
  output logic [1:0]       coef_tag,
  output logic [4:0]       coef_ctx,
  output logic             coef_first,
  output logic             coef_lower,
  output logic [17:0]      coef_value [2],
  output logic [15:0]      coef_level [2]
);

  // ==========================================================================
  // Stage 1: scale products
  // ==========================================================================

  // Both candidate levels are scaled in parallel. The reduced level L - sign(L)
  // scales to L * LS - sign(L) * LS, so it costs one more row in stage 2.

  logic                product_valid;
  logic [4:0]          product_beat;
  logic [1:0]          product_tag;
  logic signed [23:0]  product_low [2];
  logic signed [23:0]  product_high [2];
  logic signed [14:0]  product_step [2];
  logic [15:0]         product_level [2];
  logic [15:0]         product_reduced [2];
  logic [5:0]          product_round;

  logic [3:0]          level_shift;
  logic [5:0]          level_round;

  assign level_shift = block_shift[level_tag];
  assign level_round = (level_shift < 4'd6) ? (6'd32 >> level_shift) : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= level_valid;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_product
    logic signed [15:0] level;
    logic               positive;
    logic               negative;

    assign level    = $signed(level_value[k]);
    assign positive = !level[15] && (level != 16'sd0);
    assign negative = level[15];

    always_ff @(posedge clk) begin
      if (level_valid) begin
        product_low[k]     <= 24'(level) * $signed({17'd0, level_scale[k][6:0]});
        product_high[k]    <= 24'(level) * $signed({17'd0, level_scale[k][13:7]});
        product_level[k]   <= level_value[k];
        if (positive) begin
          product_step[k]    <= -$signed({1'b0, level_scale[k]});
          product_reduced[k] <= level_value[k] - 16'd1;
        end else if (negative) begin
          product_step[k]    <= $signed({1'b0, level_scale[k]});
          product_reduced[k] <= level_value[k] + 16'd1;
        end else begin
          product_step[k]    <= 15'sd0;
          product_reduced[k] <= level_value[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (level_valid) begin
      product_beat  <= level_beat;
      product_tag   <= level_tag;
      product_round <= level_round;
    end
  end

  // ==========================================================================
  // Stage 2: sums with rounding
  // ==========================================================================

  logic                sum_valid;
  logic [4:0]          sum_beat;
  logic [1:0]          sum_tag;
  logic signed [30:0]  sum_value [2];
  logic signed [30:0]  sum_reduced [2];
  logic [15:0]         sum_level [2];
  logic [15:0]         sum_level_reduced [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_sum
    logic signed [30:0] common;

    assign common = 31'(product_low[k]) + (31'(product_high[k]) <<< 7)
                  + $signed({25'd0, product_round});

    always_ff @(posedge clk) begin
      if (product_valid) begin
        sum_value[k]         <= common;
        sum_reduced[k]       <= common + 31'(product_step[k]);
        sum_level[k]         <= product_level[k];
        sum_level_reduced[k] <= product_reduced[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_beat <= product_beat;
      sum_tag  <= product_tag;
    end
  end

  // ==========================================================================
  // Stage 3: shift, range check and select
  // ==========================================================================

  // Both cases share one shifter: the sum is moved up by 4, then down by
  // 10 - qp/6, which is a right shift for qp below 36 and a left one above.

  logic [3:0] sum_shift;
  logic [3:0] down_shift;

  assign sum_shift  = block_shift[sum_tag];
  assign down_shift = 4'd10 - sum_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= sum_valid;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_select
    logic signed [34:0] scaled;
    logic signed [17:0] scaled_reduced;
    logic               in_range;

    assign scaled         = $signed({sum_value[k], 4'd0}) >>> down_shift;
    assign scaled_reduced = 18'($signed({sum_reduced[k], 4'd0}) >>> down_shift);
    assign in_range       = (scaled[34:17] == {18{scaled[17]}});

    always_ff @(posedge clk) begin
      if (sum_valid) begin
        coef_value[k] <= in_range ? scaled[17:0] : scaled_reduced;
        coef_level[k] <= in_range ? sum_level[k] : sum_level_reduced[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      coef_beat  <= sum_beat;
      coef_tag   <= sum_tag;
      coef_ctx   <= block_ctx[sum_tag];
      coef_first <= block_first[sum_tag];
      coef_lower <= block_lower[sum_tag];
    end
  end

endmodule
