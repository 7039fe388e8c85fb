// ============================================================================
// tq_dequantizer.sv    Level scaling with the 18-bit level rule
// ============================================================================

module tq_dequantizer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             level_valid,
  input  logic [4:0]       level_beat,
  input  logic [1:0]       level_tag,
  input  logic [16:0]      level_flipped [2],
  input  logic             level_negative [2],
  input  logic [13:0]      level_scale [2],

  input  logic [3:0][3:0]  block_shift,
  input  logic [3:0][4:0]  block_ctx,
  input  logic [3:0]       block_first,
  input  logic [3:0]       block_lower,

  output logic             coef_valid_next,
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

  // The level L is (magnitude XOR sign) + sign, so L * LS is the product of
  // the flipped level plus a sign correction of LS. LS is cut into slices of
  // 5, 5 and 4 bits. The correction and the rounding constant form one bias
  // row. The reduced level L - sign(L) scales to L * LS - sign(L) * LS, so
  // its sum differs only in the bias row and needs no second multiplier.

  logic                product_valid;
  logic [4:0]          product_beat;
  logic [1:0]          product_tag;
  logic signed [21:0]  product_slice0 [2];
  logic signed [21:0]  product_slice1 [2];
  logic signed [20:0]  product_slice2 [2];
  logic signed [15:0]  product_bias [2];
  logic signed [16:0]  product_bias_reduced [2];
  logic [15:0]         product_level [2];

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
    logic signed [16:0] flipped;
    logic [14:0]        correction;
    logic               nonzero;
    logic signed [16:0] reduced_step;

    assign flipped      = $signed(level_flipped[k]);
    assign correction   = level_negative[k] ? {1'b0, level_scale[k]} : 15'd0;
    assign nonzero      = (level_flipped[k] != {17{level_negative[k]}});
    assign reduced_step = (nonzero && level_negative[k]) ? $signed({2'd0, level_scale[k], 1'b0})
                        : nonzero                        ? -$signed({3'd0, level_scale[k]})
                        :                                  $signed({2'd0, correction});

    always_ff @(posedge clk) begin
      product_slice0[k] <= 22'(flipped) * $signed({17'd0, level_scale[k][4:0]});
      product_slice1[k] <= 22'(flipped) * $signed({17'd0, level_scale[k][9:5]});
      product_slice2[k] <= 21'(flipped) * $signed({17'd0, level_scale[k][13:10]});
      product_bias[k]   <= $signed({1'b0, correction}) + $signed({10'd0, level_round});
      product_level[k]  <= 16'(level_flipped[k]) + 16'(level_negative[k]);
      product_bias_reduced[k] <= reduced_step + $signed({11'd0, level_round});
    end
  end

  always_ff @(posedge clk) begin
    product_beat <= level_beat;
    product_tag  <= level_tag;
  end

  // ==========================================================================
  // Stage 2: sums with rounding
  // ==========================================================================

  // Both sums are taken modulo 2^30. |L * LS| stays below 2^29, so they are
  // exact for every level that the quantizer sends.

  logic                sum_valid;
  logic [4:0]          sum_beat;
  logic [1:0]          sum_tag;
  logic [3:0]          sum_shift;
  logic signed [29:0]  sum_value [2];
  logic signed [29:0]  sum_reduced [2];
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
    logic signed [29:0] slices;

    assign slices = 30'(product_slice0[k])
                  + (30'(product_slice1[k]) <<< 5)
                  + (30'(product_slice2[k]) <<< 10);

    always_ff @(posedge clk) begin
      sum_value[k]         <= slices + 30'(product_bias[k]);
      sum_reduced[k]       <= slices + 30'(product_bias_reduced[k]);
      sum_level[k]         <= product_level[k];
      sum_level_reduced[k] <= product_level[k][15] ? product_level[k] + 16'd1 : product_level[k] - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    sum_beat  <= product_beat;
    sum_tag   <= product_tag;
    sum_shift <= block_shift[product_tag];
  end

  // ==========================================================================
  // Stage 3: range check and select
  // ==========================================================================

  // d is the sum moved up by 4 and then down by 10 - qp/6, which is a right
  // shift for qp below 36 and a left one above. It fits 18 bits exactly when
  // bits 29 down to 23 - qp/6 of the sum all match its sign, so the range is
  // checked before the shifter.

  logic                check_valid;
  logic [4:0]          check_beat;
  logic [1:0]          check_tag;
  logic [3:0]          check_down_shift;
  logic signed [23:0]  check_value [2];
  logic [15:0]         check_level [2];
  logic [29:0]         check_mask;

  always_comb begin
    for (int bit_index = 0; bit_index < 30; bit_index++) begin
      check_mask[bit_index] = (bit_index >= 23 - int'(sum_shift));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= sum_valid;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_check
    logic in_range;

    assign in_range = ((sum_value[k] ^ {30{sum_value[k][29]}}) & check_mask) == 30'd0;

    // The shifter reads bits 23:0 of the sum at most, for a shift by 10 - qp/6
    always_ff @(posedge clk) begin
      check_value[k] <= in_range ? sum_value[k][23:0] : sum_reduced[k][23:0];
      check_level[k] <= in_range ? sum_level[k] : sum_level_reduced[k];
    end
  end

  always_ff @(posedge clk) begin
    check_beat       <= sum_beat;
    check_tag        <= sum_tag;
    check_down_shift <= 4'd10 - sum_shift;
  end

  // The level rows take the levels here, a stage ahead of the coefficients
  assign final_valid    = check_valid;
  assign final_field    = check_beat[2:0];
  assign final_ctx      = block_ctx[check_tag];
  assign final_level[0] = check_level[0];
  assign final_level[1] = check_level[1];

  // ==========================================================================
  // Stage 4: shift
  // ==========================================================================

  // The inverse half counts its beats from this valid, a cycle ahead
  assign coef_valid_next = check_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= check_valid;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_scale
    always_ff @(posedge clk) begin
      coef_value[k] <= 18'($signed({check_value[k], 4'd0}) >>> check_down_shift);
    end
  end

  always_ff @(posedge clk) begin
    coef_beat  <= check_beat;
    coef_tag   <= check_tag;
    coef_ctx   <= block_ctx[check_tag];
    coef_first <= block_first[check_tag];
    coef_lower <= block_lower[check_tag];
  end

endmodule
