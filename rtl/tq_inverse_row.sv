// ============================================================================
// tq_inverse_row.sv    Row assembly from two transpose half-rows
// ============================================================================

module tq_inverse_row
  import tq_pkg::*;
(
  input  logic                  clk,
  input  logic [3:0][INV_W-1:0] word_values,
  output logic [7:0][INV_W-1:0] row_values
);

  logic [3:0][INV_W-1:0] left_half;

  // The right half always follows the left half by one cycle, so the left
  // half is taken in every cycle and needs no enable.
  always_ff @(posedge clk) begin
    left_half <= word_values;
  end

  assign row_values = {word_values, left_half};

endmodule
