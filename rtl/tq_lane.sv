// ============================================================================
// tq_lane.sv    One transform and quantization lane
// ============================================================================

module tq_lane
  import tq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         row_valid,
  output logic         row_ready,
  input  logic [159:0] row_pixels,
  input  logic [2:0]   row_index,
  input  logic [4:0]   row_ctx,
  input  logic [5:0]   row_qp,
  input  logic         row_first,
  input  logic         row_lower,

  input  logic         table_write,
  input  logic [7:0]   table_address,
  // Bits 63:59 of a table word are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  table_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         quant_idle,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [79:0]  rec_pixels,
  output logic [4:0]   rec_ctx,
  output logic [2:0]   rec_row,
  output logic         rec_first,
  output logic         rec_lower,

  output logic         lvl_valid,
  input  logic         lvl_ready,
  output logic [127:0] lvl_levels,
  output logic [4:0]   lvl_ctx,
  output logic [2:0]   lvl_row
);

  // ==========================================================================
  // Reset hold of the row link (free clock)
  // ==========================================================================

  logic accepting;
  logic input_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= 1'b1;
    end
  end

  assign row_ready = input_ready && accepting;

  // ==========================================================================
  // Table writes (free clock)
  // ==========================================================================

  logic        table_write_held;
  logic [7:0]  table_address_held;
  logic [58:0] table_data_held;
  logic [4:0]  lane_rounding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write_held <= 1'b0;
    end else begin
      table_write_held <= table_write;
    end
  end

  always_ff @(posedge clk) begin
    table_address_held <= table_address;
    table_data_held    <= table_data[58:0];
  end

  // Tables are written only while every quantizer is idle, so the offset
  // changes between blocks alone
  always_ff @(posedge clk) begin
    if (table_write_held) begin
      lane_rounding <= table_data_held[58:54];
    end
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The gate also runs in reset, because every flop behind it has a
  // synchronous reset. It stays open until every slot and credit has come
  // back from the back.

  logic       gated_clk;
  logic       gate_enable;
  logic       slots_idle;
  logic       credits_idle;
  logic       rows_held;
  logic [3:0] rec_pending;
  logic [3:0] lvl_pending;

  assign gate_enable = !rst_n
                    || table_write_held
                    || rows_held
                    || (rec_pending != 4'd0)
                    || (lvl_pending != 4'd0)
                    || !slots_idle
                    || !credits_idle;

  tq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Row buffer and admission
  // ==========================================================================

  logic             pred_release;
  logic             block_admitted;
  logic             head_valid;
  logic [159:0]     head_pixels;
  logic [2:0]       head_row;
  logic             head_pop;
  logic [3:0][4:0]  block_ctx;
  logic [3:0][2:0]  block_mod;
  logic [3:0][3:0]  block_shift;
  logic [3:0]       block_first;
  logic [3:0]       block_lower;

  // The row buffer runs on the free clock, because rows may arrive while
  // the gate is closed
  tq_lane_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .row_valid      (row_valid && accepting),
    .row_ready      (input_ready),
    .row_pixels     (row_pixels),
    .row_index      (row_index),
    .row_ctx        (row_ctx),
    .row_qp         (row_qp),
    .row_first      (row_first),
    .row_lower      (row_lower),
    .pred_release   (pred_release),
    .block_admitted (block_admitted),
    .slots_idle     (slots_idle),
    .rows_held      (rows_held),
    .head_valid     (head_valid),
    .head_pixels    (head_pixels),
    .head_row       (head_row),
    .head_pop       (head_pop),
    .block_ctx      (block_ctx),
    .block_mod      (block_mod),
    .block_shift    (block_shift),
    .block_first    (block_first),
    .block_lower    (block_lower)
  );

  // ==========================================================================
  // Forward row pass, prediction hold and forward transpose
  // ==========================================================================

  logic        pred_write;
  logic [5:0]  pred_write_address;
  logic [63:0] pred_write_data;
  logic        pred_read_enable;
  logic [5:0]  pred_read_address;
  logic [63:0] pred_read_data;

  logic        transpose_write;
  logic [5:0]  transpose_write_address;
  logic [63:0] transpose_write_data;
  logic        transpose_read;
  logic [5:0]  transpose_read_address;
  logic [63:0] transpose_read_data;

  tq_forward_row u_row (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_pixels       (head_pixels),
    .head_row          (head_row),
    .head_pop          (head_pop),
    .pred_write        (pred_write),
    .pred_address      (pred_write_address),
    .pred_data         (pred_write_data),
    .transpose_write   (transpose_write),
    .transpose_address (transpose_write_address),
    .transpose_data    (transpose_write_data)
  );

  tq_regfile_64x64 #(
    .WRITE_GATE (1'b1),
    .READ_GATE  (1'b1)
  ) u_pred_hold (
    .clk           (gated_clk),
    .scan_en       (scan_en),
    .write_enable  (pred_write),
    .write_address (pred_write_address),
    .write_data    (pred_write_data),
    .write_mask    ({64{1'b1}}),
    .read_enable   (pred_read_enable),
    .read_address  (pred_read_address),
    .read_data     (pred_read_data)
  );

  // The read port is enabled on every cycle of a block, so only the write
  // port has a gate of its own.
  tq_regfile_64x64 #(
    .WRITE_GATE (1'b1),
    .READ_GATE  (1'b0)
  ) u_forward_transpose (
    .clk           (gated_clk),
    .scan_en       (scan_en),
    .write_enable  (transpose_write),
    .write_address (transpose_write_address),
    .write_data    (transpose_write_data),
    .write_mask    ({64{1'b1}}),
    .read_enable   (transpose_read),
    .read_address  (transpose_read_address),
    .read_data     (transpose_read_data)
  );

  // ==========================================================================
  // Column pass and multiplier table
  // ==========================================================================

  logic        slot_release;
  logic        level_room;
  logic        level_reserve;
  logic        table_read;
  logic [7:0]  table_read_address;
  logic        table_done;
  // Bits 63:54 of a table word are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] table_word;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        beat_valid;
  logic [4:0]  beat_index;
  logic [1:0]  beat_tag;
  logic [16:0] beat_magnitude [2];
  logic        beat_negative [2];

  tq_forward_column u_column (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .transpose_write   (transpose_write),
    .read_enable       (transpose_read),
    .read_address      (transpose_read_address),
    .read_data         (transpose_read_data),
    .slot_release      (slot_release),
    .credits_idle      (credits_idle),
    .level_room        (level_room),
    .level_reserve     (level_reserve),
    .block_mod         (block_mod),
    .table_read        (table_read),
    .table_address     (table_read_address),
    .table_done        (table_done),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .beat_tag          (beat_tag),
    .beat_magnitude    (beat_magnitude),
    .beat_negative     (beat_negative)
  );

  // Table writes come only while every quantizer is idle, and win over a read
  tq_ram_256x64 u_multiplier_table (
    .clk          (gated_clk),
    .chip_enable  (table_write_held || table_read),
    .write_enable (table_write_held),
    .address      (table_write_held ? table_address_held : table_read_address),
    .write_data   ({10'd0, table_data_held[53:0]}),
    .read_data    (table_word)
  );

  // ==========================================================================
  // Quantizer and dequantizer
  // ==========================================================================

  logic        level_valid;
  logic [4:0]  level_beat;
  logic [1:0]  level_tag;
  logic [16:0] level_flipped [2];
  logic        level_negative [2];
  logic [13:0] level_scale [2];

  logic        coef_valid_next;
  logic        coef_valid;
  logic [4:0]  coef_beat;
  logic [1:0]  coef_tag;
  logic [4:0]  coef_ctx;
  logic        coef_first;
  logic        coef_lower;
  logic [17:0] coef_value [2];
  logic        final_valid;
  logic [2:0]  final_field;
  logic [4:0]  final_ctx;
  logic [15:0] final_level [2];

  tq_quantizer u_quantizer (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .beat_tag        (beat_tag),
    .beat_magnitude  (beat_magnitude),
    .beat_negative   (beat_negative),
    .table_word      (table_word[53:0]),
    .block_mod       (block_mod),
    .block_shift     (block_shift),
    .rounding        (lane_rounding),
    .level_valid     (level_valid),
    .level_beat      (level_beat),
    .level_tag       (level_tag),
    .level_flipped   (level_flipped),
    .level_negative  (level_negative),
    .level_scale     (level_scale)
  );

  tq_dequantizer u_dequantizer (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .level_valid     (level_valid),
    .level_beat      (level_beat),
    .level_tag       (level_tag),
    .level_flipped   (level_flipped),
    .level_negative  (level_negative),
    .level_scale     (level_scale),
    .block_shift     (block_shift),
    .block_ctx       (block_ctx),
    .block_first     (block_first),
    .block_lower     (block_lower),
    .coef_valid_next (coef_valid_next),
    .coef_valid      (coef_valid),
    .coef_beat       (coef_beat),
    .coef_tag        (coef_tag),
    .coef_ctx        (coef_ctx),
    .coef_first      (coef_first),
    .coef_lower      (coef_lower),
    .coef_value      (coef_value),
    .final_valid     (final_valid),
    .final_field     (final_field),
    .final_ctx       (final_ctx),
    .final_level     (final_level)
  );

  // ==========================================================================
  // Level rows
  // ==========================================================================

  logic         range_valid;
  logic         range_overflow;
  logic         level_out_valid;
  logic         level_out_ready;
  logic [127:0] level_out_levels;
  logic [4:0]   level_out_ctx;
  logic [2:0]   level_out_row;

  tq_level_buffer u_level_buffer (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .reserve        (level_reserve),
    .room           (level_room),
    .write_valid    (final_valid),
    .write_field    (final_field),
    .write_ctx      (final_ctx),
    .write_level    (final_level),
    .range_valid    (range_valid),
    .range_overflow (range_overflow),
    .out_valid      (level_out_valid),
    .out_ready      (level_out_ready),
    .out_levels     (level_out_levels),
    .out_ctx        (level_out_ctx),
    .out_row        (level_out_row)
  );

  tq_slice_bwd #(
    .WIDTH (136)
  ) u_lvl_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (level_out_valid),
    .in_ready  (level_out_ready),
    .in_data   ({level_out_row, level_out_ctx, level_out_levels}),
    .out_valid (lvl_valid),
    .out_ready (lvl_ready),
    .out_data  ({lvl_row, lvl_ctx, lvl_levels})
  );

  // ==========================================================================
  // Inverse path
  // ==========================================================================

  // The back ends in its own backward slice, which is the lane boundary
  tq_lane_back u_back (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .coef_valid_next   (coef_valid_next),
    .coef_valid        (coef_valid),
    .coef_beat         (coef_beat),
    .coef_pair         ({coef_value[1], coef_value[0]}),
    .coef_tag          (coef_tag),
    .coef_ctx          (coef_ctx),
    .coef_first        (coef_first),
    .coef_lower        (coef_lower),
    .slot_release      (slot_release),
    .range_valid       (range_valid),
    .range_overflow    (range_overflow),
    .pred_read_enable  (pred_read_enable),
    .pred_read_address (pred_read_address),
    .pred_read_data    (pred_read_data),
    .pred_release      (pred_release),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_pixels        (rec_pixels),
    .rec_ctx           (rec_ctx),
    .rec_row           (rec_row),
    .rec_first         (rec_first),
    .rec_lower         (rec_lower)
  );

  // ==========================================================================
  // Blocks in flight (gated clock)
  // ==========================================================================

  logic rec_last;
  logic lvl_last;

  assign rec_last = rec_valid && rec_ready && (rec_row == 3'd7);
  assign lvl_last = level_out_valid && level_out_ready && (level_out_row == 3'd7);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      rec_pending <= 4'd0;
      lvl_pending <= 4'd0;
    end else begin
      rec_pending <= rec_pending + 4'(block_admitted) - 4'(rec_last);
      lvl_pending <= lvl_pending + 4'(block_admitted) - 4'(lvl_last);
    end
  end

  // ==========================================================================
  // Quantizer idle (free clock)
  // ==========================================================================

  // Counted from the row input, because a row can be accepted there while
  // the gate is closed
  logic [3:0] quant_pending;
  logic [3:0] quant_pending_next;

  assign quant_pending_next = quant_pending
                            + 4'(row_valid && row_ready && row_index == 3'd0)
                            - 4'(table_read && table_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quant_pending <= 4'd0;
      quant_idle    <= 1'b1;
    end else begin
      quant_pending <= quant_pending_next;
      quant_idle    <= (quant_pending_next == 4'd0);
    end
  end

endmodule
