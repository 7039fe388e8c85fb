// ============================================================================
// tq_vertical_pass.sv    Block buffer and vertical inverse pass
// ============================================================================

module tq_vertical_pass
  import tq_pkg::*;
#(
  localparam int RESIDUAL_W = INV_W - 5
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Rows from the horizontal pass
  input  logic                       row_write,
  input  logic [2:0]                 row_write_index,
  input  logic [7:0][INV_W-1:0]      row_write_values,

  // Column schedule
  input  logic                       column_valid,
  input  logic [2:0]                 column_index,

  // Residual rows
  input  logic [2:0]                 residual_index,
  output logic [7:0][RESIDUAL_W-1:0] residual_row
);

  logic [INV_W-1:0]        buffer [8][8];
  logic [7:0][INV_W-1:0]   column_values;
  logic [7:0][INV_W-1:0]   column_result;
  logic [7:0][INV_W-1:0]   column_residual;
  logic                    first_valid;
  logic                    second_valid;
  logic [2:0]              first_column;
  logic [2:0]              second_column;
  logic [2:0]              write_position;
  logic signed [INV_W:0]   rounded [8];

  // Column under the butterfly
  // The buffer turns left by one column at every column step, so the column
  // being read is always at position 0 and no wide select is needed.
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      column_values[v] = buffer[v][0];
    end
  end

  // Butterfly
  tq_inverse_butterfly u_butterfly (
    .clk         (clk),
    .load_first  (column_valid),
    .load_second (first_valid),
    .values_in   (column_values),
    .values_out  (column_result)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= column_valid;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_column  <= column_index;
    second_column <= first_column;
  end

  // Rounding to residuals
  // The sum takes one bit more than the butterfly, so the wrapped output
  // is not wrapped a second time by the offset.
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      rounded[v]         = $signed({column_result[v][INV_W-1], column_result[v]}) + 19'sd32;
      column_residual[v] = INV_W'($signed(rounded[v][INV_W:6]));
    end
  end

  // Buffer writes
  // Residuals go back into their own column. While the buffer still turns,
  // that column is passing from position 6 to 5, so the residual is written
  // at 5. After eight turns every column is home again, and the rows can be
  // read out whole once the last residual is written.
  assign write_position = column_valid ? 3'd5 : second_column;

  always_ff @(posedge clk) begin
    for (int v = 0; v < 8; v++) begin
      for (int p = 0; p < 8; p++) begin
        if (second_valid && write_position == 3'(p)) begin
          buffer[v][p] <= column_residual[v];
        end else if (column_valid) begin
          buffer[v][p] <= buffer[v][(p + 1) % 8];
        end else if (row_write && row_write_index == 3'(v)) begin
          buffer[v][p] <= row_write_values[p];
        end
      end
    end
  end

  // Residual row read
  always_comb begin
    for (int u = 0; u < 8; u++) begin
      residual_row[u] = buffer[residual_index][u][RESIDUAL_W-1:0];
    end
  end

endmodule
