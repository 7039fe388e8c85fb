// ============================================================================
// tq_lane_back.sv    Inverse transform and reconstruction of a lane
// ============================================================================

module tq_lane_back
  import tq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Dequantized coefficients
  input  logic         coef_valid,
  input  logic [4:0]   coef_beat,
  input  logic [35:0]  coef_pair,
  input  logic [1:0]   coef_tag,
  input  logic [4:0]   coef_ctx,
  input  logic         coef_first,
  input  logic         coef_lower,
  output logic         slot_release,

  // Prediction hold read port
  output logic         pred_read_enable,
  output logic [5:0]   pred_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  pred_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         pred_release,

  // Reconstructed rows
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [79:0]  rec_pixels,
  output logic [4:0]   rec_ctx,
  output logic [2:0]   rec_row,
  output logic         rec_first,
  output logic         rec_lower
);

  localparam int SLOT_BITS  = (BACK_SLOTS > 1) ? $clog2(BACK_SLOTS) : 1;
  localparam int RESIDUAL_W = INV_W - 5;
  localparam int OUT_W      = 8 * PIX_W + CTX_W + 5;

  // ==========================================================================
  // Beat input
  // ==========================================================================

  logic [SLOT_BITS-1:0]  input_slot;
  logic [4:0]            beats_received;
  logic                  last_beat;
  logic [BACK_SLOTS-1:0] slot_full;
  logic [1:0]            slot_tag   [BACK_SLOTS];
  logic [CTX_W-1:0]      slot_ctx   [BACK_SLOTS];
  logic                  slot_first [BACK_SLOTS];
  logic                  slot_lower [BACK_SLOTS];

  assign last_beat = coef_valid && coef_beat == 5'd31;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_slot     <= '0;
      beats_received <= '0;
    end else if (coef_valid) begin
      beats_received <= coef_beat + 5'd1;
      if (last_beat) begin
        input_slot <= (input_slot == SLOT_BITS'(BACK_SLOTS - 1)) ? '0 : input_slot + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coef_valid && coef_beat == 5'd0) begin
      slot_tag[input_slot]   <= coef_tag;
      slot_ctx[input_slot]   <= coef_ctx;
      slot_first[input_slot] <= coef_first;
      slot_lower[input_slot] <= coef_lower;
    end
  end

  // ==========================================================================
  // Row pass schedule
  // ==========================================================================

  logic [SLOT_BITS-1:0] row_slot;
  logic [2:0]           issue_row;
  logic                 issue_half;
  logic [5:0]           beats_known;
  logic                 row_available;
  logic                 buffer_open;
  logic                 issue_first;
  logic                 issue_second;
  logic                 block_in_buffer;
  logic                 rows_issued;
  logic                 buffer_loaded;
  logic                 buffer_prefetched;
  logic [1:0]           buffer_tag;
  logic [CTX_W-1:0]     buffer_ctx;
  logic                 buffer_first;
  logic                 buffer_lower;
  logic                 vertical_start;
  logic                 vertical_busy;
  logic [4:0]           vertical_step;

  // A row is read once its right half is written. The left half is read in
  // the cycle that its last beat arrives, because that beat is written before
  // the right half is read one cycle later.
  assign beats_known   = {1'b0, beats_received} + 6'(coef_valid);
  assign row_available = slot_full[row_slot] || (input_slot == row_slot && beats_known >= 6'd25 + 6'(issue_row));

  // The next block may enter the block buffer five cycles into the vertical
  // pass. Its first row is written six cycles after that, behind the last
  // residual column, and each later row behind the reconstruction of that row.
  assign buffer_open   = !vertical_busy || vertical_step >= 5'd5;

  assign issue_first   = !issue_half && row_available && (block_in_buffer ? !rows_issued : buffer_open);
  assign issue_second  = issue_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_slot        <= '0;
      issue_row       <= '0;
      issue_half      <= 1'b0;
      block_in_buffer <= 1'b0;
      rows_issued     <= 1'b0;
      slot_release    <= 1'b0;
    end else begin
      slot_release <= 1'b0;
      if (issue_first) begin
        issue_half      <= 1'b1;
        block_in_buffer <= 1'b1;
      end
      if (issue_second) begin
        issue_half <= 1'b0;
        issue_row  <= issue_row + 3'd1;
        if (issue_row == 3'd7) begin
          rows_issued  <= 1'b1;
          row_slot     <= (row_slot == SLOT_BITS'(BACK_SLOTS - 1)) ? '0 : row_slot + 1'b1;
          slot_release <= 1'b1;
        end
      end
      if (vertical_start) begin
        block_in_buffer <= 1'b0;
        rows_issued     <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
    end else begin
      for (int s = 0; s < BACK_SLOTS; s++) begin
        if (issue_second && issue_row == 3'd7 && row_slot == SLOT_BITS'(s)) begin
          slot_full[s] <= 1'b0;
        end
        if (last_beat && input_slot == SLOT_BITS'(s)) begin
          slot_full[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_first && !block_in_buffer) begin
      buffer_tag   <= slot_tag[row_slot];
      buffer_ctx   <= slot_ctx[row_slot];
      buffer_first <= slot_first[row_slot];
      buffer_lower <= slot_lower[row_slot];
    end
  end

  // ==========================================================================
  // Inverse transpose and horizontal pass
  // ==========================================================================

  logic                  read_valid_first;
  logic                  read_valid_second;
  logic                  read_half_first;
  logic                  read_half_second;
  logic [2:0]            read_row_first;
  logic [2:0]            read_row_second;
  logic [3:0][INV_W-1:0] transpose_values;
  logic                  row_valid;
  logic [2:0]            row_index;
  logic [7:0][INV_W-1:0] row_values;

  tq_inverse_transpose u_transpose (
    .clk          (clk),
    .write_enable (coef_valid),
    .write_slot   (input_slot),
    .write_beat   (coef_beat),
    .write_pair   (coef_pair),
    .read_enable  (issue_first || issue_second),
    .read_slot    (row_slot),
    .read_row     (issue_row),
    .read_half    (issue_half),
    .read_values  (transpose_values)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_first  <= 1'b0;
      read_valid_second <= 1'b0;
    end else begin
      read_valid_first  <= issue_first || issue_second;
      read_valid_second <= read_valid_first;
    end
  end

  always_ff @(posedge clk) begin
    read_half_first  <= issue_half;
    read_half_second <= read_half_first;
    read_row_first   <= issue_row;
    read_row_second  <= read_row_first;
  end

  tq_inverse_row u_row_pass (
    .clk         (clk),
    .rst_n       (rst_n),
    .word_valid  (read_valid_second),
    .word_half   (read_half_second),
    .word_row    (read_row_second),
    .word_values (transpose_values),
    .row_valid   (row_valid),
    .row_index   (row_index),
    .row_values  (row_values)
  );

  // ==========================================================================
  // Prediction prefetch
  // ==========================================================================

  logic                 prefetch_start;
  logic                 prefetch_active;
  logic [3:0]           prefetch_word;
  logic [1:0]           prefetch_tag;
  logic                 prefetch_valid_first;
  logic                 prefetch_valid_second;
  logic [3:0]           prefetch_word_first;
  logic [3:0]           prefetch_word_second;
  logic                 rec_busy;
  logic [CTX_W-1:0]     out_ctx;
  logic                 out_first;
  logic                 out_lower;
  logic                 send;
  logic [2:0]           send_row;

  // Starting the prefetch reserves all eight rows of the output buffer.
  assign prefetch_start = block_in_buffer && !buffer_prefetched && !rec_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_active   <= 1'b0;
      prefetch_word     <= '0;
      buffer_prefetched <= 1'b0;
      rec_busy          <= 1'b0;
      pred_release      <= 1'b0;
    end else begin
      pred_release <= 1'b0;
      if (prefetch_start) begin
        prefetch_active   <= 1'b1;
        prefetch_word     <= '0;
        buffer_prefetched <= 1'b1;
        rec_busy          <= 1'b1;
      end
      if (prefetch_active) begin
        prefetch_word <= prefetch_word + 4'd1;
        if (prefetch_word == 4'd15) begin
          prefetch_active <= 1'b0;
          pred_release    <= 1'b1;
        end
      end
      if (vertical_start) begin
        buffer_prefetched <= 1'b0;
      end
      if (send && send_row == 3'd7) begin
        rec_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_start) begin
      prefetch_tag <= buffer_tag;
      out_ctx      <= buffer_ctx;
      out_first    <= buffer_first;
      out_lower    <= buffer_lower;
    end
  end

  assign pred_read_enable  = prefetch_active;
  assign pred_read_address = {prefetch_tag, prefetch_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid_first  <= 1'b0;
      prefetch_valid_second <= 1'b0;
    end else begin
      prefetch_valid_first  <= prefetch_active;
      prefetch_valid_second <= prefetch_valid_first;
    end
  end

  always_ff @(posedge clk) begin
    prefetch_word_first  <= prefetch_word;
    prefetch_word_second <= prefetch_word_first;
  end

  // ==========================================================================
  // Vertical pass schedule
  // ==========================================================================

  logic                       column_valid;
  logic [2:0]                 column_index;
  logic                       reconstruct;
  logic [2:0]                 reconstruct_row;
  logic [7:0][RESIDUAL_W-1:0] residual_row;

  // Columns run in steps 0 to 7, residuals land in steps 3 to 10 and rows
  // are reconstructed in steps 10 to 17. The second prefetch word must be
  // requested before step 0 for row 7's prediction to arrive in time.
  assign vertical_start = buffer_loaded && buffer_prefetched && !vertical_busy &&
                          !(prefetch_active && prefetch_word == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_loaded <= 1'b0;
      vertical_busy <= 1'b0;
      vertical_step <= '0;
    end else begin
      if (row_valid && row_index == 3'd7) begin
        buffer_loaded <= 1'b1;
      end
      if (vertical_start) begin
        buffer_loaded <= 1'b0;
        vertical_busy <= 1'b1;
        vertical_step <= 5'd1;
      end else if (vertical_busy) begin
        vertical_step <= vertical_step + 5'd1;
        if (vertical_step == 5'd17) begin
          vertical_busy <= 1'b0;
        end
      end
    end
  end

  assign column_valid = vertical_start || (vertical_busy && vertical_step < 5'd8);

  // Column and row indices are counters of their own, which return to zero
  // after eight steps, to keep the step decode off the wide selects.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_index    <= '0;
      reconstruct     <= 1'b0;
      reconstruct_row <= '0;
    end else begin
      if (column_valid) begin
        column_index <= column_index + 3'd1;
      end
      reconstruct <= vertical_busy && vertical_step >= 5'd9 && vertical_step < 5'd17;
      if (reconstruct) begin
        reconstruct_row <= reconstruct_row + 3'd1;
      end
    end
  end

  tq_vertical_pass u_vertical_pass (
    .clk              (clk),
    .rst_n            (rst_n),
    .row_write        (row_valid),
    .row_write_index  (row_index),
    .row_write_values (row_values),
    .column_valid     (column_valid),
    .column_index     (column_index),
    .residual_index   (reconstruct_row),
    .residual_row     (residual_row)
  );

  // ==========================================================================
  // Reconstruction and output
  // ==========================================================================

  logic [3:0]         rows_ready;
  logic               offer;
  logic               offer_ready;
  logic [8*PIX_W-1:0] send_pixels;
  logic [OUT_W-1:0]   offer_data;
  logic               middle_valid;
  logic               middle_ready;
  logic [OUT_W-1:0]   middle_data;
  logic [OUT_W-1:0]   rec_data;

  tq_rec_buffer u_rec_buffer (
    .clk               (clk),
    .prediction_write  (prefetch_valid_second),
    .prediction_word   (prefetch_word_second),
    .prediction_pixels (pred_read_data[4*PIX_W-1:0]),
    .reconstruct       (reconstruct),
    .reconstruct_row   (reconstruct_row),
    .residual_row      (residual_row),
    .read_row          (send_row),
    .read_pixels       (send_pixels)
  );

  assign offer      = rec_busy && {1'b0, send_row} < rows_ready;
  assign send       = offer && offer_ready;
  assign offer_data = {out_first, out_lower, out_ctx, send_row, send_pixels};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_ready <= '0;
      send_row   <= '0;
    end else begin
      if (prefetch_start) begin
        rows_ready <= '0;
        send_row   <= '0;
      end else begin
        if (reconstruct) begin
          rows_ready <= rows_ready + 4'd1;
        end
        if (send) begin
          send_row <= send_row + 3'd1;
        end
      end
    end
  end

  tq_slice_fwd #(.WIDTH(OUT_W)) u_out_register (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (offer),
    .in_ready  (offer_ready),
    .in_data   (offer_data),
    .out_valid (middle_valid),
    .out_ready (middle_ready),
    .out_data  (middle_data)
  );

  tq_slice_bwd #(.WIDTH(OUT_W)) u_out_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (middle_valid),
    .in_ready  (middle_ready),
    .in_data   (middle_data),
    .out_valid (rec_valid),
    .out_ready (rec_ready),
    .out_data  (rec_data)
  );

  assign rec_pixels = rec_data[8*PIX_W-1:0];
  assign rec_row    = rec_data[8*PIX_W +: 3];
  assign rec_ctx    = rec_data[8*PIX_W+3 +: CTX_W];
  assign rec_lower  = rec_data[OUT_W-2];
  assign rec_first  = rec_data[OUT_W-1];

endmodule
