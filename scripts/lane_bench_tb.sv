// ============================================================================
// lane_bench_tb.sv    Cycles per block of one lane
// ============================================================================

`timescale 1ns/1ps

module lane_bench_tb;

  // ==========================================================================
  // Constants and run settings
  // ==========================================================================

  localparam realtime CLK_HALF      = 0.3545;
  localparam int      RESET_CYCLES  = 80;
  localparam int      TABLE_WORDS   = 192;
  localparam int      TABLE_SPACING = 11;
  localparam int      FLAT_WEIGHT   = 16;
  localparam int      MAX_BLOCKS    = 8192;
  localparam int      STALL_CYCLES  = 4000;
  localparam int      DRAIN_CYCLES  = 200;
  localparam int      MAX_REPORTS   = 20;

  // The other three of four lanes, each given one block of 8 rows per turn
  localparam int OTHER_LANES = 3;
  localparam int BLOCK_ROWS  = 8;
  localparam int OTHER_TURNS = OTHER_LANES * BLOCK_ROWS;

  // Quant scale Q8[m][class]
  localparam int Q8 [6][6] = '{
    '{13107, 11428, 20972, 12222, 16777, 15481},
    '{11916, 10826, 19174, 11058, 14980, 14290},
    '{10082,  9675, 15978,  9675, 12710, 11985},
    '{ 9362,  8943, 14913,  8931, 11984, 11259},
    '{ 8192,  7740, 13159,  7825, 10486,  9777},
    '{ 7282,  6830, 11570,  6997,  9118,  8640}
  };

  // Mode 1 takes every output row at once. Mode 2 collects in turn from
  // this lane and three ideal ones.
  int  mode          = 1;
  int  blocks        = 1024;
  int  warmup        = 256;
  int  seed          = 1;
  real rate_limit    = 0.0;
  // The block's 120-cycle latency bound less the 2 cycles before the lane
  // and the 2 after it
  int  latency_limit = 116;

  // ==========================================================================
  // Clock, reset and lane
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  logic         row_valid = 1'b0;
  logic         row_ready;
  logic [159:0] row_pixels;
  logic [2:0]   row_index;
  logic [4:0]   row_ctx;
  logic [5:0]   row_qp;
  logic         row_first;
  logic         row_lower;

  logic         table_write = 1'b0;
  logic [7:0]   table_address = '0;
  logic [63:0]  table_data = '0;
  logic         quant_idle;

  logic         rec_valid;
  logic         rec_ready;
  logic [79:0]  rec_pixels;
  logic [4:0]   rec_ctx;
  logic [2:0]   rec_row;
  logic         rec_first;
  logic         rec_lower;

  logic         lvl_valid;
  logic         lvl_ready;
  logic [127:0] lvl_levels;
  logic [4:0]   lvl_ctx;
  logic [2:0]   lvl_row;

  tq_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_pixels    (row_pixels),
    .row_index     (row_index),
    .row_ctx       (row_ctx),
    .row_qp        (row_qp),
    .row_first     (row_first),
    .row_lower     (row_lower),
    .table_write   (table_write),
    .table_address (table_address),
    .table_data    (table_data),
    .quant_idle    (quant_idle),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_pixels    (rec_pixels),
    .rec_ctx       (rec_ctx),
    .rec_row       (rec_row),
    .rec_first     (rec_first),
    .rec_lower     (rec_lower),
    .lvl_valid     (lvl_valid),
    .lvl_ready     (lvl_ready),
    .lvl_levels    (lvl_levels),
    .lvl_ctx       (lvl_ctx),
    .lvl_row       (lvl_row)
  );

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Errors
  // ==========================================================================

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_REPORTS) begin
      $display("lane bench: error at cycle %0d: %s", cycle, message);
    end
  endfunction

  // ==========================================================================
  // Flat multiplier table
  // ==========================================================================

  function automatic int position_class(int v, int u);
    if (v % 4 == 0 && u % 4 == 0) return 0;
    if (v % 2 == 1 && u % 2 == 1) return 1;
    if (v % 4 == 2 && u % 4 == 2) return 2;
    if ((v % 4 == 0 && u % 2 == 1) || (v % 2 == 1 && u % 4 == 0)) return 3;
    if ((v % 4 == 0 && u % 4 == 2) || (v % 4 == 2 && u % 4 == 0)) return 4;
    return 5;
  endfunction

  // Word m x 32 + b holds positions (v, u) and (v, u + 1), b = (u / 2) x 8 + v.
  // A weight of 16 makes MF equal to Q8, and R stays 0.
  function automatic logic [63:0] flat_word(int address);
    int m    = address / 32;
    int beat = address % 32;
    int v    = beat % 8;
    int u    = (beat / 8) * 2;
    logic [63:0] word = '0;

    word[18:0]  = 19'(Q8[m][position_class(v, u)]);
    word[26:19] = 8'(FLAT_WEIGHT);
    word[45:27] = 19'(Q8[m][position_class(v, u + 1)]);
    word[53:46] = 8'(FLAT_WEIGHT);
    return word;
  endfunction

  // ==========================================================================
  // Blocks
  // ==========================================================================

  // Even blocks have a zero residual, so their levels are all 0 and their
  // reconstructed rows equal the prediction. Odd blocks are random and only
  // counted.
  logic [79:0] source     [MAX_BLOCKS][BLOCK_ROWS];
  logic [79:0] prediction [MAX_BLOCKS][BLOCK_ROWS];
  logic [5:0]  block_qp    [MAX_BLOCKS];
  logic        block_first [MAX_BLOCKS];
  logic        block_lower [MAX_BLOCKS];
  bit          block_flat  [MAX_BLOCKS];

  function automatic logic [79:0] random_row();
    logic [79:0] row;

    for (int pixel = 0; pixel < 8; pixel++) begin
      row[10 * pixel +: 10] = 10'($urandom_range(0, 1023));
    end
    return row;
  endfunction

  task automatic make_blocks();
    for (int block = 0; block < blocks; block++) begin
      block_qp[block]    = 6'($urandom_range(0, 63));
      block_first[block] = 1'($urandom_range(0, 1));
      block_lower[block] = 1'($urandom_range(0, 1));
      block_flat[block]  = (block % 2 == 0);
      for (int row = 0; row < BLOCK_ROWS; row++) begin
        prediction[block][row] = random_row();
        source[block][row]     = block_flat[block] ? prediction[block][row] : random_row();
      end
    end
  endtask

  function automatic logic [4:0] block_ctx(int block);
    return 5'(block % 32);
  endfunction

  // ==========================================================================
  // Reset, table load and start
  // ==========================================================================

  logic started = 1'b0;

  initial begin
    void'($value$plusargs("mode=%d", mode));
    void'($value$plusargs("blocks=%d", blocks));
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_latency=%d", latency_limit));
    rate_limit = (mode == 2) ? 33.0 : 32.0;
    void'($value$plusargs("max_cycles_per_block=%f", rate_limit));
    if (mode != 1 && mode != 2) begin
      $display("LANE BENCH FAIL: mode %0d, expected 1 or 2", mode);
      $fatal(1, "bad mode");
    end
    if (blocks > MAX_BLOCKS || warmup < 0 || blocks < warmup + 2) begin
      $display("LANE BENCH FAIL: %0d blocks with %0d warm-up blocks", blocks, warmup);
      $fatal(1, "bad block count");
    end
    void'($urandom(seed));
    make_blocks();
    $display("lane bench: mode %0d, %0d blocks, rate from block %0d, seed %0d", mode, blocks, warmup, seed);

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;

    // Flat table written as the builder writes it after a reset
    for (int address = 0; address < TABLE_WORDS; address++) begin
      repeat (TABLE_SPACING - 1) @(posedge clk);
      if (quant_idle !== 1'b1) begin
        fail($sformatf("quant_idle low at table write %0d before any block", address));
      end
      table_write   <= 1'b1;
      table_address <= 8'(address);
      table_data    <= flat_word(address);
      @(posedge clk);
      table_write   <= 1'b0;
    end

    repeat (4) @(posedge clk);
    started <= 1'b1;
  end

  // ==========================================================================
  // Rows in
  // ==========================================================================

  // The dispatcher deals the next three blocks to the other lanes, one row
  // per cycle, before this lane's next block. The other lanes take every row
  // at once.
  int in_block    = 0;
  int in_row      = 0;
  int deal_cycles = 0;

  int row0_cycle [MAX_BLOCKS];
  int row7_cycle [MAX_BLOCKS];

  wire in_taken = row_valid && row_ready;
  wire in_open  = in_block < blocks;

  assign row_pixels = in_open ? {prediction[in_block][in_row], source[in_block][in_row]} : '0;
  assign row_index  = 3'(in_row);
  assign row_ctx    = block_ctx(in_block);
  assign row_qp     = in_open ? block_qp[in_block] : '0;
  assign row_first  = in_open ? block_first[in_block] : 1'b0;
  assign row_lower  = in_open ? block_lower[in_block] : 1'b0;

  always @(posedge clk) begin
    if (!started) begin
      row_valid <= 1'b0;
    end else if (in_taken) begin
      if (in_row == 0) begin
        row0_cycle[in_block] <= cycle;
      end
      if (in_row == BLOCK_ROWS - 1) begin
        row7_cycle[in_block] <= cycle;
        in_block <= in_block + 1;
        in_row   <= 0;
        deal_cycles <= OTHER_TURNS;
        row_valid   <= 1'b0;
      end else begin
        in_row <= in_row + 1;
      end
    end else if (deal_cycles != 0) begin
      deal_cycles <= deal_cycles - 1;
      row_valid   <= (deal_cycles == 1) && in_open;
    end else if (!row_valid) begin
      row_valid <= in_open;
    end
  end

  // ==========================================================================
  // Collector model
  // ==========================================================================

  // Kind 0 is the reconstructed rows and kind 1 the level rows, each with a
  // turn of its own. Turn 0 is this lane, which is ready until its row 7 is
  // taken. Turns 1 to 3 take 8 rows of an ideal lane in 8 cycles, and this
  // lane is not ready during them. The collector's forward slice and the
  // output slices behind it are always ready, so they are not modelled.
  localparam int KINDS = 2;

  logic [KINDS-1:0] out_valid;
  logic [KINDS-1:0] out_ready;
  logic [KINDS-1:0] out_taken;
  logic [2:0]       out_row [KINDS];

  int turn      [KINDS];
  int turn_rows [KINDS];

  assign out_valid  = {lvl_valid, rec_valid};
  assign out_row[0] = rec_row;
  assign out_row[1] = lvl_row;
  assign rec_ready  = out_ready[0];
  assign lvl_ready  = out_ready[1];

  always_comb begin
    for (int kind = 0; kind < KINDS; kind++) begin
      out_ready[kind] = (mode == 1) || (turn[kind] == 0);
      out_taken[kind] = out_valid[kind] && out_ready[kind];
    end
  end

  always @(posedge clk) begin
    for (int kind = 0; kind < KINDS; kind++) begin
      if (!started) begin
        turn[kind]      <= 0;
        turn_rows[kind] <= 0;
      end else if (turn[kind] == 0) begin
        if (mode == 2 && out_taken[kind] && out_row[kind] == 3'(BLOCK_ROWS - 1)) begin
          turn[kind] <= 1;
        end
      end else if (turn_rows[kind] == BLOCK_ROWS - 1) begin
        turn_rows[kind] <= 0;
        turn[kind]      <= (turn[kind] == OTHER_LANES) ? 0 : turn[kind] + 1;
      end else begin
        turn_rows[kind] <= turn_rows[kind] + 1;
      end
    end
  end

  // ==========================================================================
  // Rows out
  // ==========================================================================

  int out_block [KINDS] = '{0, 0};
  int out_next  [KINDS] = '{0, 0};
  int rec7_cycle [MAX_BLOCKS];
  int lvl7_cycle [MAX_BLOCKS];
  int last_transfer = 0;

  // Every row in order, of the block and context expected
  always @(posedge clk) begin
    int    block;
    string name;

    for (int kind = 0; kind < KINDS; kind++) begin
      if (out_taken[kind]) begin
        block = out_block[kind];
        name  = (kind == 0) ? "reconstructed" : "level";

        if (block >= in_block) begin
          fail($sformatf("%s row %0d with no block in flight (%0d blocks in)", name, out_row[kind], in_block));
        end else begin
          if (out_row[kind] != 3'(out_next[kind])) begin
            fail($sformatf("%s row %0d of block %0d, expected row %0d", name, out_row[kind], block, out_next[kind]));
          end
          if (kind == 0) begin
            if (rec_ctx != block_ctx(block)) begin
              fail($sformatf("reconstructed row of block %0d has context %0d, expected %0d", block, rec_ctx,
                             block_ctx(block)));
            end
            if (rec_first != block_first[block] || rec_lower != block_lower[block]) begin
              fail($sformatf("reconstructed row of block %0d has first %0b lower %0b, expected %0b %0b", block,
                             rec_first, rec_lower, block_first[block], block_lower[block]));
            end
            if (block_flat[block] && rec_pixels != prediction[block][out_next[kind]]) begin
              fail($sformatf("reconstructed row %0d of zero-residual block %0d differs from its prediction",
                             out_next[kind], block));
            end
          end else begin
            if (lvl_ctx != block_ctx(block)) begin
              fail($sformatf("level row of block %0d has context %0d, expected %0d", block, lvl_ctx,
                             block_ctx(block)));
            end
            if (block_flat[block] && lvl_levels != '0) begin
              fail($sformatf("level row %0d of zero-residual block %0d is not zero", out_next[kind], block));
            end
          end
        end

        if (out_next[kind] == BLOCK_ROWS - 1) begin
          if (block < MAX_BLOCKS) begin
            if (kind == 0) rec7_cycle[block] <= cycle;
            else           lvl7_cycle[block] <= cycle;
          end
          out_block[kind] <= block + 1;
          out_next[kind]  <= 0;
        end else begin
          out_next[kind] <= out_next[kind] + 1;
        end
      end
    end
    if (in_taken || out_taken != '0) begin
      last_transfer <= cycle;
    end
  end

  // Valid held with its data until the transfer
  logic [KINDS-1:0] waiting;
  logic [87:0]      waiting_rec;
  logic [135:0]     waiting_lvl;

  always @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      if (waiting[0] && (!rec_valid || {rec_row, rec_ctx, rec_pixels} != waiting_rec)) begin
        fail("reconstructed row withdrawn or changed before it was taken");
      end
      if (waiting[1] && (!lvl_valid || {lvl_row, lvl_ctx, lvl_levels} != waiting_lvl)) begin
        fail("level row withdrawn or changed before it was taken");
      end
      waiting     <= out_valid & ~out_ready;
      waiting_rec <= {rec_row, rec_ctx, rec_pixels};
      waiting_lvl <= {lvl_row, lvl_ctx, lvl_levels};
    end
  end

  // ==========================================================================
  // Figures and verdict
  // ==========================================================================

  initial begin
    real rate;
    real rounded_rate;
    real start_rate;
    int  worst_latency = 0;
    int  worst_level   = 0;
    int  latency;
    int  level;
    string suffix;

    suffix = (mode == 2) ? "_collector" : "";
    wait (started);
    while (!(out_block[0] == blocks && out_block[1] == blocks)) begin
      @(posedge clk);
      if (cycle - last_transfer > STALL_CYCLES) begin
        fail($sformatf("no transfer for %0d cycles, %0d blocks in, %0d reconstructed and %0d level blocks out",
                       STALL_CYCLES, in_block, out_block[0], out_block[1]));
        break;
      end
    end
    repeat (DRAIN_CYCLES) @(posedge clk);

    if (in_block != blocks || out_block[0] != blocks || out_block[1] != blocks) begin
      fail($sformatf("%0d blocks offered, %0d taken, %0d reconstructed and %0d level blocks out", blocks, in_block,
                     out_block[0], out_block[1]));
    end else begin
      for (int block = 0; block < blocks; block++) begin
        latency = rec7_cycle[block] - row7_cycle[block];
        level   = lvl7_cycle[block] - row7_cycle[block];
        if (latency > worst_latency) worst_latency = latency;
        if (level > worst_level) worst_level = level;
      end
      rate = real'(row0_cycle[blocks - 1] - row0_cycle[warmup]) / real'(blocks - 1 - warmup);
      rounded_rate = $floor(rate * 100.0 + 0.5) / 100.0;
      start_rate = real'(row0_cycle[blocks - 1] - row0_cycle[0]) / real'(blocks - 1);

      // The rate from block 0 includes the blocks that run ahead while the
      // lane's own buffers fill, and is printed for comparison only.
      $display("lane bench: %.2f cycles per block from block 0", start_rate);
      $display("FIGURE lane_cycles_per_block%s %.2f", suffix, rate);
      if (mode == 1) begin
        $display("FIGURE lane_latency_cycles %0d", worst_latency);
        $display("FIGURE lane_level_row7_cycles %0d", worst_level);
      end

      if (rounded_rate > rate_limit) begin
        fail($sformatf("%.2f cycles per block, above %.2f", rate, rate_limit));
      end
      if (mode == 1 && worst_latency > latency_limit) begin
        fail($sformatf("latency of %0d cycles, above %0d", worst_latency, latency_limit));
      end
    end

    $display("lane bench: %0d blocks, %0d rows out, %0d errors", in_block, 8 * (out_block[0] + out_block[1]),
             error_count);
    if (error_count == 0) begin
      $display("LANE BENCH PASS");
      $finish;
    end else begin
      $display("LANE BENCH FAIL");
      $fatal(1, "lane bench failed");
    end
  end

endmodule
