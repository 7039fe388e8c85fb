// ============================================================================
// tq_slice_fwd.sv    Forward register slice of a valid/ready link
// ============================================================================

module tq_slice_fwd #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  assign in_ready = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= in_valid;
    end
  end

  // Data loads whenever the slice can take an item, valid or not, so that an
  // input port's valid drives one flop instead of the enable of every data bit.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      out_data <= in_data;
    end
  end

endmodule
