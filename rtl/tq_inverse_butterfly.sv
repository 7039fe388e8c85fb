// ============================================================================
// tq_inverse_butterfly.sv    Pipelined 8-point inverse transform
// ============================================================================

module tq_inverse_butterfly
  import tq_pkg::*;
(
  input  logic                   clk,
  input  logic [7:0][INV_W-1:0]  values_in,
  output logic [7:0][INV_W-1:0]  values_out
);

  logic signed [INV_W-1:0] d [8];
  logic signed [INV_W-1:0] e_next [8];
  logic signed [INV_W-1:0] e [8];
  logic signed [INV_W-1:0] f [8];
  logic signed [INV_W-1:0] g [8];

  // Every sum is kept to INV_W bits, which is the two's complement wrap of the
  // specification, so no sum below may be widened. The stage register loads
  // in every cycle, and the caller tracks which cycles carry a row or a column.

  // First stage
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      d[i] = $signed(values_in[i]);
    end
    e_next[0] = d[0] + d[4];
    e_next[1] = d[5] - d[3] - d[7] - (d[7] >>> 1);
    e_next[2] = d[0] - d[4];
    e_next[3] = d[1] + d[7] - d[3] - (d[3] >>> 1);
    e_next[4] = (d[2] >>> 1) - d[6];
    e_next[5] = d[7] - d[1] + d[5] + (d[5] >>> 1);
    e_next[6] = d[2] + (d[6] >>> 1);
    e_next[7] = d[3] + d[5] + d[1] + (d[1] >>> 1);
  end

  always_ff @(posedge clk) begin
    e <= e_next;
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

endmodule
