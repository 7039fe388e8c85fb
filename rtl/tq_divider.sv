// ============================================================================
// tq_divider.sv    Radix-2 restoring divider for quant multipliers
// ============================================================================

module tq_divider (
  input  logic        clk,
  input  logic        load,
  input  logic [18:0] dividend,
  input  logic [7:0]  divisor,
  output logic [18:0] quotient,
  output logic [7:0]  held_divisor
);

  // Quotient bits replace dividend bits, so 19 steps give the whole quotient
  logic [18:0] shift;
  logic [7:0]  remainder;

  logic [8:0]  candidate;
  logic [9:0]  difference;
  logic        fits;

  // One trial subtraction a cycle
  assign candidate  = {remainder, shift[18]};
  assign difference = {1'b0, candidate} - {2'd0, held_divisor};
  assign fits       = !difference[9];

  // A step in every cycle without a load. The builder holds load while idle,
  // so that the registers do not toggle then.
  always_ff @(posedge clk) begin
    if (load) begin
      shift        <= dividend;
      remainder    <= 8'd0;
      held_divisor <= divisor;
    end else begin
      shift        <= {shift[17:0], fits};
      remainder    <= fits ? difference[7:0] : candidate[7:0];
    end
  end

  assign quotient = shift;

endmodule
