// ============================================================================
// tq_quantizer.sv    Two-coefficient quantizer with saturation
// ============================================================================

module tq_quantizer
  import tq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             beat_valid,
  input  logic [4:0]       beat_index,
  input  logic [1:0]       beat_tag,
  input  logic [16:0]      beat_magnitude [2],
  input  logic             beat_negative [2],
  input  logic [53:0]      table_word,

  input  logic [3:0][2:0]  block_mod,
  input  logic [3:0][3:0]  block_shift,
  input  logic [4:0]       rounding,

  output logic             level_valid,
  output logic [4:0]       level_beat,
  output logic [1:0]       level_tag,
  output logic [16:0]      level_flipped [2],
  output logic             level_negative [2],
  output logic [13:0]      level_scale [2]
);

  // ==========================================================================
  // Stage 1: slice products
  // ==========================================================================

  // The magnitude arrives as c XOR sign, so |c| * MF = (c ^ s) * MF + s * MF.
  // MF is cut into slices of 5, 5, 5 and 4 bits, so that each slice product
  // with its sign correction row fits one stage. The rounding offset waits
  // for stage 2. N8 is looked up here and LS = w * N8 is formed in stage 2.

  logic             product_valid;
  logic [4:0]       product_beat;
  logic [1:0]       product_tag;
  logic             product_negative [2];
  logic [7:0]       product_weight [2];
  logic [5:0]       product_norm [2];
  logic [21:0]      product_slice0 [2];
  logic [21:0]      product_slice1 [2];
  logic [21:0]      product_slice2 [2];
  logic [20:0]      product_slice3 [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= beat_valid;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_product
    logic [18:0] multiplier;
    logic [4:0]  slice0;
    logic [4:0]  slice1;
    logic [4:0]  slice2;
    logic [3:0]  slice3;
    logic [2:0]  norm_class;

    assign multiplier = table_word[27*k +: 19];
    assign slice0     = multiplier[4:0];
    assign slice1     = multiplier[9:5];
    assign slice2     = multiplier[14:10];
    assign slice3     = multiplier[18:15];
    assign norm_class = position_class(beat_index[2:0], {beat_index[4:3], 1'(k)});

    always_ff @(posedge clk) begin
      product_negative[k] <= beat_negative[k];
      product_weight[k]   <= table_word[27*k+19 +: 8];
      product_norm[k]     <= norm_adjust(block_mod[beat_tag], norm_class);
      product_slice0[k]   <= 22'(beat_magnitude[k]) * 22'(slice0)
                           + 22'(beat_negative[k] ? slice0 : 5'd0);
      product_slice1[k]   <= 22'(beat_magnitude[k]) * 22'(slice1)
                           + 22'(beat_negative[k] ? slice1 : 5'd0);
      product_slice2[k]   <= 22'(beat_magnitude[k]) * 22'(slice2)
                           + 22'(beat_negative[k] ? slice2 : 5'd0);
      product_slice3[k]   <= 21'(beat_magnitude[k]) * 21'(slice3)
                           + 21'(beat_negative[k] ? slice3 : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    product_beat <= beat_index;
    product_tag  <= beat_tag;
  end

  // ==========================================================================
  // Rounding offset
  // ==========================================================================

  // Blocks reach stage 2 in tag order, one tag after another, so the offset
  // of the block whose products come next is formed a cycle ahead and held
  // in a register. The offset row of the adder then starts at flops.

  logic [1:0]       offset_tag;
  logic [1:0]       next_offset_tag;
  logic [25:0]      offset;

  assign next_offset_tag = offset_tag + 2'(product_valid && product_beat == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_tag <= 2'd0;
    end else begin
      offset_tag <= next_offset_tag;
    end
  end

  always_ff @(posedge clk) begin
    offset <= rounding_offset(rounding, block_shift[next_offset_tag]);
  end

  // ==========================================================================
  // Stage 2: partial sums
  // ==========================================================================

  // The low sum takes slices 0 and 1 with the offset, the high sum slices 2
  // and 3. They stay below 2^28 and 2^27 for any 17-bit magnitude.

  logic             partial_valid;
  logic [4:0]       partial_beat;
  logic [1:0]       partial_tag;
  logic             partial_negative [2];
  logic [13:0]      partial_scale [2];
  logic [27:0]      partial_low [2];
  logic [26:0]      partial_high [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= product_valid;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_partial
    always_ff @(posedge clk) begin
      partial_negative[k] <= product_negative[k];
      partial_scale[k]    <= 14'(product_weight[k]) * 14'(product_norm[k]);
      partial_low[k]      <= 28'(product_slice0[k])
                           + (28'(product_slice1[k]) << 5)
                           + 28'(offset);
      partial_high[k]     <= 27'(product_slice2[k])
                           + (27'(product_slice3[k]) << 5);
    end
  end

  always_ff @(posedge clk) begin
    partial_beat <= product_beat;
    partial_tag  <= product_tag;
  end

  // ==========================================================================
  // Stage 3: full sum
  // ==========================================================================

  // Only bits 36:16 of the sum survive the shift by qbits

  logic             sum_valid;
  logic [3:0]       sum_shift;
  logic [4:0]       sum_beat;
  logic [1:0]       sum_tag;
  logic             sum_negative [2];
  logic [13:0]      sum_scale [2];
  logic [20:0]      sum_value [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= partial_valid;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_sum
    /* verilator lint_off UNUSEDSIGNAL */
    logic [36:0] total;
    /* verilator lint_on UNUSEDSIGNAL */

    assign total = 37'(partial_low[k]) + (37'(partial_high[k]) << 10);

    always_ff @(posedge clk) begin
      sum_negative[k] <= partial_negative[k];
      sum_scale[k]    <= partial_scale[k];
      sum_value[k]    <= total[36:16];
    end
  end

  always_ff @(posedge clk) begin
    sum_shift <= block_shift[partial_tag];
    sum_beat  <= partial_beat;
    sum_tag   <= partial_tag;
  end

  // ==========================================================================
  // Stage 4: shift by qbits and clamp
  // ==========================================================================

  // A negative level may reach -32768, a positive one only 32767. The level
  // leaves as its magnitude XOR its sign, in the form that the coefficients
  // arrive in, so the dequantizer's multiply starts at flops.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= sum_valid;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_level
    logic [20:0] shifted;
    logic        over_limit;

    assign shifted    = sum_value[k] >> sum_shift;
    assign over_limit = sum_negative[k] ? (shifted > 21'd32768) : (shifted > 21'd32767);

    always_ff @(posedge clk) begin
      level_negative[k]  <= sum_negative[k];
      level_flipped[k]   <= over_limit ? (sum_negative[k] ? 17'h17fff : 17'h07fff)
                                       : ({1'b0, shifted[15:0]} ^ {17{sum_negative[k]}});
      level_scale[k]     <= sum_scale[k];
    end
  end

  always_ff @(posedge clk) begin
    level_beat <= sum_beat;
    level_tag  <= sum_tag;
  end

endmodule
