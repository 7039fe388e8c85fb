// ============================================================================
// tq_scaling_list.sv    Scaling-list registers, commit and table builder
// ============================================================================

module tq_scaling_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [7:0]  ring_out_data,
  output logic        hold_request,
  input  logic        hold_granted,
  output logic        tables_ready,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [63:0] table_data
);

  logic             access;
  logic             access_write;
  logic [7:0]       access_address;
  logic [7:0]       access_data;
  logic             access_refused;
  logic [7:0]       read_data;

  logic             commit_request;
  logic             commit_acknowledge;
  logic [63:0][7:0] shadow;
  logic [4:0]       shadow_rounding;
  logic [63:0][7:0] weights;
  logic [4:0]       rounding;
  logic             flat;
  logic             build_start;
  logic             building;

  // Ring clock domain
  tq_ring_stage u_ring_stage (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_refused (access_refused),
    .read_data      (read_data)
  );

  tq_list_registers u_list_registers (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .access             (access),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_refused     (access_refused),
    .read_data          (read_data),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge),
    .tables_ready       (tables_ready),
    .shadow             (shadow),
    .shadow_rounding    (shadow_rounding)
  );

  // Main clock domain
  tq_commit_crossing u_commit_crossing (
    .clk                (clk),
    .rst_n              (rst_n),
    .commit_request     (commit_request),
    .shadow             (shadow),
    .shadow_rounding    (shadow_rounding),
    .commit_acknowledge (commit_acknowledge),
    .hold_request       (hold_request),
    .hold_granted       (hold_granted),
    .tables_ready       (tables_ready),
    .build_start        (build_start),
    .flat               (flat),
    .weights            (weights),
    .rounding           (rounding),
    .building           (building)
  );

  tq_table_builder u_table_builder (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (build_start),
    .flat          (flat),
    .weights       (weights),
    .rounding      (rounding),
    .building      (building),
    .table_write   (table_write),
    .table_address (table_address),
    .table_data    (table_data)
  );

endmodule
