// ============================================================================
// tq_forward_butterfly.sv    First butterfly of the forward 8-point transform
// ============================================================================

module tq_forward_butterfly #(
  parameter int IN_W  = 11,
  parameter int OUT_W = 12
) (
  input  logic signed [IN_W-1:0]  x [8],
  output logic signed [OUT_W-1:0] a [8]
);

  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign a[i]     = OUT_W'(x[i]) + OUT_W'(x[7-i]);
    assign a[i + 4] = OUT_W'(x[i]) - OUT_W'(x[7-i]);
  end

endmodule
