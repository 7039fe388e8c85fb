// ============================================================================
// tq_level_buffer.sv    Level rows in order for the collector
// ============================================================================

module tq_level_buffer #(
  // A pair is held from its reservation until its second row leaves, and
  // rows leave one per cycle from the range verdict of their block. Block
  // n + 2 reserves its first pair 64 cycles after block n. With the verdict
  // 63 to 70 cycles after the reservation, all eight pairs of blocks n and
  // n + 1 are then held, so eight stored pairs and the assembly are the
  // fewest that keep one block per 32 cycles.
  parameter int PAIRS = 8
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

  input  logic         range_valid,
  input  logic         range_overflow,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_levels,
  output logic [4:0]   out_ctx,
  output logic [2:0]   out_row
);

  localparam int COUNT_W = $clog2(PAIRS + 1);
  localparam int HEAD_W  = (PAIRS > 1) ? $clog2(PAIRS) : 1;
  // A partly sent block and every later block whose four pairs are all held
  localparam int VERDICTS  = 1 + PAIRS / 4;
  localparam int VERDICT_W = $clog2(VERDICTS + 1);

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
  logic [HEAD_W-1:0]  head_next;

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
  assign head_next  = HEAD_W'(count_next - COUNT_W'(1));

  // The head index is kept as a register, so the read select starts at a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head       <= '0;
      count      <= '0;
      reserved   <= '0;
      second_row <= 1'b0;
      out_pair   <= 2'd0;
    end else begin
      head     <= head_next;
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
  // Range verdicts
  // ==========================================================================

  // Verdicts arrive in block order, each after the last pair of its block
  // has been assembled, and entry 0 belongs to the block at the head

  logic [VERDICT_W-1:0] verdicts;
  logic [VERDICT_W-1:0] verdict_slot;
  logic [VERDICTS-1:0]  verdict_overflow;
  logic [VERDICTS-1:0]  verdict_overflow_next;
  logic                 block_done;

  assign block_done   = pair_done && out_pair == 2'd3;
  assign verdict_slot = verdicts - VERDICT_W'(block_done);

  always_comb begin
    for (int entry = 0; entry < VERDICTS; entry++) begin
      if (range_valid && verdict_slot == VERDICT_W'(entry)) begin
        verdict_overflow_next[entry] = range_overflow;
      end else if (block_done && entry < VERDICTS - 1) begin
        verdict_overflow_next[entry] = verdict_overflow[entry + 1];
      end else begin
        verdict_overflow_next[entry] = verdict_overflow[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdicts <= '0;
    end else begin
      verdicts <= verdict_slot + VERDICT_W'(range_valid);
    end
  end

  always_ff @(posedge clk) begin
    verdict_overflow <= verdict_overflow_next;
  end

  // ==========================================================================
  // Row output
  // ==========================================================================

  // A block outside the range keeps only its DC level, field 0 of row 0. The
  // head row is picked by an AND-OR of one-hot select registers that carry
  // this mask, because the path from the stored rows to the port has no room
  // for a decoder or a mask gate.

  // The selects and the output valid are formed for both outcomes of the
  // cycle, with and without a row taken, and pop chooses between them at the
  // register inputs. Pop comes from the output slice's skid register, which
  // leaves no room for the head arithmetic behind it.

  localparam int NEXT_VERDICT = (VERDICTS > 1) ? 1 : 0;

  logic [PAIRS-1:0][1:0] pick_ac;
  logic [PAIRS-1:0][1:0] pick_dc;

  for (genvar popped = 0; popped < 2; popped++) begin : g_outcome
    logic                  done;
    logic                  enters;
    logic [COUNT_W-1:0]    count_after;
    logic [HEAD_W-1:0]     head_after;
    logic                  second_after;
    logic                  block_after;
    logic [VERDICT_W-1:0]  slot_after;
    logic                  valid_after;
    logic                  overflow_after;
    logic                  keep_ac;
    logic                  keep_dc;
    logic [PAIRS-1:0][1:0] select_ac;
    logic [PAIRS-1:0][1:0] select_dc;

    assign done           = (popped == 1) && second_row;
    assign enters         = assembled && ((count != COUNT_W'(PAIRS)) || done);
    assign count_after    = count + COUNT_W'(enters) - COUNT_W'(done);
    assign head_after     = HEAD_W'(count_after - COUNT_W'(1));
    assign second_after   = second_row ^ 1'(popped);
    assign block_after    = done && out_pair == 2'd3;
    assign slot_after     = verdicts - VERDICT_W'(block_after);
    assign valid_after    = (count_after != '0) && (slot_after != '0 || range_valid);
    assign overflow_after = (range_valid && slot_after == '0) ? range_overflow
                          : block_after ? verdict_overflow[NEXT_VERDICT]
                          : verdict_overflow[0];
    assign keep_ac        = !overflow_after;
    assign keep_dc        = keep_ac || (out_pair + 2'(done) == 2'd0 && !second_after);

    for (genvar entry = 0; entry < PAIRS; entry++) begin : g_entry
      for (genvar half = 0; half < 2; half++) begin : g_half
        assign select_ac[entry][half] = head_after == HEAD_W'(entry) && second_after == 1'(half) && keep_ac;
        assign select_dc[entry][half] = head_after == HEAD_W'(entry) && second_after == 1'(half) && keep_dc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pop ? g_outcome[1].valid_after : g_outcome[0].valid_after;
    end
  end

  always_ff @(posedge clk) begin
    pick_ac <= pop ? g_outcome[1].select_ac : g_outcome[0].select_ac;
    pick_dc <= pop ? g_outcome[1].select_dc : g_outcome[0].select_dc;
  end

  always_comb begin
    out_levels = '0;
    for (int entry = 0; entry < PAIRS; entry++) begin
      for (int half = 0; half < 2; half++) begin
        out_levels[127:16] = out_levels[127:16] | (stored_rows[entry][half][127:16] & {112{pick_ac[entry][half]}});
        out_levels[15:0]   = out_levels[15:0] | (stored_rows[entry][half][15:0] & {16{pick_dc[entry][half]}});
      end
    end
  end

  assign out_ctx   = stored_ctx[head];
  assign out_row   = {out_pair, second_row};

endmodule
