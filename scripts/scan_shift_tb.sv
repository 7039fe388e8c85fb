// ============================================================================
// scan_shift_tb.sv    Shift a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // chains.svh gives CHAIN_LENGTH and CHAIN_INVERSION of each chain.
  `include "chains.svh"

  localparam int CHAINS        = 8;
  localparam int CHECKED_BITS  = 256;
  localparam realtime HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // ----------------------------------------------------------------------------
  // Block in shift mode
  // ----------------------------------------------------------------------------

  organetto_tq dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .in_valid       (1'b0),
    .in_ready       (),
    .in_data        (176'd0),
    .rec_valid      (),
    .rec_ready      (1'b0),
    .rec_data       (),
    .nbr_req_valid  (1'b0),
    .nbr_req_ready  (),
    .nbr_req_addr   (10'd0),
    .nbr_req_ctx    (5'd0),
    .nbr_rsp_valid  (),
    .nbr_rsp_ready  (1'b0),
    .nbr_rsp_data   (),
    .nbr_rsp_ctx    (),
    .lvl_valid      (),
    .lvl_ready      (1'b0),
    .lvl_data       (),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_ready (1'b0),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) ring_clk = ~ring_clk;

  // ----------------------------------------------------------------------------
  // Pattern and check
  // ----------------------------------------------------------------------------

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > result) begin
        result = CHAIN_LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + CHECKED_BITS;

  logic history [CHAINS][CYCLES];
  int   checked [CHAINS];
  int   wrong   [CHAINS];
  int   unknown [CHAINS];
  logic [15:0] lfsr;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      // A 16-bit LFSR with its own seed for each chain
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        history[chain][cycle] = lfsr[0];
      end
    end

    // Sample before each rising edge, then set the next input bit.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain] && checked[chain] < CHECKED_BITS) begin
          logic expected;
          expected = history[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERSION[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
          end
        end
        scan_in[chain] = history[chain][cycle];
      end
    end

    // ----------------------------------------------------------------------------
    // Verdict
    // ----------------------------------------------------------------------------

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %0d flops, inversion %0d, %0d bits checked, %0d wrong, %0d unknown",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERSION[chain], checked[chain], wrong[chain], unknown[chain]);
        if (checked[chain] != CHECKED_BITS || wrong[chain] != 0 || unknown[chain] != 0) begin
          failed++;
        end
      end
      if (failed != 0) begin
        $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      end else begin
        $display("SCAN SHIFT PASS");
      end
    end
    $finish;
  end

endmodule
