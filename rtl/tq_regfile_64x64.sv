// ============================================================================
// tq_regfile_64x64.sv    Two-port 64x64 register file wrapper
// ============================================================================

module tq_regfile_64x64 #(
  parameter bit WRITE_GATE = 1'b0,
  parameter bit READ_GATE  = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic        write_clk;
  logic        read_clk;
  logic [63:0] macro_data;

  // Port clock gates
  // A gated port's clock runs only in the cycles in which the port is
  // enabled. The macro acts on an edge only when its port is enabled and its
  // read data holds between reads, so the gate changes nothing at the ports.
  if (WRITE_GATE) begin : g_write_gate
    tq_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );
  end else begin : g_write_free
    assign write_clk = clk;
  end

  if (READ_GATE) begin : g_read_gate
    tq_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_enable),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );
  end else begin : g_read_free
    assign read_clk = clk;
  end

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data)
  );

  // Output register next to the macro
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
