// ============================================================================
// tq_slice_bwd.sv    Backward register slice of a valid/ready link
// ============================================================================

module tq_slice_bwd #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  output logic             in_ready_next,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  // Ready is a register: an item offered while the output stalls waits in the skid register
  assign in_ready  = !skid_valid;
  assign out_valid = in_valid || skid_valid;
  assign out_data  = skid_valid ? skid_data : in_data;

  // The ready of the next cycle, for a port flop that copies it
  assign in_ready_next = !rst_n || out_ready || !(in_valid || skid_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_ready) begin
      skid_valid <= 1'b0;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // The skid register follows the input while it is empty, so that out_ready
  // drives one flop instead of the enable of every data bit.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
