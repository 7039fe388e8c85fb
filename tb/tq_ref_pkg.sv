// ============================================================================
// tq_ref_pkg.sv    Reference arithmetic for the testbench
// ============================================================================

package tq_ref_pkg;

  // ==========================================================================
  // Tables
  // ==========================================================================

  localparam int ZIGZAG [64] = '{
     0,  1,  8, 16,  9,  2,  3, 10, 17, 24, 32, 25, 18, 11,  4,  5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13,  6,  7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63
  };

  // Default_8x8_Intra, in zig-zag order
  localparam int DEFAULT_INTRA [64] = '{
     6, 10, 10, 13, 11, 13, 16, 16, 16, 16, 18, 18, 18, 18, 18, 23,
    23, 23, 23, 23, 23, 25, 25, 25, 25, 25, 25, 25, 27, 27, 27, 27,
    27, 27, 27, 27, 29, 29, 29, 29, 29, 29, 29, 31, 31, 31, 31, 31,
    31, 33, 33, 33, 33, 33, 36, 36, 36, 36, 38, 38, 38, 40, 40, 42
  };

  localparam int QUANT [6][6] = '{
    '{13107, 11428, 20972, 12222, 16777, 15481},
    '{11916, 10826, 19174, 11058, 14980, 14290},
    '{10082,  9675, 15978,  9675, 12710, 11985},
    '{ 9362,  8943, 14913,  8931, 11984, 11259},
    '{ 8192,  7740, 13159,  7825, 10486,  9777},
    '{ 7282,  6830, 11570,  6997,  9118,  8640}
  };

  localparam int NORM [6][6] = '{
    '{20, 18, 32, 19, 25, 24},
    '{22, 19, 35, 21, 28, 26},
    '{26, 23, 42, 24, 33, 31},
    '{28, 25, 45, 26, 35, 33},
    '{32, 28, 51, 30, 40, 38},
    '{36, 32, 58, 34, 46, 43}
  };

  typedef int block_t [64];
  typedef int vector_t [8];

  // ==========================================================================
  // Utility functions
  // ==========================================================================

  function automatic int position_class(int v, int u);
    if (v % 4 == 0 && u % 4 == 0) return 0;
    if (v % 2 == 1 && u % 2 == 1) return 1;
    if (v % 4 == 2 && u % 4 == 2) return 2;
    if ((v % 4 == 0 && u % 2 == 1) || (v % 2 == 1 && u % 4 == 0)) return 3;
    if ((v % 4 == 0 && u % 4 == 2) || (v % 4 == 2 && u % 4 == 0)) return 4;
    return 5;
  endfunction

  // Raster weights from list registers in scan order
  function automatic block_t weights_from_list(block_t list);
    block_t weight;
    for (int n = 0; n < 64; n++) begin
      weight[ZIGZAG[n]] = list[n];
    end
    return weight;
  endfunction

  // ==========================================================================
  // One-dimensional transforms
  // ==========================================================================

  function automatic vector_t forward8(vector_t x);
    vector_t y;
    int a0, a1, a2, a3, a4, a5, a6, a7;
    int b0, b1, b2, b3, b4, b5, b6, b7;
    a0 = x[0] + x[7];
    a1 = x[1] + x[6];
    a2 = x[2] + x[5];
    a3 = x[3] + x[4];
    b0 = a0 + a3;
    b1 = a1 + a2;
    b2 = a0 - a3;
    b3 = a1 - a2;
    a4 = x[0] - x[7];
    a5 = x[1] - x[6];
    a6 = x[2] - x[5];
    a7 = x[3] - x[4];
    b4 = a5 + a6 + ((a4 >>> 1) + a4);
    b5 = a4 - a7 - ((a6 >>> 1) + a6);
    b6 = a4 + a7 - ((a5 >>> 1) + a5);
    b7 = a5 - a6 + ((a7 >>> 1) + a7);
    y[0] = b0 + b1;
    y[4] = b0 - b1;
    y[2] = b2 + (b3 >>> 1);
    y[6] = (b2 >>> 1) - b3;
    y[1] = b4 + (b7 >>> 2);
    y[7] = (b4 >>> 2) - b7;
    y[3] = b5 + (b6 >>> 2);
    y[5] = b6 - (b5 >>> 2);
    return y;
  endfunction

  // Exact values, with every e, f and g held to the 18-bit range
  function automatic vector_t inverse8(vector_t d, inout bit outside);
    vector_t e;
    vector_t f;
    vector_t g;
    e[0] = d[0] + d[4];
    e[1] = -d[3] + d[5] - d[7] - (d[7] >>> 1);
    e[2] = d[0] - d[4];
    e[3] = d[1] + d[7] - d[3] - (d[3] >>> 1);
    e[4] = (d[2] >>> 1) - d[6];
    e[5] = -d[1] + d[7] + d[5] + (d[5] >>> 1);
    e[6] = d[2] + (d[6] >>> 1);
    e[7] = d[3] + d[5] + d[1] + (d[1] >>> 1);
    f[0] = e[0] + e[6];
    f[1] = e[1] + (e[7] >>> 2);
    f[2] = e[2] + e[4];
    f[3] = e[3] + (e[5] >>> 2);
    f[4] = e[2] - e[4];
    f[5] = (e[3] >>> 2) - e[5];
    f[6] = e[0] - e[6];
    f[7] = e[7] - (e[1] >>> 2);
    g[0] = f[0] + f[7];
    g[1] = f[2] + f[5];
    g[2] = f[4] + f[3];
    g[3] = f[6] + f[1];
    g[4] = f[6] - f[1];
    g[5] = f[4] - f[3];
    g[6] = f[2] - f[5];
    g[7] = f[0] - f[7];
    for (int i = 0; i < 8; i++) begin
      if (out_of_range(e[i]) || out_of_range(f[i]) || out_of_range(g[i])) begin
        outside = 1'b1;
      end
    end
    return g;
  endfunction

  // ==========================================================================
  // Quantization and scaling
  // ==========================================================================

  function automatic int quant_multiplier(int qp, int v, int u, int weight);
    return (QUANT[qp % 6][position_class(v, u)] * 16 + (weight >> 1)) / weight;
  endfunction

  // Rounding 0 keeps the intra offset of a third, 1 to 31 give R/32 of a step
  function automatic longint rounding_offset(int qp, int rounding);
    int qbits;
    qbits = 16 + qp / 6;
    if (rounding == 0) begin
      return (longint'(1) << qbits) / 3;
    end
    return longint'(rounding) << (qbits - 5);
  endfunction

  function automatic int quantize(int coefficient, int qp, int v, int u, int weight, int rounding = 0);
    longint magnitude;
    int qbits;
    int level;
    qbits = 16 + qp / 6;
    magnitude = coefficient < 0 ? -longint'(coefficient) : longint'(coefficient);
    magnitude = (magnitude * quant_multiplier(qp, v, u, weight) + rounding_offset(qp, rounding)) >> qbits;
    if (coefficient < 0) begin
      magnitude = -magnitude;
    end
    if (magnitude > 32767) begin
      level = 32767;
    end else if (magnitude < -32768) begin
      level = -32768;
    end else begin
      level = int'(magnitude);
    end
    return level;
  endfunction

  function automatic longint scale(int level, int qp, int v, int u, int weight);
    longint product;
    int shift;
    product = longint'(level) * (weight * NORM[qp % 6][position_class(v, u)]);
    shift = qp / 6;
    if (qp >= 36) begin
      return product <<< (shift - 6);
    end
    return (product + (longint'(1) << (5 - shift))) >>> (6 - shift);
  endfunction

  function automatic bit out_of_range(longint value);
    return value < -131072 || value > 131071;
  endfunction

  // ==========================================================================
  // Whole block
  // ==========================================================================

  // Levels come back in raster order (8v+u), reconstruction in raster order
  function automatic void reference_block(
    input  block_t source,
    input  block_t prediction,
    input  int     qp,
    input  block_t weight,
    input  int     rounding,
    output block_t level,
    output block_t reconstruction,
    output bit     fallback
  );
    block_t row_pass;
    block_t coefficient;
    block_t scaled;
    block_t residual;
    vector_t line;
    vector_t result;
    longint value;

    // forward rows then columns
    for (int v = 0; v < 8; v++) begin
      for (int u = 0; u < 8; u++) begin
        line[u] = source[8 * v + u] - prediction[8 * v + u];
      end
      result = forward8(line);
      for (int u = 0; u < 8; u++) begin
        row_pass[8 * v + u] = result[u];
      end
    end
    for (int u = 0; u < 8; u++) begin
      for (int v = 0; v < 8; v++) begin
        line[v] = row_pass[8 * v + u];
      end
      result = forward8(line);
      for (int v = 0; v < 8; v++) begin
        coefficient[8 * v + u] = result[v];
      end
    end

    // quantize, scale, one-step reduction
    for (int v = 0; v < 8; v++) begin
      for (int u = 0; u < 8; u++) begin
        level[8 * v + u] = quantize(coefficient[8 * v + u], qp, v, u, weight[8 * v + u], rounding);
        value = scale(level[8 * v + u], qp, v, u, weight[8 * v + u]);
        if (out_of_range(value)) begin
          level[8 * v + u] = level[8 * v + u] - (level[8 * v + u] > 0 ? 1 : -1);
          value = scale(level[8 * v + u], qp, v, u, weight[8 * v + u]);
        end
        scaled[8 * v + u] = int'(value);
      end
    end

    // A block whose exact inverse leaves 18 bits anywhere goes out as its DC
    // level alone. Every intermediate of that inverse equals the DC value.
    residual = residual_of(scaled, fallback);
    if (fallback) begin
      for (int i = 1; i < 64; i++) begin
        level[i] = 0;
      end
      for (int i = 0; i < 64; i++) begin
        residual[i] = (scaled[0] + 32) >>> 6;
      end
    end

    for (int i = 0; i < 64; i++) begin
      value = prediction[i] + residual[i];
      reconstruction[i] = value < 0 ? 0 : (value > 1023 ? 1023 : int'(value));
    end
  endfunction

  // Inverse rows then columns, in the standard's order
  function automatic block_t residual_of(block_t scaled, output bit outside);
    block_t horizontal;
    block_t residual;
    vector_t line;
    vector_t result;
    outside = 1'b0;
    for (int v = 0; v < 8; v++) begin
      for (int u = 0; u < 8; u++) begin
        line[u] = scaled[8 * v + u];
      end
      result = inverse8(line, outside);
      for (int u = 0; u < 8; u++) begin
        horizontal[8 * v + u] = result[u];
      end
    end
    for (int u = 0; u < 8; u++) begin
      for (int v = 0; v < 8; v++) begin
        line[v] = horizontal[8 * v + u];
      end
      result = inverse8(line, outside);
      for (int v = 0; v < 8; v++) begin
        residual[8 * v + u] = (result[v] + 32) >>> 6;
      end
    end
    return residual;
  endfunction

endpackage
