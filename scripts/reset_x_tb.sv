// ============================================================================
// reset_x_tb.sv    No unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_HALF     = 0.3545;
  localparam realtime RING_HALF    = 5.0;
  localparam realtime RESET_LENGTH = 100.0;
  localparam int      CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire in_ready;
  wire rec_valid;
  wire nbr_req_ready;
  wire nbr_rsp_valid;
  wire lvl_valid;
  wire ring_in_ready;
  wire ring_out_valid;

  // ----------------------------------------------------------------------------
  // Block with every input known and idle
  // ----------------------------------------------------------------------------

  organetto_tq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_data        (176'd0),
    .rec_valid      (rec_valid),
    .rec_ready      (1'b1),
    .rec_data       (),
    .nbr_req_valid  (1'b0),
    .nbr_req_ready  (nbr_req_ready),
    .nbr_req_addr   (10'd0),
    .nbr_req_ctx    (5'd0),
    .nbr_rsp_valid  (nbr_rsp_valid),
    .nbr_rsp_ready  (1'b1),
    .nbr_rsp_data   (),
    .nbr_rsp_ctx    (),
    .lvl_valid      (lvl_valid),
    .lvl_ready      (1'b1),
    .lvl_data       (),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_data  (),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // ----------------------------------------------------------------------------
  // Check
  // ----------------------------------------------------------------------------

  wire [6:0] controls = {in_ready, rec_valid, nbr_req_ready, nbr_rsp_valid, lvl_valid, ring_in_ready, ring_out_valid};
  int unknown_samples = 0;
  int samples = 0;
  bit checking = 1'b0;

  // The outputs are judged once the synchronized resets have acted, in the
  // second half of the reset, and after it.
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(controls)) begin
        if (unknown_samples < 5) begin
          $display("%t: unknown control outputs %b (in_ready rec_valid nbr_req_ready nbr_rsp_valid lvl_valid ring_in_ready ring_out_valid)",
                   $realtime, controls);
        end
        unknown_samples++;
      end
    end
  end

  initial begin
    #(RESET_LENGTH / 2);
    checking = 1'b1;
    #(RESET_LENGTH / 2);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    $display("reset_x: %0d samples, %0d with an unknown control output", samples, unknown_samples);
    if (unknown_samples != 0) begin
      $error("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
