// ============================================================================
// tq_forward_column.sv    Forward column pass and beat sequencing
// ============================================================================

module tq_forward_column
  import tq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             transpose_write,
  input  logic [1:0]       transpose_tag,
  output logic             read_enable,
  output logic [5:0]       read_address,
  input  logic [63:0]      read_data,

  input  logic             slot_release,
  output logic             credits_idle,
  input  logic [1:0]       level_free,
  output logic             block_start,
  output logic [1:0]       start_tag,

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
  // Transpose reads
  // ==========================================================================

  // Words are read h-major (all h = 0 words of a block, then all h = 1), so
  // that the h = 0 gather fills while the previous block still uses h = 1.

  logic [4:0] written [4];
  logic [1:0] read_tag;
  logic [3:0] read_index;
  logic [2:0] read_row;
  logic       read_half;
  logic [1:0] gather_busy;
  logic [1:0] gather_release;

  assign read_half    = read_index[3];
  assign read_row     = read_index[2:0];
  assign read_enable  = (written[read_tag] > 5'({read_row, read_half})) && !gather_busy[read_half];
  assign read_address = {read_tag, read_row, read_half};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        written[slot] <= 5'd0;
      end
      read_tag    <= 2'd0;
      read_index  <= 4'd0;
      gather_busy <= 2'b00;
    end else begin
      if (transpose_write) begin
        written[transpose_tag] <= written[transpose_tag] + 5'd1;
      end
      if (read_enable) begin
        read_index <= read_index + 4'd1;
        if (read_index == 4'd15) begin
          read_tag          <= read_tag + 2'd1;
          written[read_tag] <= 5'd0;
        end
      end
      for (int h = 0; h < 2; h++) begin
        if (read_enable && read_half == 1'(h) && read_row == 3'd7) begin
          gather_busy[h] <= 1'b1;
        end else if (gather_release[h]) begin
          gather_busy[h] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Gather buffers
  // ==========================================================================

  logic       issued_valid;
  logic [3:0] issued_index;
  logic       returned_valid;
  logic [3:0] returned_index;
  logic [3:0] gather_count [2];
  logic [63:0] gather [2][8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid   <= 1'b0;
      returned_valid <= 1'b0;
      gather_count   <= '{4'd0, 4'd0};
    end else begin
      issued_valid   <= read_enable;
      returned_valid <= issued_valid;
      for (int h = 0; h < 2; h++) begin
        if (gather_release[h]) begin
          gather_count[h] <= 4'd0;
        end else if (returned_valid && returned_index[3] == 1'(h)) begin
          gather_count[h] <= gather_count[h] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    issued_index   <= read_index;
    returned_index <= issued_index;
  end

  always_ff @(posedge clk) begin
    if (returned_valid) begin
      gather[returned_index[3]][returned_index[2:0]] <= read_data;
    end
  end

  // ==========================================================================
  // Block start and pair schedule
  // ==========================================================================

  logic [1:0] credits;
  logic [1:0] next_tag;
  logic       column_busy;
  logic [4:0] column_cycle;
  logic       pair_load;
  logic [1:0] pair_index;

  assign block_start  = (gather_count[0] == 4'd8)
                     && (!column_busy || column_cycle == 5'd31)
                     && (credits != 2'd0)
                     && level_free[next_tag[0]];
  assign start_tag    = next_tag;
  assign credits_idle = (credits == 2'(BACK_SLOTS));

  assign pair_load  = block_start
                   || (column_busy && column_cycle[2:0] == 3'd7 && column_cycle[4:3] != 2'd3);
  assign pair_index = block_start ? 2'd0 : column_cycle[4:3] + 2'd1;

  assign gather_release[0] = column_busy && column_cycle == 5'd7;
  assign gather_release[1] = column_busy && column_cycle == 5'd23;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits      <= 2'(BACK_SLOTS);
      next_tag     <= 2'd0;
      column_busy  <= 1'b0;
      column_cycle <= 5'd0;
    end else begin
      credits <= credits - 2'(block_start) + 2'(slot_release);
      if (block_start) begin
        next_tag     <= next_tag + 2'd1;
        column_busy  <= 1'b1;
        column_cycle <= 5'd0;
      end else if (column_busy) begin
        column_cycle <= column_cycle + 5'd1;
        if (column_cycle == 5'd31) begin
          column_busy <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Table reads, one beat ahead of the quantizer
  // ==========================================================================

  logic [5:0] table_remaining;
  logic [4:0] table_beat;
  logic [1:0] table_tag;

  assign table_read    = (table_remaining != 6'd0);
  assign table_address = {block_mod[table_tag], table_beat};
  assign table_done    = (table_remaining == 6'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_remaining <= 6'd0;
    end else if (block_start) begin
      table_remaining <= 6'd32;
    end else if (table_read) begin
      table_remaining <= table_remaining - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      table_beat <= 5'd0;
      table_tag  <= next_tag;
    end else if (table_read) begin
      table_beat <= table_beat + 5'd1;
    end
  end

  // ==========================================================================
  // First butterfly of a column pair
  // ==========================================================================

  logic signed [15:0] pair_input [2][8];
  logic signed [16:0] pair_butterfly [2][8];

  logic signed [16:0] first_value [2][8];
  logic [1:0]         first_pair;
  logic [1:0]         first_tag;
  logic               first_fresh;

  for (genvar k = 0; k < 2; k++) begin : g_first
    for (genvar v = 0; v < 8; v++) begin : g_row
      assign pair_input[k][v] = gather[pair_index[1]][v][16*(2*pair_index[0] + k) +: 16];
    end

    tq_forward_butterfly #(
      .IN_W  (16),
      .OUT_W (17)
    ) u_butterfly (
      .x (pair_input[k]),
      .a (pair_butterfly[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_fresh <= 1'b0;
    end else begin
      first_fresh <= pair_load;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_load) begin
      first_value <= pair_butterfly;
      first_pair  <= pair_index;
      first_tag   <= block_start ? next_tag : first_tag;
    end
  end

  // ==========================================================================
  // Second stage, held for the eight beats of the pair
  // ==========================================================================

  logic signed [17:0] pair_rotation [2][8];
  logic signed [17:0] second_value [2][8];
  logic [1:0]         second_pair;
  logic [1:0]         second_tag;
  logic [3:0]         beats_left;
  logic [2:0]         beat_row;

  for (genvar k = 0; k < 2; k++) begin : g_second
    tq_forward_rotation #(
      .IN_W  (17),
      .OUT_W (18)
    ) u_rotation (
      .a (first_value[k]),
      .b (pair_rotation[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= 4'd0;
      beat_row   <= 3'd0;
    end else if (first_fresh) begin
      beats_left <= 4'd8;
      beat_row   <= 3'd0;
    end else if (beats_left != 4'd0) begin
      beats_left <= beats_left - 4'd1;
      beat_row   <= beat_row + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (first_fresh) begin
      second_value <= pair_rotation;
      second_pair  <= first_pair;
      second_tag   <= first_tag;
    end
  end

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

    tq_forward_output #(
      .IN_W  (18),
      .OUT_W (18)
    ) u_output (
      .b     (second_value[k]),
      .index (beat_row),
      .y     (value)
    );

    // The quantizer takes c XOR sign and adds the sign back in its products
    always_ff @(posedge clk) begin
      if (beats_left != 4'd0) begin
        beat_magnitude[k] <= value[16:0] ^ {17{value[17]}};
        beat_negative[k]  <= value[17];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beats_left != 4'd0) begin
      beat_index <= {second_pair, beat_row};
      beat_tag   <= second_tag;
    end
  end

endmodule
