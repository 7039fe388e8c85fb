// ============================================================================
// tq_divider.sv    Radix-4 restoring divider for quant multipliers
// ============================================================================

module tq_divider (
  input  logic        clk,
  input  logic        load,
  input  logic        advance,
  input  logic [18:0] dividend,
  input  logic [7:0]  divisor,
  output logic [18:0] quotient,
  output logic [7:0]  held_divisor
);

  // The dividend is padded to 20 bits, so ten advances give the whole quotient
  logic [19:0] shift;
  logic [7:0]  remainder;
  logic [9:0]  divisor_triple;

  logic [9:0]  candidate;
  logic [9:0]  divisor_double;
  logic        fits_one;
  logic        fits_two;
  logic        fits_three;
  logic [1:0]  digit;
  logic [7:0]  remainder_next;

  // Two quotient bits per cycle from three trial subtractions side by side
  assign candidate      = {remainder, shift[19:18]};
  assign divisor_double = {1'b0, held_divisor, 1'b0};
  assign fits_one       = candidate >= {2'd0, held_divisor};
  assign fits_two       = candidate >= divisor_double;
  assign fits_three     = candidate >= divisor_triple;

  always_comb begin
    if (fits_three) begin
      digit          = 2'd3;
      remainder_next = 8'(candidate - divisor_triple);
    end else if (fits_two) begin
      digit          = 2'd2;
      remainder_next = 8'(candidate - divisor_double);
    end else if (fits_one) begin
      digit          = 2'd1;
      remainder_next = 8'(candidate - {2'd0, held_divisor});
    end else begin
      digit          = 2'd0;
      remainder_next = candidate[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      shift          <= {1'b0, dividend};
      remainder      <= 8'd0;
      held_divisor   <= divisor;
      divisor_triple <= {1'b0, divisor, 1'b0} + {2'd0, divisor};
    end else if (advance) begin
      shift          <= {shift[17:0], digit};
      remainder      <= remainder_next;
    end
  end

  assign quotient = shift[18:0];

endmodule
