// ============================================================================
// tq_lane_back.sv    Inverse transform and reconstruction of a lane
// ============================================================================

module tq_lane_back
  import tq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Dequantized coefficients
  input  logic         coef_valid_next,
  input  logic         coef_valid,
  input  logic [4:0]   coef_beat,
  input  logic [35:0]  coef_pair,
  input  logic [1:0]   coef_tag,
  input  logic [4:0]   coef_ctx,
  input  logic         coef_first,
  input  logic         coef_lower,
  output logic         slot_release,

  // Range verdict of each block, in block order
  output logic         range_valid,
  output logic         range_overflow,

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

  localparam int SLOT_BITS   = (BACK_SLOTS > 1) ? $clog2(BACK_SLOTS) : 1;
  localparam int RESIDUAL_W  = INV_W - 5;
  localparam int OUT_W       = 8 * PIX_W + CTX_W + 5;
  // Rows come at one per two cycles and leave in bursts of eight. With five
  // entries, the output skid and the collector's register, a lane whose turn
  // comes late holds rows 0 to 6, and row 7 still follows in time for the
  // burst. Four entries leave two bubbles in every such burst.
  localparam int REC_ENTRIES = 5;
  localparam int ENTRY_BITS  = $clog2(REC_ENTRIES);

  // ==========================================================================
  // Beat input
  // ==========================================================================

  logic [SLOT_BITS-1:0]  input_slot;
  logic [4:0]            beats_received;
  logic [4:0]            beats_received_next;
  logic [5:0]            beats_known;
  logic                  last_beat;
  logic [BACK_SLOTS-1:0] slot_full;
  logic [1:0]            slot_tag   [BACK_SLOTS];
  logic [CTX_W-1:0]      slot_ctx   [BACK_SLOTS];
  logic                  slot_first [BACK_SLOTS];
  logic                  slot_lower [BACK_SLOTS];

  assign last_beat           = coef_valid && coef_beat == 5'd31;
  assign beats_received_next = coef_valid ? coef_beat + 5'd1 : beats_received;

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

  // Beats known in a cycle count the beat that arrives in it. The count is
  // registered from the dequantizer's valid of one stage earlier, because
  // the transpose read gate's enable has no room for the sum.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_known <= '0;
    end else begin
      beats_known <= {1'b0, beats_received_next} + 6'(coef_valid_next);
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
  // Horizontal pass schedule
  // ==========================================================================

  logic [SLOT_BITS-1:0] row_slot;
  logic [2:0]           issue_row;
  logic                 issue_half;
  logic                 row_available;
  logic [3:0]           rows_free;
  logic                 issue_first;
  logic                 issue_second;
  logic                 last_row_issue;
  logic                 recon_left;
  logic [1:0]           buffer_tag;
  logic [CTX_W-1:0]     buffer_ctx;
  logic                 buffer_first;
  logic                 buffer_lower;

  // A row is read once its right half is written. The left half is read in
  // the cycle that its last beat arrives, because that beat is written before
  // the right half is read one cycle later.
  assign row_available = slot_full[row_slot] || (input_slot == row_slot && beats_known >= 6'd25 + 6'(issue_row));

  // Row v of a block is read only after row v of the block ahead has gone to
  // reconstruction. Its result is written five cycles after the read, behind
  // the last residual read of that row, so the two blocks share the buffer.
  assign issue_first    = !issue_half && row_available && {1'b0, issue_row} < rows_free;
  assign issue_second   = issue_half;
  assign last_row_issue = issue_first && issue_row == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_slot     <= '0;
      issue_row    <= '0;
      issue_half   <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      slot_release <= 1'b0;
      if (issue_first) begin
        issue_half <= 1'b1;
      end
      if (issue_second) begin
        issue_half <= 1'b0;
        issue_row  <= issue_row + 3'd1;
        if (issue_row == 3'd7) begin
          row_slot     <= (row_slot == SLOT_BITS'(BACK_SLOTS - 1)) ? '0 : row_slot + 1'b1;
          slot_release <= 1'b1;
        end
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
    if (!rst_n) begin
      rows_free <= 4'd8;
    end else if (last_row_issue) begin
      rows_free <= 4'd0;
    end else if (recon_left) begin
      rows_free <= rows_free + 4'd1;
    end
  end

  // The slot is released with the last row, so its descriptor is copied here
  always_ff @(posedge clk) begin
    if (last_row_issue) begin
      buffer_tag   <= slot_tag[row_slot];
      buffer_ctx   <= slot_ctx[row_slot];
      buffer_first <= slot_first[row_slot];
      buffer_lower <= slot_lower[row_slot];
    end
  end

  // ==========================================================================
  // Inverse transpose and row assembly
  // ==========================================================================

  logic                  right_half_read;
  logic                  first_row_read;
  logic                  row_enter;
  logic [7:0]            row_select;
  logic                  first_row_enter;
  logic                  row_middle;
  logic                  row_write;
  logic [2:0]            rows_written;
  logic [3:0][INV_W-1:0] transpose_values;
  logic [7:0][INV_W-1:0] row_values;

  tq_inverse_transpose u_transpose (
    .clk          (clk),
    .scan_en      (scan_en),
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

  tq_inverse_row u_row (
    .clk         (clk),
    .word_values (transpose_values),
    .row_values  (row_values)
  );

  // A row enters the butterfly with its right half and is written two
  // cycles later. The butterfly's input select is kept in eight copies of
  // row_enter, one for each input value, because a single flop would drive
  // 144 select pins at the head of the butterfly's first stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      right_half_read <= 1'b0;
      row_enter       <= 1'b0;
      row_select      <= '0;
      row_middle      <= 1'b0;
      row_write       <= 1'b0;
    end else begin
      right_half_read <= issue_second;
      row_enter       <= right_half_read;
      row_select      <= {8{right_half_read}};
      row_middle      <= row_enter;
      row_write       <= row_middle;
    end
  end

  always_ff @(posedge clk) begin
    first_row_read  <= issue_second && issue_row == 3'd0;
    first_row_enter <= first_row_read;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_written <= '0;
    end else if (row_write) begin
      rows_written <= rows_written + 3'd1;
    end
  end

  // DC value
  // The coefficient d00 enters the butterfly with row 0 of its block. Only
  // bits 17 to 5 are kept, which is the residual (d00 + 32) >> 6 in the
  // form that the vertical pass leaves in its buffer.
  logic [RESIDUAL_W-1:0] row_dc;

  always_ff @(posedge clk) begin
    if (first_row_enter) begin
      row_dc <= row_values[0][INV_W-1:5];
    end
  end

  // ==========================================================================
  // Vertical pass schedule
  // ==========================================================================

  logic                        buffer_loaded;
  logic                        vertical_start;
  logic                        vertical_busy;
  logic [3:0]                  vertical_step;
  logic                        shift;
  logic                        recon_pending;
  logic [1:0]                  recon_tag;
  logic                        recon_parity;
  logic [15:0]                 land_pick;
  logic                        land_pick_early;
  logic                        last_shift_next;
  logic                        land_half;
  logic [3:0][RESIDUAL_W-1:0]  residual_values;
  logic [3:0][RESIDUAL_W-1:0]  land_residual;
  logic [RESIDUAL_W-1:0]       recon_dc;
  logic                        butterfly_overflow;
  logic                        range_check;
  logic                        range_seen;
  logic                        vertical_last;
  logic [CTX_W-1:0]            out_ctx   [2];
  logic                        out_first [2];
  logic                        out_lower [2];

  // Columns enter the butterfly in steps 0 to 7 and the buffer shifts in
  // steps 0 to 9. No row enters the butterfly in these steps. Residuals are
  // in place from step 10, and the first prediction word is requested in
  // step 8 to meet them and the verdict.
  assign vertical_start = buffer_loaded && !vertical_busy;
  assign shift          = vertical_start || vertical_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_loaded <= 1'b0;
      vertical_busy <= 1'b0;
      vertical_step <= '0;
    end else begin
      if (row_write && rows_written == 3'd7) begin
        buffer_loaded <= 1'b1;
      end
      if (vertical_start) begin
        buffer_loaded <= 1'b0;
        vertical_busy <= 1'b1;
        vertical_step <= 4'd1;
      end else if (vertical_busy) begin
        vertical_step <= vertical_step + 4'd1;
        if (vertical_step == 4'd9) begin
          vertical_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vertical_start) begin
      recon_tag               <= buffer_tag;
      recon_dc                <= row_dc;
      out_ctx[recon_parity]   <= buffer_ctx;
      out_first[recon_parity] <= buffer_first;
      out_lower[recon_parity] <= buffer_lower;
    end
  end

  tq_vertical_pass u_vertical_pass (
    .clk                 (clk),
    .row_values          (row_values),
    .row_write           (row_write),
    .row_write_index     (rows_written),
    .row_select          (row_select),
    .shift               (shift),
    .overflow            (butterfly_overflow),
    .residual_pick       (land_pick),
    .residual_pick_early (land_pick_early),
    .residual_values     (residual_values)
  );

  // ==========================================================================
  // Range verdict
  // ==========================================================================

  // The butterfly output is a row in a row_write cycle and a column in steps
  // 2 to 9. Rows of the next block enter only after step 9, so the flag
  // restarts there. The verdict is held for the reconstruction of the block,
  // which ends before the next verdict.
  assign vertical_last = vertical_busy && vertical_step == 4'd9;
  assign range_check   = row_write || (vertical_busy && vertical_step >= 4'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_seen  <= 1'b0;
      range_valid <= 1'b0;
    end else begin
      range_valid <= vertical_last;
      if (vertical_last) begin
        range_seen <= 1'b0;
      end else if (range_check && butterfly_overflow) begin
        range_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vertical_last) begin
      range_overflow <= range_seen || butterfly_overflow;
    end
  end

  // ==========================================================================
  // Reconstruction issue
  // ==========================================================================

  logic [2:0]            recon_row;
  logic                  recon_half;
  logic                  recon_right;
  logic [2:0]            reserved;
  logic                  offer;
  logic                  accept;

  // A row is started only with a rec buffer entry reserved for it. Its two
  // prediction words are read in consecutive cycles.
  assign recon_left  = recon_pending && !recon_half && reserved < 3'(REC_ENTRIES);
  assign recon_right = recon_half;

  assign pred_read_enable  = recon_left || recon_right;
  assign pred_read_address = {recon_tag, recon_row, recon_half};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recon_pending <= 1'b0;
      recon_row     <= '0;
      recon_half    <= 1'b0;
      recon_parity  <= 1'b0;
      pred_release  <= 1'b0;
    end else begin
      pred_release <= 1'b0;
      if (vertical_busy && vertical_step == 4'd7) begin
        recon_pending <= 1'b1;
      end
      if (recon_left) begin
        recon_half <= 1'b1;
      end
      if (recon_right) begin
        recon_half <= 1'b0;
        recon_row  <= recon_row + 3'd1;
        if (recon_row == 3'd7) begin
          recon_pending <= 1'b0;
          recon_parity  <= !recon_parity;
          pred_release  <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 3'(recon_left) - 3'(accept);
    end
  end

  // ==========================================================================
  // Rec buffer
  // ==========================================================================

  logic                   land_valid_first;
  logic                   land_valid;
  logic                   land_half_first;
  logic [ENTRY_BITS-1:0]  write_entry;
  logic [ENTRY_BITS-1:0]  read_entry;
  logic [REC_ENTRIES-1:0] entry_full;
  logic [2:0]             out_row;
  logic                   out_parity;
  logic [8*PIX_W-1:0]     out_pixels;
  logic                   offer_ready;
  logic [OUT_W-1:0]       offer_data;
  logic [OUT_W-1:0]       rec_data;

  // A block outside the range is rebuilt from its DC value alone. The
  // verdict is seen from the first landing, one cycle after the residual
  // read, so the read itself is never masked.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      land_residual[i] = range_overflow ? recon_dc : residual_values[i];
    end
  end

  // Prediction words and residual half-rows meet two cycles after the
  // request. The residual is read one cycle after the request, so the first
  // read of a block can fall into the last shift step (step 9).
  assign last_shift_next = vertical_busy && vertical_step == 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid_first <= 1'b0;
      land_valid       <= 1'b0;
    end else begin
      land_valid_first <= pred_read_enable;
      land_valid       <= land_valid_first;
    end
  end

  always_ff @(posedge clk) begin
    land_half_first <= recon_half;
    land_half       <= land_half_first;
    land_pick_early <= last_shift_next;
    for (int k = 0; k < 16; k++) begin
      land_pick[k] <= {recon_row, recon_half} == 4'(k) && !last_shift_next;
    end
  end

  tq_rec_buffer #(
    .ENTRIES (REC_ENTRIES)
  ) u_rec_buffer (
    .clk               (clk),
    .scan_en           (scan_en),
    .half_write        (land_valid),
    .half_entry        (write_entry),
    .prediction_pixels (pred_read_data[4*PIX_W-1:0]),
    .residual_values   (land_residual),
    .read_entry        (read_entry),
    .read_pixels       (out_pixels)
  );

  assign offer  = entry_full[read_entry];
  assign accept = offer && offer_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= '0;
      read_entry  <= '0;
      entry_full  <= '0;
      out_row     <= '0;
      out_parity  <= 1'b0;
    end else begin
      if (land_valid && land_half) begin
        write_entry             <= (write_entry == ENTRY_BITS'(REC_ENTRIES - 1)) ? '0 : write_entry + 1'b1;
        entry_full[write_entry] <= 1'b1;
      end
      if (accept) begin
        read_entry             <= (read_entry == ENTRY_BITS'(REC_ENTRIES - 1)) ? '0 : read_entry + 1'b1;
        entry_full[read_entry] <= 1'b0;
        out_row                <= out_row + 3'd1;
        if (out_row == 3'd7) begin
          out_parity <= !out_parity;
        end
      end
    end
  end

  assign offer_data = {out_first[out_parity], out_lower[out_parity], out_ctx[out_parity], out_row, out_pixels};

  // ==========================================================================
  // Output slice
  // ==========================================================================

  tq_slice_bwd #(.WIDTH(OUT_W)) u_out_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (offer),
    .in_ready  (offer_ready),
    .in_data   (offer_data),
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
