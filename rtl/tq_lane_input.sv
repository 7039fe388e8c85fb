// ============================================================================
// tq_lane_input.sv    Lane row buffer and block admission
// ============================================================================

module tq_lane_input
  import tq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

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
  // Admission
  // ==========================================================================

  logic [2:0] row_count;
  logic [2:0] free_slots;
  logic [1:0] next_tag;
  logic       push;

  assign row_ready      = (row_count != 3'(DEPTH)) && ((row_index != 3'd0) || (free_slots != 3'd0));
  assign push           = row_valid && row_ready;
  assign block_admitted = push && (row_index == 3'd0);
  assign slots_idle     = (free_slots == 3'(PRED_SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= 3'(PRED_SLOTS);
      next_tag   <= 2'd0;
    end else begin
      free_slots <= free_slots - 3'(block_admitted) + 3'(pred_release);
      if (block_admitted) begin
        next_tag <= next_tag + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Block descriptors by tag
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

  always_ff @(posedge clk) begin
    if (block_admitted) begin
      block_ctx[next_tag]                          <= row_ctx;
      {block_shift[next_tag], block_mod[next_tag]} <= split_qp(row_qp);
      block_first[next_tag]                        <= row_first;
      block_lower[next_tag]                        <= row_lower;
    end
  end

  // ==========================================================================
  // Row buffer
  // ==========================================================================

  logic [159:0] pixels [DEPTH];
  logic [2:0]   rows [DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count     <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
    end else begin
      row_count <= row_count + 3'(push) - 3'(head_pop);
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      pixels[write_pointer] <= row_pixels;
      rows[write_pointer]   <= row_index;
    end
  end

  assign head_valid  = (row_count != 3'd0);
  assign head_pixels = pixels[read_pointer];
  assign head_row    = rows[read_pointer];

endmodule
