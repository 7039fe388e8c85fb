// ============================================================================
// tq_forward_column.sv    Forward column pass and beat sequencing
// ============================================================================

module tq_forward_column
  import tq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             transpose_write,
  output logic             read_enable,
  output logic [5:0]       read_address,
  input  logic [63:0]      read_data,

  input  logic             slot_release,
  output logic             credits_idle,
  input  logic             level_room,
  output logic             level_reserve,

  input  logic [3:0][2:0]  block_mod,
  output logic             table_read,
  output logic [7:0]       table_address,
  output logic             table_done,

  output logic             beat_valid,
  output logic [4:0]       beat_index,
  output logic [1:0]       beat_tag,
  output logic [16:0]      beat_magnitude [2],
  output logic             beat_negative [2]
);

  // ==========================================================================
  // Pair decisions
  // ==========================================================================

  // A pair is decided once the first half of its rotation is in the hold,
  // or enters it in that cycle, and it loads the beat stage a cycle later.
  // Each pair reserves room for its two level rows, so a block may pause
  // between pairs.

  logic       decide;
  logic       loading;
  logic       hold_full;
  logic       gather_complete;
  logic [1:0] next_pair;
  logic [1:0] column_tag;
  logic [1:0] loading_pair;
  logic [1:0] loading_tag;
  logic [2:0] spacing;
  logic [1:0] credits;

  // hold_full stays set in the cycle that loads the beat stage, which the
  // spacing keeps from being a decision cycle
  assign decide        = (spacing == 3'd0)
                      && level_room
                      && (hold_full || gather_complete)
                      && ((next_pair != 2'd0) || (credits != 2'd0));
  assign level_reserve = decide;
  assign credits_idle  = (credits == 2'(BACK_SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_pair  <= 2'd0;
      column_tag <= 2'd0;
      spacing    <= 3'd0;
      credits    <= 2'(BACK_SLOTS);
      loading    <= 1'b0;
    end else begin
      credits <= credits - 2'(decide && next_pair == 2'd0) + 2'(slot_release);
      loading <= decide;
      if (decide) begin
        next_pair <= next_pair + 2'd1;
        spacing   <= 3'd7;
        if (next_pair == 2'd3) begin
          column_tag <= column_tag + 2'd1;
        end
      end else if (spacing != 3'd0) begin
        spacing <= spacing - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    loading_pair <= next_pair;
    loading_tag  <= column_tag;
  end

  // ==========================================================================
  // Transpose reads
  // ==========================================================================

  // Every word is read once for each of its two column pairs, rows 3 down to
  // 0 and then 4 to 7. Each later row meets its butterfly partner on
  // arrival, and row 7, the last one written, is read last. Pairs 0 and 1
  // read the h = 0 words. The row pass writes the transpose in address order
  // and at most four blocks ahead, so one count of writes, one bit wider
  // than the address, tells which words are there.
  //
  // A pair's first read waits until the hold is free or is loading. The
  // gather then reaches the hold by the edge at which the first new word
  // lands, so the reads run back to back.

  logic [6:0] written;
  logic [6:0] written_ahead;
  logic [2:0] read_block;
  logic [4:0] read_index;
  logic [2:0] read_row;
  logic       read_half;
  logic       pair_open;

  assign read_half     = read_index[4];
  assign read_row      = {read_index[2], read_index[1:0] ^ {2{!read_index[2]}}};
  assign written_ahead = written - {read_block, 4'd0};
  assign pair_open     = (read_index[2:0] != 3'd0) || !hold_full || loading;
  assign read_enable   = pair_open && (written_ahead > 7'({read_row, read_half}));
  assign read_address  = {read_block[1:0], read_row, read_half};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written    <= 7'd0;
      read_block <= 3'd0;
      read_index <= 5'd0;
    end else begin
      if (transpose_write) begin
        written <= written + 7'd1;
      end
      if (read_enable) begin
        read_index <= read_index + 5'd1;
        if (read_index == 5'd31) begin
          read_block <= read_block + 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Column select
  // ==========================================================================

  // Columns of the pair, registered

  logic        issued_valid;
  logic        returned_valid;
  logic        staged_valid;
  logic        issued_odd;
  logic        returned_odd;
  logic [15:0] staged [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid   <= 1'b0;
      returned_valid <= 1'b0;
      staged_valid   <= 1'b0;
    end else begin
      issued_valid   <= read_enable;
      returned_valid <= issued_valid;
      staged_valid   <= returned_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued_odd   <= read_index[3];
    returned_odd <= issued_odd;
    for (int k = 0; k < 2; k++) begin
      staged[k] <= read_data[16*(2*returned_odd + k) +: 16];
    end
  end

  // ==========================================================================
  // Gather with the first butterfly
  // ==========================================================================

  // Rows 3 to 0 enter as they are. Row 4 + i then meets row 3 - i at entry 0
  // and leaves a_(3-i) and a_(7-i) of both columns in the top entry, so after
  // eight words entry e holds a_(3-e) in its sums and a_(7-e) in its
  // differences. A word lands on a full gather only at the edge that moves
  // the gather into the hold, as the first word of the next pair.

  logic               gather_clk;
  logic               capture;
  logic [3:0]         landed;
  logic signed [16:0] gather_sum [4][2];
  logic signed [16:0] gather_difference [4][2];
  logic signed [16:0] partner [2];
  logic signed [16:0] incoming [2];

  assign gather_complete = landed[3];
  assign capture         = gather_complete && (!hold_full || loading);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed <= 4'd0;
    end else if (capture) begin
      landed <= 4'(staged_valid);
    end else begin
      landed <= landed + 4'(staged_valid);
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_incoming
    assign incoming[k] = 17'($signed(staged[k]));
    assign partner[k]  = (landed[2] && !landed[3]) ? gather_sum[0][k] : 17'sd0;
  end

  tq_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (staged_valid),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    for (int k = 0; k < 2; k++) begin
      gather_sum[3][k]        <= partner[k] + incoming[k];
      gather_difference[3][k] <= partner[k] - incoming[k];
    end
    for (int entry = 0; entry < 3; entry++) begin
      gather_sum[entry]        <= gather_sum[entry + 1];
      gather_difference[entry] <= gather_difference[entry + 1];
    end
  end

  // ==========================================================================
  // Hold, first half of the rotation
  // ==========================================================================

  logic               hold_clk;
  logic signed [16:0] pair_input [2][8];
  logic signed [17:0] rotation_sum [2][8];
  logic signed [17:0] rotation_term [2][4];
  logic signed [17:0] hold_sum [2][8];
  logic signed [17:0] hold_term [2][4];

  for (genvar k = 0; k < 2; k++) begin : g_hold
    for (genvar i = 0; i < 4; i++) begin : g_input
      assign pair_input[k][i]     = gather_sum[3 - i][k];
      assign pair_input[k][i + 4] = gather_difference[3 - i][k];
    end

    tq_forward_rotation #(
      .IN_W  (17),
      .OUT_W (18)
    ) u_rotation (
      .a    (pair_input[k]),
      .sum  (rotation_sum[k]),
      .term (rotation_term[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
    end else if (capture) begin
      hold_full <= 1'b1;
    end else if (loading) begin
      hold_full <= 1'b0;
    end
  end

  tq_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_sum  <= rotation_sum;
    hold_term <= rotation_term;
  end

  // ==========================================================================
  // Second half of the rotation, held for the eight beats of the pair
  // ==========================================================================

  logic signed [17:0] rotated [2][8];
  logic signed [17:0] second_value [2][8];
  logic [1:0]         second_pair;
  logic [1:0]         second_tag;
  logic               second_clk;

  for (genvar k = 0; k < 2; k++) begin : g_second
    for (genvar i = 0; i < 4; i++) begin : g_even
      assign rotated[k][i] = hold_sum[k][i];
    end

    assign rotated[k][4] = hold_sum[k][4] + hold_term[k][0];
    assign rotated[k][5] = hold_sum[k][5] - hold_term[k][2];
    assign rotated[k][6] = hold_sum[k][6] - hold_term[k][1];
    assign rotated[k][7] = hold_sum[k][7] + hold_term[k][3];
  end

  tq_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (loading),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_value <= rotated;
    second_pair  <= loading_pair;
    second_tag   <= loading_tag;
  end

  // ==========================================================================
  // Beat operands
  // ==========================================================================

  // The operands of a beat are registered a cycle before its sum. Beat 0 is
  // b0 + b1, which the hold already has, so its operands load together with
  // the beat stage.

  logic [3:0]         beats_left;
  logic [2:0]         beat_row;
  logic [2:0]         operand_row;
  logic signed [17:0] operand_first [2];
  logic signed [17:0] operand_second [2];
  logic               operand_subtract;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= 4'd0;
      beat_row   <= 3'd0;
    end else if (loading) begin
      beats_left <= 4'd8;
      beat_row   <= 3'd0;
    end else if (beats_left != 4'd0) begin
      beats_left <= beats_left - 4'd1;
      beat_row   <= beat_row + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      operand_row <= 3'd1;
    end else begin
      operand_row <= operand_row + 3'd1;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_operand
    logic signed [17:0] first;
    logic signed [17:0] second;

    tq_forward_output #(
      .IN_W  (18),
      .OUT_W (18)
    ) u_output (
      .b      (second_value[k]),
      .index  (operand_row),
      .first  (first),
      .second (second)
    );

    always_ff @(posedge clk) begin
      if (loading) begin
        operand_first[k]  <= hold_sum[k][0];
        operand_second[k] <= hold_sum[k][1];
      end else begin
        operand_first[k]  <= first;
        operand_second[k] <= second;
      end
    end
  end

  always_ff @(posedge clk) begin
    operand_subtract <= !loading && operand_row[2];
  end

  // ==========================================================================
  // Table reads, two cycles ahead of the quantizer
  // ==========================================================================

  // Registered address, rows 0 to 7 from the loading cycle on

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read <= 1'b0;
    end else begin
      table_read <= decide || (table_read && table_address[2:0] != 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      table_address <= {block_mod[column_tag], next_pair, 3'd0};
    end else if (table_read) begin
      table_address[2:0] <= table_address[2:0] + 3'd1;
    end
  end

  assign table_done = table_read && (table_address[4:0] == 5'd31);

  // ==========================================================================
  // Beat output
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= (beats_left != 4'd0);
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_beat
    logic signed [17:0] value;

    assign value = operand_subtract ? (operand_first[k] - operand_second[k])
                                    : (operand_first[k] + operand_second[k]);

    // The quantizer takes c XOR sign and adds the sign back in its products
    always_ff @(posedge clk) begin
      beat_magnitude[k] <= value[16:0] ^ {17{value[17]}};
      beat_negative[k]  <= value[17];
    end
  end

  always_ff @(posedge clk) begin
    beat_index <= {second_pair, beat_row};
    beat_tag   <= second_tag;
  end

endmodule
