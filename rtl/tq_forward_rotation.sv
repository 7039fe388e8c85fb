// ============================================================================
// tq_forward_rotation.sv    Second stage of the forward 8-point transform
// ============================================================================

module tq_forward_rotation #(
  parameter int IN_W  = 12,
  parameter int OUT_W = 14
) (
  input  logic signed [IN_W-1:0]  a [8],
  output logic signed [OUT_W-1:0] b [8]
);

  logic signed [OUT_W-1:0] wide [8];
  logic signed [OUT_W-1:0] three_half [8];

  for (genvar i = 0; i < 8; i++) begin : g_wide
    assign wide[i]       = OUT_W'(a[i]);
    assign three_half[i] = (wide[i] >>> 1) + wide[i];
  end

  // Even part
  assign b[0] = wide[0] + wide[3];
  assign b[1] = wide[1] + wide[2];
  assign b[2] = wide[0] - wide[3];
  assign b[3] = wide[1] - wide[2];

  // Odd part
  assign b[4] = wide[5] + wide[6] + three_half[4];
  assign b[5] = wide[4] - wide[7] - three_half[6];
  assign b[6] = wide[4] + wide[7] - three_half[5];
  assign b[7] = wide[5] - wide[6] + three_half[7];

endmodule
