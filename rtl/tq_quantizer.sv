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

  output logic             level_valid,
  output logic [4:0]       level_beat,
  output logic [1:0]       level_tag,
  output logic [15:0]      level_value [2],
  output logic [13:0]      level_scale [2]
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  function automatic logic [25:0] rounding_offset(input logic [3:0] shift);
    case (shift)
      4'd0:    return 26'h0005555;
      4'd1:    return 26'h000aaaa;
      4'd2:    return 26'h0015555;
      4'd3:    return 26'h002aaaa;
      4'd4:    return 26'h0055555;
      4'd5:    return 26'h00aaaaa;
      4'd6:    return 26'h0155555;
      4'd7:    return 26'h02aaaaa;
      4'd8:    return 26'h0555555;
      4'd9:    return 26'h0aaaaaa;
      default: return 26'h1555555;
    endcase
  endfunction

  // ==========================================================================
  // Stage 1: partial products
  // ==========================================================================

  // The magnitude arrives as c XOR sign, so |c| * MF = (c ^ s) * MF + s * MF.
  // Each five-bit slice of MF gets its own product, and the sign correction
  // and the rounding offset enter as extra rows of the first slice products.

  logic             product_valid;
  logic [4:0]       product_beat;
  logic [1:0]       product_tag;
  logic             product_negative [2];
  logic [7:0]       product_weight [2];
  logic [26:0]      product_slice0 [2];
  logic [22:0]      product_slice1 [2];
  logic [22:0]      product_slice2 [2];
  logic [21:0]      product_slice3 [2];

  logic [25:0]      offset;

  assign offset = rounding_offset(block_shift[beat_tag]);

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

    assign multiplier = table_word[27*k +: 19];
    assign slice0     = multiplier[4:0];
    assign slice1     = multiplier[9:5];
    assign slice2     = multiplier[14:10];
    assign slice3     = multiplier[18:15];

    always_ff @(posedge clk) begin
      if (beat_valid) begin
        product_negative[k] <= beat_negative[k];
        product_weight[k]   <= table_word[27*k+19 +: 8];
        product_slice0[k]   <= 27'(beat_magnitude[k]) * 27'(slice0)
                             + 27'(beat_negative[k] ? slice0 : 5'd0)
                             + 27'(offset);
        product_slice1[k]   <= 23'(beat_magnitude[k]) * 23'(slice1)
                             + 23'(beat_negative[k] ? slice1 : 5'd0);
        product_slice2[k]   <= 23'(beat_magnitude[k]) * 23'(slice2)
                             + 23'(beat_negative[k] ? slice2 : 5'd0);
        product_slice3[k]   <= 22'(beat_magnitude[k]) * 22'(slice3)
                             + 22'(beat_negative[k] ? slice3 : 4'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      product_beat <= beat_index;
      product_tag  <= beat_tag;
    end
  end

  // ==========================================================================
  // Stage 2: slice pairs
  // ==========================================================================

  logic             pair_valid;
  logic [4:0]       pair_beat;
  logic [1:0]       pair_tag;
  logic             pair_negative [2];
  logic [7:0]       pair_weight [2];
  logic [28:0]      pair_low [2];
  logic [27:0]      pair_high [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      pair_beat <= product_beat;
      pair_tag  <= product_tag;
      for (int k = 0; k < 2; k++) begin
        pair_negative[k] <= product_negative[k];
        pair_weight[k]   <= product_weight[k];
        pair_low[k]      <= 29'(product_slice0[k]) + (29'(product_slice1[k]) << 5);
        pair_high[k]     <= 28'(product_slice2[k]) + (28'(product_slice3[k]) << 5);
      end
    end
  end

  // ==========================================================================
  // Stage 3: full product
  // ==========================================================================

  logic             sum_valid;
  logic [4:0]       sum_beat;
  logic [1:0]       sum_tag;
  logic             sum_negative [2];
  logic [7:0]       sum_weight [2];
  logic [36:0]      sum_value [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      sum_beat <= pair_beat;
      sum_tag  <= pair_tag;
      for (int k = 0; k < 2; k++) begin
        sum_negative[k] <= pair_negative[k];
        sum_weight[k]   <= pair_weight[k];
        sum_value[k]    <= 37'(pair_low[k]) + (37'(pair_high[k]) << 10);
      end
    end
  end

  // ==========================================================================
  // Stage 4: shift by qbits
  // ==========================================================================

  logic             shift_valid;
  logic [4:0]       shift_beat;
  logic [1:0]       shift_tag;
  logic             shift_negative [2];
  logic [7:0]       shift_weight [2];
  logic [20:0]      shift_magnitude [2];

  logic [3:0]       sum_shift;

  assign sum_shift = block_shift[sum_tag];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      shift_beat <= sum_beat;
      shift_tag  <= sum_tag;
      for (int k = 0; k < 2; k++) begin
        shift_negative[k]  <= sum_negative[k];
        shift_weight[k]    <= sum_weight[k];
        shift_magnitude[k] <= sum_value[k][36:16] >> sum_shift;
      end
    end
  end

  // ==========================================================================
  // Stage 5: saturation, sign and level scale
  // ==========================================================================

  logic [2:0]       shift_mod;
  logic [2:0]       shift_class [2];
  logic [5:0]       shift_norm [2];

  assign shift_mod      = block_mod[shift_tag];
  assign shift_class[0] = position_class(shift_beat[2:0], {shift_beat[4:3], 1'b0});
  assign shift_class[1] = position_class(shift_beat[2:0], {shift_beat[4:3], 1'b1});
  assign shift_norm[0]  = norm_adjust(shift_mod, shift_class[0]);
  assign shift_norm[1]  = norm_adjust(shift_mod, shift_class[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= shift_valid;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_saturate
    logic        over_limit;
    logic [15:0] clamped;

    // A negative level may reach -32768, a positive one only 32767
    assign over_limit = shift_negative[k] ? (shift_magnitude[k] > 21'd32768)
                                          : (shift_magnitude[k] > 21'd32767);
    assign clamped    = over_limit ? (shift_negative[k] ? 16'h8000 : 16'h7fff)
                                   : shift_magnitude[k][15:0];

    always_ff @(posedge clk) begin
      if (shift_valid) begin
        level_value[k] <= shift_negative[k] ? 16'(-clamped) : clamped;
        level_scale[k] <= 14'(shift_weight[k]) * 14'(shift_norm[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift_valid) begin
      level_beat <= shift_beat;
      level_tag  <= shift_tag;
    end
  end

endmodule
