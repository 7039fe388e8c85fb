// ============================================================================
// tq_inverse_butterfly.sv    Pipelined 8-point inverse transform
// ============================================================================

module tq_inverse_butterfly
  import tq_pkg::*;
(
  input  logic                   clk,
  input  logic [7:0][INV_W-1:0]  values_in,
  output logic [7:0][INV_W-1:0]  values_out,
  output logic                   overflow
);

  localparam int WIDE_W = INV_W + 2;

  logic signed [WIDE_W-1:0] d [8];
  logic signed [WIDE_W-1:0] e_wide [8];
  logic signed [INV_W-1:0]  e [8];
  logic signed [INV_W-1:0]  f [8];
  logic signed [INV_W-1:0]  g [8];
  logic [7:0]               e_outside;
  logic                     e_overflow;
  logic [7:0]               f_outside;
  logic [7:0]               g_outside;

  // Every stage result is kept to INV_W bits, the two's complement wrap of
  // the datapath. The stage register loads in every cycle, and the caller
  // tracks which cycles carry a row or a column.

  // A two-term sum of in-range values leaves the range exactly when both
  // terms have one sign and the wrapped sum the other
  function automatic logic sum_outside(input logic a_sign, input logic b_sign, input logic sum_sign);
    return (a_sign == b_sign) && (sum_sign != a_sign);
  endfunction

  function automatic logic difference_outside(input logic a_sign, input logic b_sign, input logic difference_sign);
    return (a_sign != b_sign) && (difference_sign != a_sign);
  endfunction

  // First stage
  // Sums are formed two bits wider than the datapath, which holds the four-term
  // ones exactly, and the stage keeps their low bits.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      d[i] = WIDE_W'($signed(values_in[i]));
    end
    e_wide[0] = d[0] + d[4];
    e_wide[1] = d[5] - d[3] - d[7] - (d[7] >>> 1);
    e_wide[2] = d[0] - d[4];
    e_wide[3] = d[1] + d[7] - d[3] - (d[3] >>> 1);
    e_wide[4] = (d[2] >>> 1) - d[6];
    e_wide[5] = d[7] - d[1] + d[5] + (d[5] >>> 1);
    e_wide[6] = d[2] + (d[6] >>> 1);
    e_wide[7] = d[3] + d[5] + d[1] + (d[1] >>> 1);
    for (int i = 0; i < 8; i++) begin
      e_outside[i] = (e_wide[i][WIDE_W-1:INV_W-1] != '0) && (e_wide[i][WIDE_W-1:INV_W-1] != '1);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      e[i] <= e_wide[i][INV_W-1:0];
    end
    e_overflow <= |e_outside;
  end

  // Second stage
  always_comb begin
    f[0] = e[0] + e[6];
    f[1] = e[1] + (e[7] >>> 2);
    f[2] = e[2] + e[4];
    f[3] = e[3] + (e[5] >>> 2);
    f[4] = e[2] - e[4];
    f[5] = (e[3] >>> 2) - e[5];
    f[6] = e[0] - e[6];
    f[7] = e[7] - (e[1] >>> 2);
  end

  always_comb begin
    f_outside[0] = sum_outside(e[0][INV_W-1], e[6][INV_W-1], f[0][INV_W-1]);
    f_outside[1] = sum_outside(e[1][INV_W-1], e[7][INV_W-1], f[1][INV_W-1]);
    f_outside[2] = sum_outside(e[2][INV_W-1], e[4][INV_W-1], f[2][INV_W-1]);
    f_outside[3] = sum_outside(e[3][INV_W-1], e[5][INV_W-1], f[3][INV_W-1]);
    f_outside[4] = difference_outside(e[2][INV_W-1], e[4][INV_W-1], f[4][INV_W-1]);
    f_outside[5] = difference_outside(e[3][INV_W-1], e[5][INV_W-1], f[5][INV_W-1]);
    f_outside[6] = difference_outside(e[0][INV_W-1], e[6][INV_W-1], f[6][INV_W-1]);
    f_outside[7] = difference_outside(e[7][INV_W-1], e[1][INV_W-1], f[7][INV_W-1]);
  end

  // Output sums
  always_comb begin
    g[0] = f[0] + f[7];
    g[1] = f[2] + f[5];
    g[2] = f[4] + f[3];
    g[3] = f[6] + f[1];
    g[4] = f[6] - f[1];
    g[5] = f[4] - f[3];
    g[6] = f[2] - f[5];
    g[7] = f[0] - f[7];
    for (int i = 0; i < 8; i++) begin
      values_out[i] = g[i];
    end
  end

  always_comb begin
    g_outside[0] = sum_outside(f[0][INV_W-1], f[7][INV_W-1], g[0][INV_W-1]);
    g_outside[1] = sum_outside(f[2][INV_W-1], f[5][INV_W-1], g[1][INV_W-1]);
    g_outside[2] = sum_outside(f[4][INV_W-1], f[3][INV_W-1], g[2][INV_W-1]);
    g_outside[3] = sum_outside(f[6][INV_W-1], f[1][INV_W-1], g[3][INV_W-1]);
    g_outside[4] = difference_outside(f[6][INV_W-1], f[1][INV_W-1], g[4][INV_W-1]);
    g_outside[5] = difference_outside(f[4][INV_W-1], f[3][INV_W-1], g[5][INV_W-1]);
    g_outside[6] = difference_outside(f[2][INV_W-1], f[5][INV_W-1], g[6][INV_W-1]);
    g_outside[7] = difference_outside(f[0][INV_W-1], f[7][INV_W-1], g[7][INV_W-1]);
  end

  // Range flag of the values at the output, from all three stages
  assign overflow = e_overflow || (f_outside != '0) || (g_outside != '0);

endmodule
