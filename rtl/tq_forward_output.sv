// ============================================================================
// tq_forward_output.sv    Operands of one forward transform output
// ============================================================================

module tq_forward_output #(
  parameter int IN_W  = 14,
  parameter int OUT_W = 16
) (
  input  logic signed [IN_W-1:0]  b [8],
  input  logic [2:0]              index,
  output logic signed [OUT_W-1:0] first,
  output logic signed [OUT_W-1:0] second
);

  // Output y is first + second for indices 0 to 3 and first - second for
  // 4 to 7. The user adds them, so that the operands can be registered.

  always_comb begin
    case (index)
      3'd0:    first = OUT_W'(b[0]);
      3'd1:    first = OUT_W'(b[4]);
      3'd2:    first = OUT_W'(b[2]);
      3'd3:    first = OUT_W'(b[5]);
      3'd4:    first = OUT_W'(b[0]);
      3'd5:    first = OUT_W'(b[6]);
      3'd6:    first = OUT_W'(b[2] >>> 1);
      default: first = OUT_W'(b[4] >>> 2);
    endcase
  end

  always_comb begin
    case (index)
      3'd0:    second = OUT_W'(b[1]);
      3'd1:    second = OUT_W'(b[7] >>> 2);
      3'd2:    second = OUT_W'(b[3] >>> 1);
      3'd3:    second = OUT_W'(b[6] >>> 2);
      3'd4:    second = OUT_W'(b[1]);
      3'd5:    second = OUT_W'(b[5] >>> 2);
      3'd6:    second = OUT_W'(b[3]);
      default: second = OUT_W'(b[7]);
    endcase
  end

endmodule
