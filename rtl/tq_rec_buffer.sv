// ============================================================================
// tq_rec_buffer.sv    Prediction rows, reconstruction and output rows
// ============================================================================

module tq_rec_buffer
  import tq_pkg::*;
#(
  localparam int RESIDUAL_W = INV_W - 5
) (
  input  logic                       clk,

  // Prediction words from the hold
  input  logic                       prediction_write,
  input  logic [3:0]                 prediction_word,
  input  logic [4*PIX_W-1:0]         prediction_pixels,

  // Residual rows from the block buffer
  input  logic                       reconstruct,
  input  logic [2:0]                 reconstruct_row,
  input  logic [7:0][RESIDUAL_W-1:0] residual_row,

  // Output rows
  input  logic [2:0]                 read_row,
  output logic [8*PIX_W-1:0]         read_pixels
);

  logic [8*PIX_W-1:0]      entry [8];
  logic [8*PIX_W-1:0]      prediction_row;
  logic [8*PIX_W-1:0]      reconstructed;
  logic signed [PIX_W+3:0] sum [8];

  // Add and clip
  assign prediction_row = entry[reconstruct_row];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      sum[i] = $signed({4'b0000, prediction_row[PIX_W*i +: PIX_W]}) + $signed({residual_row[i][RESIDUAL_W-1], residual_row[i]});
      if (sum[i] < 0) begin
        reconstructed[PIX_W*i +: PIX_W] = '0;
      end else if (sum[i] > 14'sd1023) begin
        reconstructed[PIX_W*i +: PIX_W] = '1;
      end else begin
        reconstructed[PIX_W*i +: PIX_W] = sum[i][PIX_W-1:0];
      end
    end
  end

  // Entry writes
  // An entry holds the prediction row until its residuals arrive, then the
  // reconstructed row in the same place.
  always_ff @(posedge clk) begin
    for (int v = 0; v < 8; v++) begin
      if (reconstruct && reconstruct_row == 3'(v)) begin
        entry[v] <= reconstructed;
      end else if (prediction_write && prediction_word[3:1] == 3'(v)) begin
        if (prediction_word[0]) begin
          entry[v][8*PIX_W-1:4*PIX_W] <= prediction_pixels;
        end else begin
          entry[v][4*PIX_W-1:0] <= prediction_pixels;
        end
      end
    end
  end

  assign read_pixels = entry[read_row];

endmodule
