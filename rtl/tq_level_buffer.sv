// ============================================================================
// tq_level_buffer.sv    Level rows in order for the collector
// ============================================================================

module tq_level_buffer #(
  // Four stored pairs and the assembly make ten rows, the fewest that keep
  // one block per 32 cycles while the collector drains lanes in turn
  parameter int PAIRS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         reserve,
  output logic         room,

  input  logic         write_valid,
  input  logic [2:0]   write_field,
  input  logic [4:0]   write_ctx,
  input  logic [15:0]  write_level [2],

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_levels,
  output logic [4:0]   out_ctx,
  output logic [2:0]   out_row
);

  localparam int COUNT_W = $clog2(PAIRS + 1);
  localparam int HEAD_W  = (PAIRS > 1) ? $clog2(PAIRS) : 1;

  // ==========================================================================
  // Assembly of a row pair
  // ==========================================================================

  // Beat v of a column pair carries field v of both rows, so each row
  // shifts 16 bits down per beat and is complete after eight beats

  logic         assembly_clk;
  logic [127:0] assembly_rows [2];
  logic [4:0]   assembly_ctx;
  logic         assembled;
  logic         moved;

  tq_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    for (int k = 0; k < 2; k++) begin
      assembly_rows[k] <= {write_level[k], assembly_rows[k][127:16]};
    end
    assembly_ctx <= write_ctx;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembled <= 1'b0;
    end else if (write_valid && write_field == 3'd7) begin
      assembled <= 1'b1;
    end else if (moved) begin
      assembled <= 1'b0;
    end
  end

  // ==========================================================================
  // Stored pairs
  // ==========================================================================

  // A finished pair enters at entry 0 and every entry moves up, so the
  // oldest pair sits at entry count - 1. A finished pair waits in the
  // assembly while every entry is taken.

  logic               stored_clk;
  logic [127:0]       stored_rows [PAIRS][2];
  logic [4:0]         stored_ctx [PAIRS];
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic [COUNT_W:0]   reserved;
  logic               second_row;
  logic [1:0]         out_pair;
  logic               pop;
  logic               pair_done;
  logic [HEAD_W-1:0]  head;

  assign moved = assembled && ((count != COUNT_W'(PAIRS)) || pair_done);

  tq_clock_gate u_stored_gate (
    .clk         (clk),
    .enable      (moved),
    .test_enable (scan_en),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    stored_rows[0] <= assembly_rows;
    stored_ctx[0]  <= assembly_ctx;
    for (int entry = 1; entry < PAIRS; entry++) begin
      stored_rows[entry] <= stored_rows[entry - 1];
      stored_ctx[entry]  <= stored_ctx[entry - 1];
    end
  end

  // Every reserved pair is decided, assembling or stored. With at most
  // PAIRS + 1 of them, the assembly is always empty again when the next
  // pair's first beat arrives.
  assign pop       = out_valid && out_ready;
  assign pair_done = pop && second_row;
  assign room      = (reserved != (COUNT_W + 1)'(PAIRS + 1)) || pair_done;

  assign count_next = count + COUNT_W'(moved) - COUNT_W'(pair_done);

  // The head index is kept as a register, so the read select starts at a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head       <= '0;
      count      <= '0;
      reserved   <= '0;
      second_row <= 1'b0;
      out_pair   <= 2'd0;
    end else begin
      head     <= HEAD_W'(count_next - COUNT_W'(1));
      count    <= count_next;
      reserved <= reserved + (COUNT_W + 1)'(reserve) - (COUNT_W + 1)'(pair_done);
      if (pop) begin
        second_row <= !second_row;
      end
      if (pair_done) begin
        out_pair <= out_pair + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Row output
  // ==========================================================================

  assign out_valid  = (count != '0);
  assign out_levels = stored_rows[head][second_row];
  assign out_ctx    = stored_ctx[head];
  assign out_row    = {out_pair, second_row};

endmodule
