// ============================================================================
// tq_ram_256x128.sv    Single-port 256x128 SRAM wrapper
// ============================================================================

module tq_ram_256x128 (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [127:0] macro_data;

  fakeram_256x128 u_macro (
    .clk     (clk),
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
