// ============================================================================
// tq_forward_row.sv    Forward row pass and prediction hold writes
// ============================================================================

module tq_forward_row (
  input  logic         clk,
  input  logic         rst_n,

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
  // Second stage
  // ==========================================================================

  logic signed [13:0] rotation [8];

  tq_forward_rotation #(
    .IN_W  (12),
    .OUT_W (14)
  ) u_rotation (
    .a (first_value),
    .b (rotation)
  );

  logic signed [13:0] second_value [8];
  logic [2:0]         second_row;
  logic [1:0]         second_tag;
  logic               write_low;
  logic               write_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_low  <= 1'b0;
      write_high <= 1'b0;
    end else begin
      write_low  <= second_cycle;
      write_high <= write_low;
    end
  end

  always_ff @(posedge clk) begin
    if (second_cycle) begin
      second_value <= rotation;
      second_row   <= first_row;
      second_tag   <= first_tag;
    end
  end

  // ==========================================================================
  // Outputs and transpose write
  // ==========================================================================

  // Outputs 0 to 3 go to the word h = 0 and 4 to 7 to h = 1, in consecutive cycles
  for (genvar j = 0; j < 4; j++) begin : g_output
    logic signed [15:0] value;

    tq_forward_output #(
      .IN_W  (14),
      .OUT_W (16)
    ) u_output (
      .b     (second_value),
      .index ({write_high, 2'(j)}),
      .y     (value)
    );

    assign transpose_data[16*j +: 16] = value;
  end

  assign transpose_write   = write_low || write_high;
  assign transpose_address = {second_tag, second_row, write_high};

endmodule
