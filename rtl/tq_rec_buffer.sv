// ============================================================================
// tq_rec_buffer.sv    Reconstruction, clip and rows waiting to leave
// ============================================================================

module tq_rec_buffer
  import tq_pkg::*;
#(
  parameter  int ENTRIES    = 5,
  localparam int ENTRY_BITS = $clog2(ENTRIES),
  localparam int RESIDUAL_W = INV_W - 5
) (
  input  logic                       clk,
  input  logic                       scan_en,

  // Half-rows of prediction and residual
  input  logic                       half_write,
  input  logic [ENTRY_BITS-1:0]      half_entry,
  input  logic [4*PIX_W-1:0]         prediction_pixels,
  input  logic [3:0][RESIDUAL_W-1:0] residual_values,

  // Head row
  input  logic [ENTRY_BITS-1:0]      read_entry,
  output logic [8*PIX_W-1:0]         read_pixels
);

  logic [8*PIX_W-1:0]      entry [ENTRIES];
  logic [4*PIX_W-1:0]      reconstructed;
  logic signed [PIX_W+3:0] sum [4];

  // Add and clip
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sum[i] = $signed({4'b0000, prediction_pixels[PIX_W*i +: PIX_W]})
             + $signed({{2{residual_values[i][RESIDUAL_W-1]}}, residual_values[i][RESIDUAL_W-1:1]})
             + $signed({13'd0, residual_values[i][0]});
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
  // The left half arrives first and the right half in the next cycle. Each
  // half enters at the top and the left half moves down, so an entry needs
  // no data select and is clocked only in the two cycles that load it.
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic               entry_clk;
    logic [8*PIX_W-1:0] stored;

    tq_clock_gate u_gate (
      .clk         (clk),
      .enable      (half_write && half_entry == ENTRY_BITS'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {reconstructed, stored[8*PIX_W-1:4*PIX_W]};
    end

    assign entry[k] = stored;
  end

  assign read_pixels = entry[read_entry];

endmodule
