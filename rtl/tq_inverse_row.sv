// ============================================================================
// tq_inverse_row.sv    Horizontal inverse pass over transpose half-rows
// ============================================================================

module tq_inverse_row
  import tq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Half-row words from the inverse transpose
  input  logic                  word_valid,
  input  logic                  word_half,
  input  logic [2:0]            word_row,
  input  logic [3:0][INV_W-1:0] word_values,

  // Transformed rows to the block buffer
  output logic                  row_valid,
  output logic [2:0]            row_index,
  output logic [7:0][INV_W-1:0] row_values
);

  logic [3:0][INV_W-1:0] first_half;
  logic [7:0][INV_W-1:0] whole_row;
  logic                  row_complete;
  logic                  first_valid;
  logic                  second_valid;
  logic [2:0]            first_row;
  logic [2:0]            second_row;

  assign row_complete = word_valid && word_half;

  // Hold the left half
  always_ff @(posedge clk) begin
    if (word_valid && !word_half) begin
      first_half <= word_values;
    end
  end

  assign whole_row = {word_values, first_half};

  // Butterfly
  tq_inverse_butterfly u_butterfly (
    .clk         (clk),
    .load_first  (row_complete),
    .load_second (first_valid),
    .values_in   (whole_row),
    .values_out  (row_values)
  );

  // Valid and row index alongside the butterfly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= row_complete;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_row  <= word_row;
    second_row <= first_row;
  end

  assign row_valid = second_valid;
  assign row_index = second_row;

endmodule
