// ============================================================================
// tq_vertical_pass.sv    Block buffer and shared inverse butterfly
// ============================================================================

module tq_vertical_pass
  import tq_pkg::*;
#(
  localparam int RESIDUAL_W = INV_W - 5
) (
  input  logic                       clk,

  // Rows from the horizontal pass
  input  logic [7:0][INV_W-1:0]      row_values,
  input  logic                       row_write,
  input  logic [2:0]                 row_write_index,

  // Butterfly input and shift
  input  logic [7:0]                 row_select,
  input  logic                       shift,
  output logic                       overflow,

  // Residual half-rows, registered one cycle after their select
  input  logic [15:0]                residual_pick,
  input  logic                       residual_pick_early,
  output logic [3:0][RESIDUAL_W-1:0] residual_values
);

  logic [INV_W-1:0]            buffer [8][8];
  logic [7:0][INV_W-1:0]       column_values;
  logic [7:0][INV_W-1:0]       butterfly_in;
  logic [7:0][INV_W-1:0]       butterfly_out;
  logic [7:0][RESIDUAL_W-1:0]  column_residual;
  logic [3:0][RESIDUAL_W-1:0]  residual_read;

  // Column under the butterfly
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      column_values[v] = buffer[v][0];
    end
  end

  // Butterfly
  // Rows and columns share it. The column at position 0 enters in every
  // cycle without a row, and the schedule keeps the rows of a block clear
  // of the eight column steps of the block ahead.
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      butterfly_in[v] = row_select[v] ? row_values[v] : column_values[v];
    end
  end

  tq_inverse_butterfly u_butterfly (
    .clk        (clk),
    .values_in  (butterfly_in),
    .values_out (butterfly_out),
    .overflow   (overflow)
  );

  // Residuals
  // (m + 32) >> 6 equals (m >> 6) plus bit 5 of m. The residual is kept as
  // m >> 6 with bit 5 below it, and the reconstruction adds bit 5 as its
  // carry, so the column step needs no rounding adder.
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      column_residual[v] = {butterfly_out[v][INV_W-1:6], butterfly_out[v][5]};
    end
  end

  // Buffer writes
  // During a vertical pass every row moves one column towards position 0 in
  // each of ten steps, and the residual of the column read two steps earlier
  // enters at position 7. After the tenth step each residual sits in its own
  // column. The top bits at position 7 are not shifted in, because a residual
  // has none.
  always_ff @(posedge clk) begin
    for (int v = 0; v < 8; v++) begin
      for (int p = 0; p < 7; p++) begin
        if (shift) begin
          buffer[v][p] <= buffer[v][p + 1];
        end else if (row_write && row_write_index == 3'(v)) begin
          buffer[v][p] <= butterfly_out[p];
        end
      end
      if (shift) begin
        buffer[v][7][RESIDUAL_W-1:0] <= column_residual[v];
      end else if (row_write && row_write_index == 3'(v)) begin
        buffer[v][7] <= butterfly_out[7];
      end
    end
  end

  // Residual half-row read
  // The select is one-hot and may be all zero, which reads zero. The early
  // select reads the left half of row 0 in the last shift step, while the
  // last column is still on its way in and every residual sits one position
  // to the right of its own.
  always_comb begin
    residual_read = '0;
    for (int v = 0; v < 8; v++) begin
      for (int half = 0; half < 2; half++) begin
        for (int i = 0; i < 4; i++) begin
          residual_read[i] = residual_read[i]
                           | (buffer[v][{1'(half), 2'(i)}][RESIDUAL_W-1:0] & {RESIDUAL_W{residual_pick[2*v+half]}});
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      residual_read[i] = residual_read[i] | (buffer[0][i+1][RESIDUAL_W-1:0] & {RESIDUAL_W{residual_pick_early}});
    end
  end

  always_ff @(posedge clk) begin
    residual_values <= residual_read;
  end

endmodule
