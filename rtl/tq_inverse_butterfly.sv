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

  localparam int PART_W = INV_W + 1;
  localparam int WIDE_W = INV_W + 2;

  logic signed [PART_W-1:0] d [8];
  logic signed [PART_W-1:0] even_sum [4];
  logic signed [PART_W-1:0] odd_first [4];
  logic signed [PART_W-1:0] odd_second [4];
  logic signed [PART_W-1:0] e_even [4];
  logic signed [PART_W-1:0] p [4];
  logic signed [PART_W-1:0] q [4];
  logic signed [WIDE_W-1:0] e_odd [4];
  logic [3:0]               e_odd_sign_next;
  logic [3:0]               e_odd_sign;
  logic [7:0]               e_outside;
  logic signed [INV_W-1:0]  f_next [8];
  logic signed [INV_W-1:0]  f [8];
  logic [3:0]               f_even_outside;
  logic                     early_overflow;
  logic [3:0]               f_odd_outside;
  logic signed [INV_W-1:0]  g [8];
  logic [7:0]               g_outside;

  // p[i] + q[i] is e1, e3, e5 and e7 for i = 0 to 3, and e_even holds e0,
  // e2, e4 and e6, all exact. The f and g values are kept to INV_W bits, the
  // two's complement wrap of the datapath. The stage registers load in every
  // cycle, and the caller tracks which cycles carry a row or a column.

  // A two-term sum of in-range values leaves the range exactly when both
  // terms have one sign and the wrapped sum the other
  function automatic logic sum_outside(input logic a_sign, input logic b_sign, input logic sum_sign);
    return (a_sign == b_sign) && (sum_sign != a_sign);
  endfunction

  function automatic logic difference_outside(input logic a_sign, input logic b_sign, input logic difference_sign);
    return (a_sign != b_sign) && (difference_sign != a_sign);
  endfunction

  // Carry of the two low bits into (x + y) >>> 2, so that
  // (x + y) >>> 2 = (x >>> 2) + (y >>> 2) + quarter_carry(x, y)
  function automatic logic signed [PART_W-1:0] quarter_carry(input logic [1:0] x, input logic [1:0] y);
    logic carry;
    carry = (x[1] && y[1]) || ((x[1] || y[1]) && x[0] && y[0]);
    return PART_W'(signed'({1'b0, carry}));
  endfunction

  // First stage
  // Each four-term e is split into two exact partial sums here and added in
  // the second stage, so that no stage holds more than one carry chain.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      d[i] = PART_W'($signed(values_in[i]));
    end
    even_sum[0] = d[0] + d[4];
    even_sum[1] = d[0] - d[4];
    even_sum[2] = (d[2] >>> 1) - d[6];
    even_sum[3] = d[2] + (d[6] >>> 1);

    odd_first[0]  = d[5] - d[3];
    odd_second[0] = -d[7] - (d[7] >>> 1);
    odd_first[1]  = d[1] + d[7];
    odd_second[1] = -d[3] - (d[3] >>> 1);
    odd_first[2]  = d[7] - d[1];
    odd_second[2] = d[5] + (d[5] >>> 1);
    odd_first[3]  = d[3] + d[5];
    odd_second[3] = d[1] + (d[1] >>> 1);
  end

  always_ff @(posedge clk) begin
    e_even <= even_sum;
    p      <= odd_first;
    q      <= odd_second;
  end

  // Second stage
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      e_odd[i]           = WIDE_W'(p[i]) + WIDE_W'(q[i]);
      e_odd_sign_next[i] = e_odd[i][INV_W-1];
      e_outside[2*i]     = e_even[i][PART_W-1] != e_even[i][INV_W-1];
      e_outside[2*i + 1] = (e_odd[i][WIDE_W-1:INV_W-1] != '0) && (e_odd[i][WIDE_W-1:INV_W-1] != '1);
    end
  end

  // The even f come from the wrapped even e
  always_comb begin
    f_next[0] = INV_W'(e_even[0] + e_even[3]);
    f_next[2] = INV_W'(e_even[1] + e_even[2]);
    f_next[4] = INV_W'(e_even[1] - e_even[2]);
    f_next[6] = INV_W'(e_even[0] - e_even[3]);
    f_even_outside[0] = sum_outside(e_even[0][INV_W-1], e_even[3][INV_W-1], f_next[0][INV_W-1]);
    f_even_outside[1] = sum_outside(e_even[1][INV_W-1], e_even[2][INV_W-1], f_next[2][INV_W-1]);
    f_even_outside[2] = difference_outside(e_even[1][INV_W-1], e_even[2][INV_W-1], f_next[4][INV_W-1]);
    f_even_outside[3] = difference_outside(e_even[0][INV_W-1], e_even[3][INV_W-1], f_next[6][INV_W-1]);
  end

  // The odd f are formed from p and q directly, because a shift of the e
  // sums would put two carry chains in series. The shifted e is the sum of
  // the shifted parts and the carry of their two low bits. The result equals
  // that of the wrapped e whenever every e is in range, and a block with an
  // e out of range is flagged here already.
  always_comb begin
    f_next[1] = INV_W'(p[0] + q[0] + (p[3] >>> 2) + (q[3] >>> 2) + quarter_carry(p[3][1:0], q[3][1:0]));
    f_next[3] = INV_W'(p[1] + q[1] + (p[2] >>> 2) + (q[2] >>> 2) + quarter_carry(p[2][1:0], q[2][1:0]));
    f_next[5] = INV_W'((p[1] >>> 2) + (q[1] >>> 2) + quarter_carry(p[1][1:0], q[1][1:0]) - p[2] - q[2]);
    f_next[7] = INV_W'(p[3] + q[3] - (p[0] >>> 2) - (q[0] >>> 2) - quarter_carry(p[0][1:0], q[0][1:0]));
  end

  always_ff @(posedge clk) begin
    f              <= f_next;
    e_odd_sign     <= e_odd_sign_next;
    early_overflow <= (e_outside != '0) || (f_even_outside != '0);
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

  // The odd f are checked here, from the registered signs
  always_comb begin
    f_odd_outside[0] = sum_outside(e_odd_sign[0], e_odd_sign[3], f[1][INV_W-1]);
    f_odd_outside[1] = sum_outside(e_odd_sign[1], e_odd_sign[2], f[3][INV_W-1]);
    f_odd_outside[2] = difference_outside(e_odd_sign[1], e_odd_sign[2], f[5][INV_W-1]);
    f_odd_outside[3] = difference_outside(e_odd_sign[3], e_odd_sign[0], f[7][INV_W-1]);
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
  assign overflow = early_overflow || (f_odd_outside != '0) || (g_outside != '0);

endmodule
