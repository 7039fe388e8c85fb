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
  output logic [15:0]      level_magnitude [2],
  output logic             level_negative [2],
  output logic [13:0]      level_scale [2]
);

  // ==========================================================================
  // Rounding offset
  // ==========================================================================

  // Blocks reach the quantizer in tag order, one tag after another, so the
  // offset of the block whose beats come next is formed a cycle ahead and
  // held in a register. The offset row of the adder then starts at flops.

  logic [1:0]       offset_tag;
  logic [1:0]       next_offset_tag;
  logic [25:0]      offset;

  assign next_offset_tag = offset_tag + 2'(beat_valid && beat_index == 5'd31);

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
  // Stage 1: partial products
  // ==========================================================================

  // The magnitude arrives as c XOR sign, so |c| * MF = (c ^ s) * MF + s * MF.
  // MF is cut into slices of 7, 6 and 6 bits, and the sign correction and
  // the rounding offset enter as extra rows of the slice products.

  logic             product_valid;
  logic [4:0]       product_beat;
  logic [1:0]       product_tag;
  logic             product_negative [2];
  logic [7:0]       product_weight [2];
  logic [26:0]      product_slice0 [2];
  logic [22:0]      product_slice1 [2];
  logic [22:0]      product_slice2 [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= beat_valid;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_product
    logic [18:0] multiplier;
    logic [6:0]  slice0;
    logic [5:0]  slice1;
    logic [5:0]  slice2;

    assign multiplier = table_word[27*k +: 19];
    assign slice0     = multiplier[6:0];
    assign slice1     = multiplier[12:7];
    assign slice2     = multiplier[18:13];

    always_ff @(posedge clk) begin
      product_negative[k] <= beat_negative[k];
      product_weight[k]   <= table_word[27*k+19 +: 8];
      product_slice0[k]   <= 27'(beat_magnitude[k]) * 27'(slice0)
                           + 27'(beat_negative[k] ? slice0 : 7'd0)
                           + 27'(offset);
      product_slice1[k]   <= 23'(beat_magnitude[k]) * 23'(slice1)
                           + 23'(beat_negative[k] ? slice1 : 6'd0);
      product_slice2[k]   <= 23'(beat_magnitude[k]) * 23'(slice2)
                           + 23'(beat_negative[k] ? slice2 : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    product_beat <= beat_index;
    product_tag  <= beat_tag;
  end

  // ==========================================================================
  // Stage 2: full product
  // ==========================================================================

  // Only bits 36:16 of the sum survive the shift by qbits

  logic             sum_valid;
  logic [4:0]       sum_beat;
  logic [1:0]       sum_tag;
  logic             sum_negative [2];
  logic [7:0]       sum_weight [2];
  logic [20:0]      sum_value [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_sum
    /* verilator lint_off UNUSEDSIGNAL */
    logic [36:0] total;
    /* verilator lint_on UNUSEDSIGNAL */

    assign total = 37'(product_slice0[k])
                 + (37'(product_slice1[k]) << 7)
                 + (37'(product_slice2[k]) << 13);

    always_ff @(posedge clk) begin
      sum_negative[k] <= product_negative[k];
      sum_weight[k]   <= product_weight[k];
      sum_value[k]    <= total[36:16];
    end
  end

  always_ff @(posedge clk) begin
    sum_beat <= product_beat;
    sum_tag  <= product_tag;
  end

  // ==========================================================================
  // Stage 3: shift by qbits, clamp and level scale
  // ==========================================================================

  // A negative level may reach -32768, a positive one only 32767. The
  // dequantizer applies the sign.

  logic [3:0]       sum_shift;
  logic [2:0]       sum_mod;
  logic [2:0]       sum_class [2];

  assign sum_shift    = block_shift[sum_tag];
  assign sum_mod      = block_mod[sum_tag];
  assign sum_class[0] = position_class(sum_beat[2:0], {sum_beat[4:3], 1'b0});
  assign sum_class[1] = position_class(sum_beat[2:0], {sum_beat[4:3], 1'b1});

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
      level_magnitude[k] <= over_limit ? (sum_negative[k] ? 16'h8000 : 16'h7fff) : shifted[15:0];
      level_scale[k]     <= 14'(sum_weight[k]) * 14'(norm_adjust(sum_mod, sum_class[k]));
    end
  end

  always_ff @(posedge clk) begin
    level_beat <= sum_beat;
    level_tag  <= sum_tag;
  end

endmodule
