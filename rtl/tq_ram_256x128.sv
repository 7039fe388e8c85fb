// ============================================================================
// tq_ram_256x128.sv    Single-port 256x128 SRAM wrapper
// ============================================================================

module tq_ram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         macro_clk;
  logic [127:0] macro_data;

  // Port clock gate
  // The clock runs only in the cycles in which the macro is enabled. The
  // macro acts on an edge only when enabled and its read data holds between
  // reads, so the gate changes nothing at the ports.
  tq_clock_gate u_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Output register next to the macro
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
