// ============================================================================
// tq_dequantizer.sv    Level scaling with the 18-bit level rule
// ============================================================================

module tq_dequantizer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             level_valid,
  input  logic [4:0]       level_beat,
  input  logic [1:0]       level_tag,
  input  logic [15:0]      level_magnitude [2],
  input  logic             level_negative [2],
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

  output logic             final_valid,
  output logic [2:0]       final_field,
  output logic [4:0]       final_ctx,
  output logic [15:0]      final_level [2]
);

  // ==========================================================================
  // Stage 1: scale products
  // ==========================================================================

  // The level L is (magnitude XOR sign) + sign, so L * LS gets the sign
  // correction as an extra row of each product. The reduced level
  // L - sign(L) scales to L * LS - sign(L) * LS, so it costs one more row in
  // stage 2 and no second multiplier.

  logic                product_valid;
  logic [4:0]          product_beat;
  logic [1:0]          product_tag;
  logic signed [22:0]  product_low [2];
  logic signed [22:0]  product_high [2];
  logic signed [14:0]  product_step [2];
  logic [15:0]         product_level [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= level_valid;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_product
    logic signed [16:0] flipped;
    logic [6:0]         scale_low;
    logic [6:0]         scale_high;
    logic               positive;
    logic               negative;

    assign flipped    = $signed({1'b0, level_magnitude[k]} ^ {17{level_negative[k]}});
    assign scale_low  = level_scale[k][6:0];
    assign scale_high = level_scale[k][13:7];
    assign negative   = level_negative[k] && (level_magnitude[k] != 16'd0);
    assign positive   = !level_negative[k] && (level_magnitude[k] != 16'd0);

    always_ff @(posedge clk) begin
      product_low[k]   <= 23'(flipped) * $signed({16'd0, scale_low})
                        + $signed({16'd0, level_negative[k] ? scale_low : 7'd0});
      product_high[k]  <= 23'(flipped) * $signed({16'd0, scale_high})
                        + $signed({16'd0, level_negative[k] ? scale_high : 7'd0});
      product_level[k] <= level_negative[k] ? 16'(-level_magnitude[k]) : level_magnitude[k];
      if (positive) begin
        product_step[k] <= -$signed({1'b0, level_scale[k]});
      end else if (negative) begin
        product_step[k] <= $signed({1'b0, level_scale[k]});
      end else begin
        product_step[k] <= 15'sd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    product_beat <= level_beat;
    product_tag  <= level_tag;
  end

  // ==========================================================================
  // Stage 2: sums with rounding
  // ==========================================================================

  // |L * LS| stays below 2^29, so 30 bits hold both sums

  logic                sum_valid;
  logic [4:0]          sum_beat;
  logic [1:0]          sum_tag;
  logic signed [29:0]  sum_value [2];
  logic signed [29:0]  sum_reduced [2];
  logic [15:0]         sum_level [2];

  logic [3:0]          product_shift;
  logic [5:0]          product_round;

  assign product_shift = block_shift[product_tag];
  assign product_round = (product_shift < 4'd6) ? (6'd32 >> product_shift) : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_sum
    logic signed [29:0] common;

    assign common = 30'(product_low[k]) + (30'(product_high[k]) <<< 7)
                  + $signed({24'd0, product_round});

    always_ff @(posedge clk) begin
      sum_value[k]   <= common;
      sum_reduced[k] <= common + 30'(product_step[k]);
      sum_level[k]   <= product_level[k];
    end
  end

  always_ff @(posedge clk) begin
    sum_beat <= product_beat;
    sum_tag  <= product_tag;
  end

  // ==========================================================================
  // Stage 3: range check, select and shift
  // ==========================================================================

  // d is the sum moved up by 4 and then down by 10 - qp/6, which is a right
  // shift for qp below 36 and a left one above. It fits 18 bits exactly when
  // bits 29 down to 23 - qp/6 of the sum all match its sign, so the range is
  // checked before the one shifter.

  logic [3:0]  sum_shift;
  logic [3:0]  down_shift;
  logic [29:0] check_mask;

  assign sum_shift  = block_shift[sum_tag];
  assign down_shift = 4'd10 - sum_shift;

  always_comb begin
    for (int bit_index = 0; bit_index < 30; bit_index++) begin
      check_mask[bit_index] = (bit_index >= 23 - int'(sum_shift));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= sum_valid;
    end
  end

  // Levels go to the level rows before the output register, whose
  // assembly register takes them directly
  assign final_valid = sum_valid;
  assign final_field = sum_beat[2:0];
  assign final_ctx   = block_ctx[sum_tag];

  for (genvar k = 0; k < 2; k++) begin : g_select
    logic               in_range;
    logic signed [29:0] chosen;
    logic signed [17:0] scaled;
    logic [15:0]        reduced_level;

    assign in_range      = ((sum_value[k] ^ {30{sum_value[k][29]}}) & check_mask) == 30'd0;
    assign chosen        = in_range ? sum_value[k] : sum_reduced[k];
    assign scaled        = 18'($signed({chosen, 4'd0}) >>> down_shift);
    assign reduced_level = sum_level[k][15] ? sum_level[k] + 16'd1 : sum_level[k] - 16'd1;

    assign final_level[k] = in_range ? sum_level[k] : reduced_level;

    always_ff @(posedge clk) begin
      coef_value[k] <= scaled;
    end
  end

  always_ff @(posedge clk) begin
    coef_beat  <= sum_beat;
    coef_tag   <= sum_tag;
    coef_ctx   <= block_ctx[sum_tag];
    coef_first <= block_first[sum_tag];
    coef_lower <= block_lower[sum_tag];
  end

endmodule
