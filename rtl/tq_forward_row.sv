// ============================================================================
// tq_forward_row.sv    Forward row pass and prediction hold writes
// ============================================================================

module tq_forward_row (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [159:0] head_pixels,
  input  logic [2:0]   head_row,
  output logic         head_pop,

  output logic         pred_write,
  output logic [5:0]   pred_address,
  output logic [63:0]  pred_data,

  output logic         transpose_write,
  output logic [5:0]   transpose_address,
  output logic [63:0]  transpose_data
);

  // ==========================================================================
  // Row pop, one row every two cycles
  // ==========================================================================

  logic       second_cycle;
  logic [1:0] row_tag;

  assign head_pop = head_valid && !second_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_cycle <= 1'b0;
      row_tag      <= 2'd0;
    end else begin
      second_cycle <= head_pop;
      if (head_pop && head_row == 3'd7) begin
        row_tag <= row_tag + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Residual and first butterfly
  // ==========================================================================

  logic signed [10:0] residual [8];
  logic signed [11:0] butterfly [8];

  for (genvar i = 0; i < 8; i++) begin : g_residual
    assign residual[i] = $signed({1'b0, head_pixels[10*i +: 10]})
                       - $signed({1'b0, head_pixels[80 + 10*i +: 10]});
  end

  tq_forward_butterfly #(
    .IN_W  (11),
    .OUT_W (12)
  ) u_butterfly (
    .x (residual),
    .a (butterfly)
  );

  logic signed [11:0] first_value [8];
  logic [2:0]         first_row;
  logic [1:0]         first_tag;
  logic [39:0]        first_pred_high;

  // Read only in the cycle after a pop, so it loads in every cycle
  always_ff @(posedge clk) begin
    first_value     <= butterfly;
    first_row       <= head_row;
    first_tag       <= row_tag;
    first_pred_high <= head_pixels[159:120];
  end

  // ==========================================================================
  // Prediction hold, low half at the pop and high half one cycle later
  // ==========================================================================

  always_comb begin
    if (second_cycle) begin
      pred_write   = 1'b1;
      pred_address = {first_tag, first_row, 1'b1};
      pred_data    = {24'd0, first_pred_high};
    end else begin
      pred_write   = head_pop;
      pred_address = {row_tag, head_row, 1'b0};
      pred_data    = {24'd0, head_pixels[119:80]};
    end
  end

  // ==========================================================================
  // Rotation, first half
  // ==========================================================================

  logic signed [13:0] rotation_sum [8];
  logic signed [13:0] rotation_term [4];

  tq_forward_rotation #(
    .IN_W  (12),
    .OUT_W (14)
  ) u_rotation (
    .a    (first_value),
    .sum  (rotation_sum),
    .term (rotation_term)
  );

  logic               half_clk;
  logic signed [13:0] half_sum [8];
  logic signed [13:0] half_term [4];
  logic [2:0]         half_row;
  logic [1:0]         half_tag;

  tq_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (second_cycle),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_sum  <= rotation_sum;
    half_term <= rotation_term;
    half_row  <= first_row;
    half_tag  <= first_tag;
  end

  // ==========================================================================
  // Rotation, second half
  // ==========================================================================

  logic signed [13:0] rotated [8];

  for (genvar i = 0; i < 4; i++) begin : g_even
    assign rotated[i] = half_sum[i];
  end

  assign rotated[4] = half_sum[4] + half_term[0];
  assign rotated[5] = half_sum[5] - half_term[2];
  assign rotated[6] = half_sum[6] - half_term[1];
  assign rotated[7] = half_sum[7] + half_term[3];

  logic               half_valid;
  logic               second_valid;
  logic               second_clk;
  logic signed [13:0] second_value [8];
  logic [2:0]         second_row;
  logic [1:0]         second_tag;

  tq_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (half_valid),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_value <= rotated;
    second_row   <= half_row;
    second_tag   <= half_tag;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // All eight outputs are registered at once, so that the two transpose
  // writes that follow take their data from flops

  logic               output_clk;
  logic signed [15:0] output_value [8];
  logic [2:0]         output_row;
  logic [1:0]         output_tag;
  logic               write_low;
  logic               write_high;

  tq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (second_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  for (genvar j = 0; j < 8; j++) begin : g_output
    logic signed [15:0] first;
    logic signed [15:0] second;
    logic signed [15:0] value;

    tq_forward_output #(
      .IN_W  (14),
      .OUT_W (16)
    ) u_output (
      .b      (second_value),
      .index  (3'(j)),
      .first  (first),
      .second (second)
    );

    // Outputs 4 to 7 subtract
    if (j < 4) begin : g_sum
      assign value = first + second;
    end else begin : g_difference
      assign value = first - second;
    end

    always_ff @(posedge output_clk) begin
      output_value[j] <= value;
    end
  end

  always_ff @(posedge output_clk) begin
    output_row <= second_row;
    output_tag <= second_tag;
  end

  // ==========================================================================
  // Stage flags and transpose write
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid   <= 1'b0;
      second_valid <= 1'b0;
      write_low    <= 1'b0;
      write_high   <= 1'b0;
    end else begin
      half_valid   <= second_cycle;
      second_valid <= half_valid;
      write_low    <= second_valid;
      write_high   <= write_low;
    end
  end

  // Outputs 0 to 3 go to the word h = 0 and 4 to 7 to h = 1, in consecutive cycles
  for (genvar j = 0; j < 4; j++) begin : g_word
    assign transpose_data[16*j +: 16] = write_high ? output_value[j + 4] : output_value[j];
  end

  assign transpose_write   = write_low || write_high;
  assign transpose_address = {output_tag, output_row, write_high};

endmodule
