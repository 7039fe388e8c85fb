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

  // A pair of columns is decided two cycles before it loads, once the gather
  // holds its eight words. The gather then refills for the next pair from
  // the load edge on. Each pair reserves room for its two level rows, so a
  // block may pause between pairs.

  logic       decide;
  logic [1:0] next_pair;
  logic [1:0] column_tag;
  logic [2:0] spacing;
  logic [1:0] credits;
  logic       gather_full;

  assign decide        = (spacing == 3'd0)
                      && level_room
                      && gather_full
                      && ((next_pair != 2'd0) || (credits != 2'd0));
  assign level_reserve = decide;
  assign credits_idle  = (credits == 2'(BACK_SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_pair  <= 2'd0;
      column_tag <= 2'd0;
      spacing    <= 3'd0;
      credits    <= 2'(BACK_SLOTS);
    end else begin
      credits <= credits - 2'(decide && next_pair == 2'd0) + 2'(slot_release);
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

  // ==========================================================================
  // Transpose reads
  // ==========================================================================

  // Every word is read once for each of its two column pairs, rows 3 down to
  // 0 and then 4 to 7. Each later row meets its butterfly partner on
  // arrival, and row 7, the last one written, is read last. Pairs 0 and 1
  // read the h = 0 words. The row pass writes the transpose in address order
  // and at most four blocks ahead, so one count of writes, one bit wider
  // than the address, tells which words are there.

  logic [6:0] written;
  logic [6:0] written_ahead;
  logic [2:0] read_block;
  logic [4:0] read_index;
  logic [2:0] read_row;
  logic       read_half;
  logic       read_open;

  assign read_half    = read_index[4];
  assign read_row     = {read_index[2], read_index[1:0] ^ {2{!read_index[2]}}};
  assign written_ahead = written - {read_block, 4'd0};
  assign read_enable   = (read_open || decide) && (written_ahead > 7'({read_row, read_half}));
  assign read_address  = {read_block[1:0], read_row, read_half};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written     <= 7'd0;
      read_block  <= 3'd0;
      read_index  <= 5'd0;
      read_open   <= 1'b1;
      gather_full <= 1'b0;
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
      if (read_enable && read_index[2:0] == 3'd7) begin
        read_open   <= 1'b0;
        gather_full <= 1'b1;
      end else if (decide) begin
        read_open   <= 1'b1;
        gather_full <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Gather with the first butterfly
  // ==========================================================================

  // Rows 3 to 0 enter as they are. Row 4 + i then meets row 3 - i at entry 0
  // and leaves a_(3-i) and a_(7-i) of both columns in the top entry, so after
  // eight words entry e holds a_(3-e) in its sums and a_(7-e) in its
  // differences.

  logic               issued_valid;
  logic               returned_valid;
  logic               issued_odd;
  logic               returned_odd;
  logic [2:0]         returned_count;
  logic               gather_clk;
  logic signed [16:0] gather_sum [4][2];
  logic signed [16:0] gather_difference [4][2];
  logic signed [16:0] partner [2];
  logic signed [16:0] incoming [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid   <= 1'b0;
      returned_valid <= 1'b0;
      returned_count <= 3'd0;
    end else begin
      issued_valid   <= read_enable;
      returned_valid <= issued_valid;
      if (returned_valid) begin
        returned_count <= returned_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    issued_odd   <= read_index[3];
    returned_odd <= issued_odd;
  end

  for (genvar k = 0; k < 2; k++) begin : g_incoming
    assign incoming[k] = 17'($signed(read_data[16*(2*returned_odd + k) +: 16]));
    assign partner[k]  = returned_count[2] ? gather_sum[0][k] : 17'sd0;
  end

  tq_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (returned_valid),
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
  // Second stage, held for the eight beats of the pair
  // ==========================================================================

  logic       decided;
  logic       loading;
  logic [1:0] decided_pair;
  logic [1:0] decided_tag;
  logic [1:0] loading_pair;
  logic [1:0] loading_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided <= 1'b0;
      loading <= 1'b0;
    end else begin
      decided <= decide;
      loading <= decided;
    end
  end

  always_ff @(posedge clk) begin
    decided_pair <= next_pair;
    decided_tag  <= column_tag;
    loading_pair <= decided_pair;
    loading_tag  <= decided_tag;
  end

  logic signed [16:0] pair_input [2][8];
  logic signed [17:0] rotation_sum [2][8];
  logic signed [17:0] rotation_term [2][4];
  logic signed [17:0] pair_rotation [2][8];
  logic signed [17:0] second_value [2][8];
  logic [1:0]         second_pair;
  logic [1:0]         second_tag;
  logic [3:0]         beats_left;
  logic [2:0]         beat_row;
  logic               second_clk;

  for (genvar k = 0; k < 2; k++) begin : g_second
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

    for (genvar i = 0; i < 4; i++) begin : g_even
      assign pair_rotation[k][i] = rotation_sum[k][i];
    end

    assign pair_rotation[k][4] = rotation_sum[k][4] + rotation_term[k][0];
    assign pair_rotation[k][5] = rotation_sum[k][5] - rotation_term[k][2];
    assign pair_rotation[k][6] = rotation_sum[k][6] - rotation_term[k][1];
    assign pair_rotation[k][7] = rotation_sum[k][7] + rotation_term[k][3];
  end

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

  tq_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (loading),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_value <= pair_rotation;
    second_pair  <= loading_pair;
    second_tag   <= loading_tag;
  end

  // ==========================================================================
  // Table reads, one beat ahead of the quantizer
  // ==========================================================================

  logic [1:0] table_pair;
  logic [1:0] table_tag;
  logic [2:0] table_row;

  assign table_read    = loading || (beats_left >= 4'd2);
  assign table_pair    = loading ? loading_pair : second_pair;
  assign table_tag     = loading ? loading_tag : second_tag;
  assign table_row     = loading ? 3'd0 : beat_row + 3'd1;
  assign table_address = {block_mod[table_tag], table_pair, table_row};
  assign table_done    = table_read && (table_pair == 2'd3) && (table_row == 3'd7);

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
    logic signed [17:0] first;
    logic signed [17:0] second;
    logic signed [17:0] value;

    tq_forward_output #(
      .IN_W  (18),
      .OUT_W (18)
    ) u_output (
      .b      (second_value[k]),
      .index  (beat_row),
      .first  (first),
      .second (second)
    );

    assign value = beat_row[2] ? (first - second) : (first + second);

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
