// ============================================================================
// tq_lane_input.sv    Lane row buffer and block admission
// ============================================================================

module tq_lane_input
  import tq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             row_valid,
  output logic             row_ready,
  input  logic [159:0]     row_pixels,
  input  logic [2:0]       row_index,
  input  logic [4:0]       row_ctx,
  input  logic [5:0]       row_qp,
  input  logic             row_first,
  input  logic             row_lower,

  input  logic             pred_release,
  output logic             block_admitted,
  output logic             slots_idle,
  output logic             rows_held,

  output logic             head_valid,
  output logic [159:0]     head_pixels,
  output logic [2:0]       head_row,
  input  logic             head_pop,

  output logic [3:0][4:0]  block_ctx,
  output logic [3:0][2:0]  block_mod,
  output logic [3:0][3:0]  block_shift,
  output logic [3:0]       block_first,
  output logic [3:0]       block_lower
);

  localparam int DEPTH = 4;

  // ==========================================================================
  // Row buffer
  // ==========================================================================

  // The oldest row is always entry 0, so that the row pass starts at flops.
  // A pop moves the later rows down and a push fills the first free entry.
  // Each entry has a gate of its own, so row_valid reaches the gate enables
  // only and never the data selects.

  logic [2:0]   count;
  logic         push;
  logic [2:0]   write_entry;
  logic [159:0] pixels [DEPTH];

  assign row_ready   = (count != 3'(DEPTH)) || head_pop;
  assign push        = row_valid && row_ready;
  assign rows_held   = (count != 3'd0);
  assign write_entry = count - 3'(head_pop);

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic         shift;
    logic         write_here;
    logic         entry_clk;
    logic [159:0] stored;

    if (k < DEPTH - 1) begin : g_shift
      assign shift = head_pop && (3'(k + 1) < count);
    end else begin : g_top
      assign shift = 1'b0;
    end

    // A full buffer without a pop has no entry to write, so row_ready is
    // left out and row_valid meets a term decoded from registers
    assign write_here = (write_entry == 3'(k));

    tq_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift || (row_valid && write_here)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (k < DEPTH - 1) begin : g_below
      always_ff @(posedge entry_clk) begin
        stored <= shift ? pixels[k + 1] : row_pixels;
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        stored <= row_pixels;
      end
    end

    assign pixels[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count + 3'(push) - 3'(head_pop);
    end
  end

  // ==========================================================================
  // Head and admission
  // ==========================================================================

  // A block takes its prediction slot when its row 0 leaves the buffer.
  // Blocks are exactly eight rows, so the head row is a count of pops.

  logic [2:0] free_slots;
  logic [1:0] next_tag;

  assign head_pixels    = pixels[0];
  assign head_valid     = rows_held && ((head_row != 3'd0) || (free_slots != 3'd0));
  assign block_admitted = head_pop && (head_row == 3'd0);
  assign slots_idle     = (free_slots == 3'(PRED_SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_row   <= 3'd0;
      free_slots <= 3'(PRED_SLOTS);
      next_tag   <= 2'd0;
    end else begin
      if (head_pop) begin
        head_row <= head_row + 3'd1;
      end
      free_slots <= free_slots - 3'(block_admitted) + 3'(pred_release);
      if (block_admitted) begin
        next_tag <= next_tag + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Block descriptors
  // ==========================================================================

  // QP 0 to 63 split into qp % 6 and qp / 6
  function automatic logic [6:0] split_qp(input logic [5:0] qp);
    logic [3:0] shift;
    logic [5:0] rest;
    shift = 4'd0;
    rest  = qp;
    for (int step = 0; step < 10; step++) begin
      if (rest >= 6'd6) begin
        rest  = rest - 6'd6;
        shift = shift + 4'd1;
      end
    end
    return {shift, rest[2:0]};
  endfunction

  // Only one row 0 can be in the buffer at a time, so one register holds
  // its descriptor until the row leaves
  logic [4:0] held_ctx;
  logic [5:0] held_qp;
  logic       held_first;
  logic       held_lower;

  always_ff @(posedge clk) begin
    if (push && row_index == 3'd0) begin
      held_ctx   <= row_ctx;
      held_qp    <= row_qp;
      held_first <= row_first;
      held_lower <= row_lower;
    end
  end

  always_ff @(posedge clk) begin
    if (block_admitted) begin
      block_ctx[next_tag]                          <= held_ctx;
      {block_shift[next_tag], block_mod[next_tag]} <= split_qp(held_qp);
      block_first[next_tag]                        <= held_first;
      block_lower[next_tag]                        <= held_lower;
    end
  end

endmodule
