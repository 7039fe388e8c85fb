// ============================================================================
// tq_slice_out.sv    Forward register slice at an output link's pins
// ============================================================================

module tq_slice_out #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             pin_rst_n,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  assign in_ready = !out_valid || out_ready;

  // The valid flop clears on the reset pin itself, so the port is low as
  // soon as the reset falls. Its release needs no timing: the synchronized
  // reset holds the flop's input low for two more edges.
  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      out_valid <= 1'b0;
    end else if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      out_data <= in_data;
    end
  end

endmodule
