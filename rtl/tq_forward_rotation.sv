// ============================================================================
// tq_forward_rotation.sv    First half of the forward transform's second stage
// ============================================================================

module tq_forward_rotation #(
  parameter int IN_W  = 12,
  parameter int OUT_W = 14
) (
  input  logic signed [IN_W-1:0]  a [8],
  output logic signed [OUT_W-1:0] sum [8],
  output logic signed [OUT_W-1:0] term [4]
);

  // The odd outputs are sums of four terms, too long for one stage, so the
  // user registers this half and then forms b4 = sum[4] + term[0],
  // b5 = sum[5] - term[2], b6 = sum[6] - term[1] and b7 = sum[7] + term[3].

  logic signed [OUT_W-1:0] wide [8];

  for (genvar i = 0; i < 8; i++) begin : g_wide
    assign wide[i] = OUT_W'(a[i]);
  end

  // Even part, final
  assign sum[0] = wide[0] + wide[3];
  assign sum[1] = wide[1] + wide[2];
  assign sum[2] = wide[0] - wide[3];
  assign sum[3] = wide[1] - wide[2];

  // Odd part, pair sums
  assign sum[4] = wide[5] + wide[6];
  assign sum[5] = wide[4] - wide[7];
  assign sum[6] = wide[4] + wide[7];
  assign sum[7] = wide[5] - wide[6];

  // Three-half terms of a4 to a7
  for (genvar i = 0; i < 4; i++) begin : g_term
    assign term[i] = (wide[i + 4] >>> 1) + wide[i + 4];
  end

endmodule
