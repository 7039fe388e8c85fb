// ============================================================================
// tq_table_builder.sv    Quant multiplier table words for every lane
// ============================================================================

module tq_table_builder
  import tq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             flat,
  input  logic [63:0][7:0] weights,
  input  logic [4:0]       rounding,
  output logic             building,
  output logic             table_write,
  output logic [7:0]       table_address,
  output logic [63:0]      table_data
);

  // Eleven cycles a word: one to load the dividers, ten to divide
  localparam logic [3:0] LAST_STEP = 4'd10;
  localparam logic [7:0] WORDS     = 8'd192;

  logic [3:0]  step;
  logic [7:0]  word_index;
  logic        capture_valid;
  logic        step_load;
  logic        step_fetch;

  logic [7:0]  fetch_word;
  logic [2:0]  fetch_row;
  logic [1:0]  fetch_pair;
  logic [2:0]  fetch_set;
  logic [5:0]  raster_even;
  logic [5:0]  raster_odd;

  logic [7:0]  operand_weight_even;
  logic [7:0]  operand_weight_odd;
  logic [14:0] operand_scale_even;
  logic [14:0] operand_scale_odd;

  logic [18:0] quotient_even;
  logic [18:0] quotient_odd;
  logic [7:0]  divisor_even;
  logic [7:0]  divisor_odd;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  assign step_load  = building && step == 4'd0;
  assign step_fetch = building && step == 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      building      <= 1'b0;
      step          <= 4'd0;
      word_index    <= 8'd0;
      capture_valid <= 1'b0;
    end else if (start) begin
      building      <= 1'b1;
      step          <= 4'd0;
      word_index    <= 8'd0;
      capture_valid <= 1'b0;
    end else if (building) begin
      if (step_load) begin
        capture_valid <= 1'b1;
      end
      if (step_load && word_index == WORDS) begin
        building <= 1'b0;
      end

      if (step == LAST_STEP) begin
        step       <= 4'd0;
        word_index <= word_index + 8'd1;
      end else begin
        step <= step + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operand fetch
  // --------------------------------------------------------------------------

  // The next word's operands are fetched while the current word divides
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_word <= 8'd0;
    end else if (start || step_fetch) begin
      fetch_word <= fetch_word + 8'd1;
    end else if (!building) begin
      fetch_word <= 8'd0;
    end
  end

  // Word m*32 + b covers row v = b[2:0] and columns u, u+1 with u = 2*b[4:3]
  assign fetch_row   = fetch_word[2:0];
  assign fetch_pair  = fetch_word[4:3];
  assign fetch_set   = fetch_word[7:5];
  assign raster_even = {fetch_row, fetch_pair, 1'b0};
  assign raster_odd  = {fetch_row, fetch_pair, 1'b1};

  always_ff @(posedge clk) begin
    if (start || step_fetch) begin
      operand_weight_even <= flat ? FLAT_WEIGHT : weights[raster_even];
      operand_weight_odd  <= flat ? FLAT_WEIGHT : weights[raster_odd];
      operand_scale_even  <= quant_scale(fetch_set, position_class(fetch_row, {fetch_pair, 1'b0}));
      operand_scale_odd   <= quant_scale(fetch_set, position_class(fetch_row, {fetch_pair, 1'b1}));
    end
  end

  // --------------------------------------------------------------------------
  // Division, MF = (scale * 16 + w / 2) / w
  // --------------------------------------------------------------------------

  tq_divider u_divider_even (
    .clk          (clk),
    .load         (step_load),
    .advance      (building),
    .dividend     ({operand_scale_even, 4'd0} + 19'(operand_weight_even[7:1])),
    .divisor      (operand_weight_even),
    .quotient     (quotient_even),
    .held_divisor (divisor_even)
  );

  tq_divider u_divider_odd (
    .clk          (clk),
    .load         (step_load),
    .advance      (building),
    .dividend     ({operand_scale_odd, 4'd0} + 19'(operand_weight_odd[7:1])),
    .divisor      (operand_weight_odd),
    .quotient     (quotient_odd),
    .held_divisor (divisor_odd)
  );

  // --------------------------------------------------------------------------
  // Table write, with the rounding offset of the list
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= step_load && capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step_load && capture_valid) begin
      table_address <= word_index - 8'd1;
      table_data    <= {5'd0, flat ? 5'd0 : rounding, divisor_odd, quotient_odd, divisor_even, quotient_even};
    end
  end

endmodule
