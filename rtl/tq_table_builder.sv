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

  // Two pairs of dividers take alternate words. A pair needs 20 cycles for a
  // word (one load and 19 steps), so a word starts every 10 cycles: fetched
  // in phase 9, its dividends formed in phase 0, loaded in phase 1, and
  // written in phase 1 two slots later.
  localparam int         WORDS       = 192;
  localparam int         SLOT_CYCLES = 10;
  localparam logic [3:0] LAST_PHASE  = 4'(SLOT_CYCLES - 1);
  localparam logic [3:0] LOAD_PHASE  = 4'd1;

  // The words are written by cycle 1,932, but the build lasts 2,113 cycles,
  // as with the radix-4 dividers of release 1.2, because the time from reset
  // to in_ready and the hold of a commit are part of the interface.
  localparam int         BUILD_CYCLES = 2113;
  localparam logic [7:0] END_SLOT     = 8'((BUILD_CYCLES - 1) / SLOT_CYCLES);
  localparam logic [3:0] END_PHASE    = 4'((BUILD_CYCLES - 1) % SLOT_CYCLES);

  logic [3:0]  phase;
  logic [7:0]  slot;
  logic        fetch;
  logic        fetch_next;
  logic        form;
  logic        form_pair;
  logic [1:0]  load;
  logic        capture;
  logic        capture_pair;
  logic [7:0]  capture_word;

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
  logic [18:0] dividend_even;
  logic [18:0] dividend_odd;

  logic [1:0][18:0] quotient_even;
  logic [1:0][18:0] quotient_odd;
  logic [1:0][7:0]  divisor_even;
  logic [1:0][7:0]  divisor_odd;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      building <= 1'b0;
      phase    <= 4'd0;
      slot     <= 8'd0;
    end else if (start) begin
      building <= 1'b1;
      phase    <= 4'd0;
      slot     <= 8'd0;
    end else if (building) begin
      if (slot == END_SLOT && phase == END_PHASE) begin
        building <= 1'b0;
      end

      if (phase == LAST_PHASE) begin
        phase <= 4'd0;
        slot  <= slot + 8'd1;
      end else begin
        phase <= phase + 4'd1;
      end
    end
  end

  // Strobes are decoded a cycle ahead, so that each enable leaves a flop.
  assign fetch = start || fetch_next;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fetch_next <= 1'b0;
      capture    <= 1'b0;
    end else begin
      fetch_next <= building && phase == LAST_PHASE - 4'd1 && slot < 8'(WORDS - 1);
      capture    <= building && phase == LOAD_PHASE - 4'd1 && slot >= 8'd2 && slot < 8'(WORDS + 2);
    end
  end

  // The dividers step in every cycle without a load, so they are held in
  // load while no table is built.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      form <= 1'b0;
      load <= 2'b11;
    end else begin
      form    <= fetch;
      load[0] <= !building || (form && !form_pair);
      load[1] <= !building || (form && form_pair);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      form_pair <= fetch_word[0];
    end
  end

  always_ff @(posedge clk) begin
    capture_pair <= slot[0];
    capture_word <= slot - 8'd2;
  end

  // --------------------------------------------------------------------------
  // Operand fetch and dividends
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_word <= 8'd0;
    end else if (fetch) begin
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
    if (fetch) begin
      operand_weight_even <= flat ? FLAT_WEIGHT : weights[raster_even];
      operand_weight_odd  <= flat ? FLAT_WEIGHT : weights[raster_odd];
      operand_scale_even  <= quant_scale(fetch_set, position_class(fetch_row, {fetch_pair, 1'b0}));
      operand_scale_odd   <= quant_scale(fetch_set, position_class(fetch_row, {fetch_pair, 1'b1}));
    end
  end

  // MF = (scale * 16 + w / 2) / w
  always_ff @(posedge clk) begin
    if (form) begin
      dividend_even <= {operand_scale_even, 4'd0} + 19'(operand_weight_even[7:1]);
      dividend_odd  <= {operand_scale_odd, 4'd0} + 19'(operand_weight_odd[7:1]);
    end
  end

  // --------------------------------------------------------------------------
  // Division
  // --------------------------------------------------------------------------

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    tq_divider u_divider_even (
      .clk          (clk),
      .load         (load[pair]),
      .dividend     (dividend_even),
      .divisor      (operand_weight_even),
      .quotient     (quotient_even[pair]),
      .held_divisor (divisor_even[pair])
    );

    tq_divider u_divider_odd (
      .clk          (clk),
      .load         (load[pair]),
      .dividend     (dividend_odd),
      .divisor      (operand_weight_odd),
      .quotient     (quotient_odd[pair]),
      .held_divisor (divisor_odd[pair])
    );
  end

  // --------------------------------------------------------------------------
  // Table write, with the rounding offset of the list
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      table_address <= capture_word;
      table_data    <= {5'd0, flat ? 5'd0 : rounding,
                        divisor_odd[capture_pair], quotient_odd[capture_pair],
                        divisor_even[capture_pair], quotient_even[capture_pair]};
    end
  end

endmodule
