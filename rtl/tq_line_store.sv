// ============================================================================
// tq_line_store.sv    Neighbor-line store with ordered read port
// ============================================================================

module tq_line_store #(
  parameter int RESPONSE_SLOTS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Bottom rows from the collector
  input  logic         line_valid,
  input  logic [79:0]  line_pixels,
  input  logic [4:0]   line_ctx,
  input  logic         line_first,
  input  logic         line_lower,

  // Slot accounting for the request pins
  input  logic         request_counted,
  output logic         slot_free,
  output logic         second_slot_free,

  // Read requests
  input  logic         request_valid,
  output logic         request_ready,
  input  logic [9:0]   request_address,
  input  logic [4:0]   request_ctx,

  // Read responses
  output logic         response_valid,
  input  logic         response_ready,
  output logic [119:0] response_data,
  output logic [4:0]   response_ctx
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int         CONTEXTS     = 32;
  localparam int         BANKS        = 3;
  localparam logic [9:0] LAST_WORD    = 10'd682;
  localparam logic [9:0] FIRST_ZERO   = 10'd683;
  localparam int         SLOT_W       = $clog2(RESPONSE_SLOTS + 1);

  // Phase of a line column within its 12-pixel word: pixel offset 0, 8 or 4
  localparam logic [1:0] OFFSET_0     = 2'd0;
  localparam logic [1:0] OFFSET_8     = 2'd1;
  localparam logic [1:0] OFFSET_4     = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    READ_FIRST,
    READ_SECOND,
    WRITE_FIRST,
    WRITE_SECOND
  } engine_state_t;

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------

  logic        queue_valid;
  logic [86:0] queue_data;
  logic        queue_pop;
  logic [79:0] head_pixels;
  logic [4:0]  head_ctx;
  logic        head_first;
  logic        head_lower;

  // Bottom rows arrive at least 8 cycles apart and the engine is busy for at
  // most 5, so one entry is enough.
  tq_line_queue #(
    .WIDTH (87),
    .DEPTH (1)
  ) u_write_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_enable (line_valid && (line_first || line_lower)),
    .write_data   ({line_lower, line_first, line_ctx, line_pixels}),
    .read_enable  (queue_pop),
    .read_valid   (queue_valid),
    .read_data    (queue_data)
  );

  assign head_pixels = queue_data[79:0];
  assign head_ctx    = queue_data[84:80];
  assign head_first  = queue_data[85];
  assign head_lower  = queue_data[86];

  // --------------------------------------------------------------------------
  // Line columns, kept as word address and phase
  // --------------------------------------------------------------------------

  logic [9:0]    column_word  [CONTEXTS];
  logic [1:0]    column_phase [CONTEXTS];
  logic [9:0]    current_word;
  logic [1:0]    current_phase;
  logic [9:0]    advanced_word;
  logic [1:0]    advanced_phase;
  engine_state_t engine_state;

  assign queue_pop = queue_valid && (engine_state == IDLE);

  always_comb begin
    current_word  = head_first ? 10'd0 : column_word[head_ctx];
    current_phase = head_first ? OFFSET_0 : column_phase[head_ctx];
  end

  // --------------------------------------------------------------------------
  // Read-merge-write engine
  // --------------------------------------------------------------------------

  logic [9:0]  engine_word;
  logic [9:0]  engine_second_word;
  logic [1:0]  engine_phase;
  logic [4:0]  engine_ctx;
  logic        engine_last;
  logic [79:0] engine_pixels;
  logic        engine_two_words;
  logic        write_busy;

  assign engine_two_words = (engine_phase == OFFSET_8);
  assign engine_last      = (engine_word == LAST_WORD);
  assign write_busy       = queue_valid || (engine_state != IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= IDLE;
    end else begin
      case (engine_state)
        IDLE: begin
          if (queue_pop && head_lower) begin
            engine_state <= READ_FIRST;
          end
        end
        READ_FIRST: begin
          engine_state <= READ_SECOND;
        end
        READ_SECOND: begin
          engine_state <= WRITE_FIRST;
        end
        WRITE_FIRST: begin
          engine_state <= engine_two_words ? WRITE_SECOND : IDLE;
        end
        default: begin
          engine_state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      engine_word        <= current_word;
      engine_phase       <= current_phase;
      engine_ctx         <= head_ctx;
      engine_pixels      <= head_pixels;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_state == READ_FIRST) begin
      engine_second_word <= engine_word + 1'b1;
    end
  end

  // The column is cleared when a first block is taken and advanced one cycle
  // later, well before the next bottom row can be taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        column_word[context_index]  <= 10'd0;
        column_phase[context_index] <= OFFSET_0;
      end
    end else if (queue_pop && head_first) begin
      column_word[head_ctx]  <= 10'd0;
      column_phase[head_ctx] <= OFFSET_0;
    end else if (engine_state == READ_FIRST) begin
      column_word[engine_ctx]  <= advanced_word;
      column_phase[engine_ctx] <= advanced_phase;
    end
  end

  // Column 1023 sits at offset 0 of word 682 and wraps to column 0.
  always_comb begin
    advanced_word  = engine_word + 1'b1;
    advanced_phase = OFFSET_0;
    case (engine_phase)
      OFFSET_0: begin
        advanced_word  = engine_last ? 10'd0 : engine_word;
        advanced_phase = engine_last ? OFFSET_0 : OFFSET_8;
      end
      OFFSET_8: begin
        advanced_phase = OFFSET_4;
      end
      default: begin
        advanced_phase = OFFSET_0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Read request register
  // --------------------------------------------------------------------------

  logic       register_valid;
  logic       read_issue;
  logic [9:0] register_address;
  logic [4:0] register_ctx;
  logic       register_zero;

  tq_slice_fwd #(
    .WIDTH (15)
  ) u_request_register (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (request_valid),
    .in_ready  (request_ready),
    .in_data   ({request_ctx, request_address}),
    .out_valid (register_valid),
    .out_ready (read_issue),
    .out_data  ({register_ctx, register_address})
  );

  // Line writes go first: a read waits while any write is queued or in the engine.
  assign read_issue    = register_valid && !write_busy;
  assign register_zero = (register_address >= FIRST_ZERO);

  // --------------------------------------------------------------------------
  // SRAM banks
  // --------------------------------------------------------------------------

  logic         operation_valid;
  logic         operation_write;
  logic [9:0]   operation_word;
  logic [119:0] merged_word;
  logic [119:0] bank_read_data [BANKS];

  // Merge selects for the next write cycle
  logic [119:0] merge_pixels;
  logic [11:0]  merge_keep;
  logic [119:0] keep_mask;
  logic [1:0]   merge_bank;
  logic [119:0] old_word;

  always_ff @(posedge clk) begin
    if (engine_state == READ_SECOND) begin
      merge_bank <= engine_word[9:8];
      case (engine_phase)
        OFFSET_0: begin
          merge_pixels <= {40'd0, engine_pixels};
          merge_keep   <= engine_last ? 12'h000 : 12'hf00;
        end
        OFFSET_8: begin
          merge_pixels <= {engine_pixels[39:0], 80'd0};
          merge_keep   <= 12'h0ff;
        end
        default: begin
          merge_pixels <= {engine_pixels, 40'd0};
          merge_keep   <= 12'h00f;
        end
      endcase
    end else if (engine_state == WRITE_FIRST) begin
      merge_bank   <= engine_second_word[9:8];
      merge_pixels <= {80'd0, engine_pixels[79:40]};
      merge_keep   <= 12'hff0;
    end
  end

  always_comb begin
    case (merge_bank)
      2'd1:    old_word = bank_read_data[1];
      2'd2:    old_word = bank_read_data[2];
      default: old_word = bank_read_data[0];
    endcase
  end

  always_comb begin
    for (int field = 0; field < 12; field++) begin
      keep_mask[10*field +: 10] = {10{merge_keep[field]}};
    end
  end

  assign merged_word = (old_word & keep_mask) | merge_pixels;

  // One access per cycle for all three banks
  always_comb begin
    operation_valid = 1'b0;
    operation_write = 1'b0;
    operation_word  = engine_word;
    case (engine_state)
      IDLE: begin
        operation_valid = read_issue && !register_zero;
        operation_word  = register_address;
      end
      READ_FIRST: begin
        operation_valid = 1'b1;
      end
      READ_SECOND: begin
        operation_valid = engine_two_words;
        operation_word  = engine_second_word;
      end
      WRITE_FIRST: begin
        operation_valid = 1'b1;
        operation_write = 1'b1;
      end
      default: begin
        operation_valid = 1'b1;
        operation_write = 1'b1;
        operation_word  = engine_second_word;
      end
    endcase
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [127:0] word_read;

    tq_ram_256x128 u_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (operation_valid && (operation_word[9:8] == 2'(bank))),
      .write_enable (operation_write),
      .address      (operation_word[7:0]),
      .write_data   ({8'd0, merged_word}),
      .read_data    (word_read)
    );

    assign bank_read_data[bank] = word_read[119:0];
  end

  // --------------------------------------------------------------------------
  // Read pipeline, two cycles to the wrapper output register
  // --------------------------------------------------------------------------

  logic       stage1_valid;
  logic       stage2_valid;
  logic [4:0] stage1_ctx;
  logic [4:0] stage2_ctx;
  logic [1:0] stage1_bank;
  logic [1:0] stage2_bank;
  logic       stage1_zero;
  logic       stage2_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= read_issue;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_ctx  <= register_ctx;
    stage1_bank <= register_address[9:8];
    stage1_zero <= register_zero;
    stage2_ctx  <= stage1_ctx;
    stage2_bank <= stage1_bank;
    stage2_zero <= stage1_zero;
  end

  // --------------------------------------------------------------------------
  // Response slots
  // --------------------------------------------------------------------------

  logic [119:0]      returned_word;
  logic              response_pop;
  logic [SLOT_W-1:0] slots_counted;
  logic [SLOT_W-1:0] slots_next;

  always_comb begin
    returned_word = bank_read_data[0];
    if (stage2_zero) begin
      returned_word = 120'd0;
    end else if (stage2_bank == 2'd1) begin
      returned_word = bank_read_data[1];
    end else if (stage2_bank == 2'd2) begin
      returned_word = bank_read_data[2];
    end
  end

  // Every read accepted at the pins holds a slot until its response leaves.
  tq_line_queue #(
    .WIDTH (125),
    .DEPTH (RESPONSE_SLOTS)
  ) u_response_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_enable (stage2_valid),
    .write_data   ({stage2_ctx, returned_word}),
    .read_enable  (response_pop),
    .read_valid   (response_valid),
    .read_data    ({response_ctx, response_data})
  );

  assign response_pop = response_valid && response_ready;

  // A read is counted a cycle after the pins take it, so after this edge
  // slots_next slots are held, or one more if a read is taken at this edge.
  // The ready flop at the pins picks between the two flags.
  assign slots_next       = slots_counted + SLOT_W'(request_counted) - SLOT_W'(response_pop);
  assign slot_free        = slots_next < SLOT_W'(RESPONSE_SLOTS);
  assign second_slot_free = slots_next < SLOT_W'(RESPONSE_SLOTS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_counted <= '0;
    end else begin
      slots_counted <= slots_next;
    end
  end

endmodule
