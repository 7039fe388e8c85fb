// ============================================================================
// organetto_tq_tb.sv    Self-checking testbench of the block
// ============================================================================

module organetto_tq_tb;

  import tq_ref_pkg::*;
`ifdef LANE_CLOCK_CHECK
  import tq_lane_clock_pkg::*;
`endif

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [7:0] NODE       = 8'h54;
  localparam int         LINE_WORDS = 683;
  localparam int         LINE_PIXEL = 8192;
  localparam int         FLAT       = 0;
  localparam int         LANES      = 4;

  // Figures that the bench holds the design to
  localparam int RESET_TO_READY  = 2118;
  localparam int PORTS_READY     = 3;
  localparam int RING_READY      = 2;
  localparam int RESPONSE_SLOTS  = 4;
  localparam int RESPONSE_STAGES = 2;
  localparam int INPUT_STAGES    = 2;

`ifdef LANE_CLOCK_CHECK
  // A lane clock stops once its lane has been idle for 2 cycles, and an idle
  // lane's clock runs again from the third edge after its row 0 is accepted
  // at in_
  localparam int LANE_STOP_CYCLES = 2;
  localparam int LANE_WAKE_CYCLES = 3;

`endif
  // Reset starts of the commit sweep taken in every ring cycle
  localparam int SWEEP_HEAD = 16;
  localparam int SWEEP_TAIL = 24;

  // Hold request offsets swept around row 7 of a block. The request rises at
  // the second clk edge after the first clk edge that follows the ring edge
  // at which the commit takes effect. A block held by a commit made while no
  // block is in flight has its row 7 accepted 2,126 cycles after that.
  localparam int HOLD_OFFSETS     = 12;
  localparam int HOLD_SYNC_EDGES  = 2;
  localparam int IDLE_HOLD_CYCLES = 2126;

  // Blocks that must go out as their DC level alone
  localparam int KNOWN_FALLBACK   = 219;
  localparam int EXTREME_FALLBACK = 3;

  // DC level of 65,472 at QP 60 to 63 with the flat list and rounding 31
  localparam int LARGEST_DC_LEVEL [4] = '{13, 12, 10, 10};

  // DC weights and offsets that put a DC sum exactly on a rounding boundary
  // at most QP / 6 values in both directions, found by a search over every
  // weight and offset, and the pairs of QP / 6 and direction they reach
  localparam int BOUNDARY_WEIGHT   [5] = '{48, 77, 232, 64, 64};
  localparam int BOUNDARY_ROUNDING [5] = '{0, 0, 0, 15, 30};
  localparam int BOUNDARY_PAIRS    = 68;

  // Status reads that look for the end of an idle commit, 5 ring cycles
  // apart from this many cycles after the commit
  localparam int COMMIT_END_SEARCH = 100;
  localparam int COMMIT_END_READS  = 24;

  // Blocks issued with each offset
  localparam int ROUNDING_BLOCKS = 8;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  localparam int STYLE_RANDOM  = 0;
  localparam int STYLE_EXTREME = 1;
  localparam int STYLE_LINE    = 2;
  localparam int STYLE_STRICT  = 3;
  localparam int STYLE_BASIS   = 4;
  localparam int STYLE_DC      = 5;

  // Positive samples of each basis function, bit n for sample n
  localparam logic [7:0] BASIS_SIGN [8] = '{8'hFF, 8'h0F, 8'hC3, 8'h71, 8'h99, 8'h4D, 8'hA5, 8'h55};

  localparam int ADDRESS_RANDOM = 0;
  localparam int ADDRESS_LINE   = 1;

  localparam realtime NEVER = 1.0e15;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [175:0] in_data;
  logic         rec_valid;
  logic         rec_ready;
  logic [87:0]  rec_data;
  logic         nbr_req_valid;
  logic         nbr_req_ready;
  logic [9:0]   nbr_req_addr;
  logic [4:0]   nbr_req_ctx;
  logic         nbr_rsp_valid;
  logic         nbr_rsp_ready;
  logic [119:0] nbr_rsp_data;
  logic [4:0]   nbr_rsp_ctx;
  logic         lvl_valid;
  logic         lvl_ready;
  logic [135:0] lvl_data;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  organetto_tq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .nbr_req_valid  (nbr_req_valid),
    .nbr_req_ready  (nbr_req_ready),
    .nbr_req_addr   (nbr_req_addr),
    .nbr_req_ctx    (nbr_req_ctx),
    .nbr_rsp_valid  (nbr_rsp_valid),
    .nbr_rsp_ready  (nbr_rsp_ready),
    .nbr_rsp_data   (nbr_rsp_data),
    .nbr_rsp_ctx    (nbr_rsp_ctx),
    .lvl_valid      (lvl_valid),
    .lvl_ready      (lvl_ready),
    .lvl_data       (lvl_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run options, random numbers, error count
  // ==========================================================================

  string        test_name;
  int           seed;
  real          period_ns;
  longint unsigned random_state;
  int           error_count = 0;
  int           check_count = 0;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  initial begin
    test_name = "workload";
    seed = 1;
    period_ns = 0.709;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'd2654435761;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime clk_high;
  realtime clk_low;

  initial begin
    clk = 1'b0;
    #0.001;
    clk_high = $rtoi(period_ns * 500.0) / 1000.0;
    clk_low = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high;
    forever begin
      #(clk_low);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  // Odd offset keeps the two clock edges from lining up
  initial begin
    ring_clk = 1'b0;
    #3.217;
    forever begin
      #5.0;
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Scaling lists and the list used by new blocks
  // ==========================================================================

  // A version is one committed list together with its rounding
  block_t list_versions[$];
  int     rounding_versions[$];
  int     candidate_versions[$];

  initial begin
    block_t flat;
    for (int i = 0; i < 64; i++) begin
      flat[i] = 16;
    end
    list_versions.push_back(flat);
    rounding_versions.push_back(0);
    candidate_versions = '{FLAT};
  end

  // ==========================================================================
  // Blocks
  // ==========================================================================

  class tq_block;
    block_t source;
    block_t prediction;
    int     ctx;
    int     qp;
    bit     first;
    bit     lower;
    int     versions[$];
    block_t reconstruction[$];
    block_t level[$];
    bit     fallback[$];
    bit     alive[$];
    int     rec_rows = 0;
    int     lvl_rows = 0;
    longint accepted_cycle = 0;
    bit     presented = 1'b0;
    int     resolved = -1;
    bit     known = 1'b0;
    logic [175:0] known_in [8];
    logic [87:0]  known_rec [8];
    logic [135:0] known_lvl [8];
  endclass

  tq_block blocks[$];
  int      rec_index = 0;
  int      lvl_index = 0;
  int      rec_rows_seen = 0;

  longint  cycle = 0;
  int      rows_accepted = 0;
  longint  window_start = 0;
  longint  window_end = 0;
  int      worst_latency = 0;
  bit      back_pressure = 1'b0;
  int      fallback_blocks = 0;
  int      known_fallback_blocks = 0;

  function automatic void prepare_block(tq_block blk);
    block_t level;
    block_t reconstruction;
    bit     fallback;
    blk.versions = candidate_versions;
    foreach (blk.versions[k]) begin
      reference_block(blk.source, blk.prediction, blk.qp, list_versions[blk.versions[k]],
                      rounding_versions[blk.versions[k]], level, reconstruction, fallback);
      blk.level.push_back(level);
      blk.reconstruction.push_back(reconstruction);
      blk.fallback.push_back(fallback);
      blk.alive.push_back(1'b1);
    end
  endfunction

  // A block settles on one list, and lists never go back in issue order
  function automatic void narrow_versions(tq_block blk, int index);
    int alive_count;
    int version;
    alive_count = 0;
    version = -1;
    foreach (blk.versions[k]) begin
      if (blk.alive[k]) begin
        alive_count++;
        version = blk.versions[k];
      end
    end
    if (alive_count != 1 || blk.resolved >= 0) begin
      return;
    end
    blk.resolved = version;
    for (int j = index - 1; j >= 0; j--) begin
      if (blocks[j].resolved >= 0) begin
        if (blocks[j].resolved > version) begin
          fail($sformatf("block %0d used list %0d after block %0d used list %0d", index, version, j, blocks[j].resolved));
        end
        break;
      end
    end
    for (int j = index + 1; j < blocks.size(); j++) begin
      if (blocks[j].resolved >= 0) begin
        if (blocks[j].resolved < version) begin
          fail($sformatf("block %0d used list %0d before block %0d used list %0d", index, version, j, blocks[j].resolved));
        end
        break;
      end
    end
    while (candidate_versions.size() > 1 && candidate_versions[0] < version) begin
      void'(candidate_versions.pop_front());
    end
  endfunction

  function automatic int first_alive(tq_block blk);
    foreach (blk.alive[k]) begin
      if (blk.alive[k]) return k;
    end
    return 0;
  endfunction

  function automatic void check_rec_row(tq_block blk, logic [87:0] data, int index);
    bit match [$];
    bit any_match;
    int row;
    int expected;
    string detail;
    row = blk.rec_rows;
    any_match = 1'b0;
    foreach (blk.versions[k]) begin
      bit same;
      same = blk.alive[k] && data[84:80] == blk.ctx[4:0] && data[87:85] == row[2:0];
      for (int i = 0; i < 8; i++) begin
        expected = blk.reconstruction[k][8 * row + i];
        same = same && data[10 * i +: 10] == expected[9:0];
      end
      match.push_back(same);
      any_match = any_match || same;
    end
    check_count++;
    if (blk.known && data !== blk.known_rec[row]) begin
      fail($sformatf("rec block %0d row %0d: %h, case file %h", index, row, data, blk.known_rec[row]));
    end
    if (!any_match) begin
      int k;
      k = first_alive(blk);
      detail = "";
      for (int i = 0; i < 8; i++) begin
        expected = blk.reconstruction[k][8 * row + i];
        if (data[10 * i +: 10] != expected[9:0]) begin
          detail = {detail, $sformatf(" pixel %0d expected %0d seen %0d", i, expected, data[10 * i +: 10])};
        end
      end
      fail($sformatf("rec block %0d (ctx %0d qp %0d list %0d) row %0d: ctx %0d row %0d%s", index, blk.ctx, blk.qp,
                     blk.versions[k], row, data[84:80], data[87:85], detail));
    end else begin
      foreach (match[k]) begin
        blk.alive[k] = match[k];
      end
      narrow_versions(blk, index);
    end
  endfunction

  function automatic void check_lvl_row(tq_block blk, logic [135:0] data, int index);
    bit match [$];
    bit any_match;
    int row;
    int expected;
    string detail;
    row = blk.lvl_rows;
    any_match = 1'b0;
    foreach (blk.versions[k]) begin
      bit same;
      same = blk.alive[k] && data[132:128] == blk.ctx[4:0] && data[135:133] == row[2:0];
      for (int i = 0; i < 8; i++) begin
        expected = blk.level[k][8 * i + row];
        same = same && data[16 * i +: 16] == expected[15:0];
      end
      match.push_back(same);
      any_match = any_match || same;
    end
    check_count++;
    if (blk.known && data !== blk.known_lvl[row]) begin
      fail($sformatf("lvl block %0d row %0d: %h, case file %h", index, row, data, blk.known_lvl[row]));
    end
    if (!any_match) begin
      int k;
      k = first_alive(blk);
      detail = "";
      for (int i = 0; i < 8; i++) begin
        expected = blk.level[k][8 * i + row];
        if (data[16 * i +: 16] != expected[15:0]) begin
          detail = {detail, $sformatf(" level %0d expected %0d seen %0d", i, expected, $signed(data[16 * i +: 16]))};
        end
      end
      fail($sformatf("lvl block %0d (ctx %0d qp %0d list %0d) row %0d: ctx %0d row %0d%s", index, blk.ctx, blk.qp,
                     blk.versions[k], row, data[132:128], data[135:133], detail));
    end else begin
      foreach (match[k]) begin
        blk.alive[k] = match[k];
      end
      narrow_versions(blk, index);
    end
  endfunction

  // ==========================================================================
  // Block generator
  // ==========================================================================

  bit      generate_enable = 1'b0;
  int      generate_quota = 0;
  int      generate_style = STYLE_RANDOM;
  int      input_gap_percent = 0;
  int      focus_ctx = 0;
  int      extreme_step = 0;
  int      qp_residue = 0;
  bit      ctx_started [32] = '{default: 1'b0};
  tq_block next_block;
  tq_block scripted_blocks[$];
  bit      have_block = 1'b0;
  int      next_row = 0;

  function automatic tq_block make_block();
    tq_block blk;
    int pattern;
    int vertical;
    int horizontal;
    int offset;
    if (scripted_blocks.size() > 0) begin
      return scripted_blocks.pop_front();
    end
    blk = new();
    blk.ctx = random_below(32);
    blk.qp = random_below(64);
    blk.lower = random_below(2) == 1;
    blk.first = random_below(24) == 0;
    pattern = random_below(4);

    if (generate_style == STYLE_EXTREME) begin
      pattern = 4 + extreme_step % 4;
      case ((extreme_step / 4) % 4)
        0: blk.qp = 0;
        1: blk.qp = 63;
        2: blk.qp = 30;
        default: blk.qp = random_below(64);
      endcase
      extreme_step++;
    end

    // low QP of one residue, so that every position tells two lists apart
    if (generate_style == STYLE_STRICT) begin
      pattern = 0;
      blk.qp = qp_residue + 6 * random_below(3);
    end

    // flat 1023 over 0 and 0 over 1023 at QP 60 to 63, the largest DC sums
    if (generate_style == STYLE_DC) begin
      pattern = 4 + extreme_step % 2;
      blk.qp = 60 + (extreme_step / 2) % 4;
      extreme_step++;
    end

    // full swing in the signs of one basis function, mostly of odd frequencies,
    // where a high QP and large weights take the inverse past 18 bits
    if (generate_style == STYLE_BASIS) begin
      pattern = 8;
      blk.qp = 56 + random_below(8);
      vertical = random_below(4) == 0 ? random_below(8) : 2 * random_below(4) + 1;
      horizontal = random_below(4) == 0 ? random_below(8) : 2 * random_below(4) + 1;
      offset = random_below(4) == 0 ? random_below(601) - 300 : 0;
    end
    if (generate_style == STYLE_LINE) begin
      blk.lower = 1'b1;
      if (random_below(8) != 0) begin
        blk.ctx = focus_ctx;
        blk.first = 1'b0;
      end else begin
        blk.lower = random_below(2) == 1;
      end
    end

    for (int i = 0; i < 64; i++) begin
      int base;
      case (pattern)
        0: begin
          blk.source[i] = random_below(1024);
          blk.prediction[i] = random_below(1024);
        end
        1: begin
          base = random_below(1024);
          blk.prediction[i] = base;
          base = base + random_below(9) - 4;
          blk.source[i] = base < 0 ? 0 : (base > 1023 ? 1023 : base);
        end
        2: begin
          blk.source[i] = ((i / 8 + i % 8) % 2) * 1023;
          blk.prediction[i] = 512;
        end
        3: begin
          blk.source[i] = 100 + 7 * i + random_below(3);
          blk.prediction[i] = 104 + 7 * i;
        end
        4: begin
          blk.source[i] = 1023;
          blk.prediction[i] = 0;
        end
        5: begin
          blk.source[i] = 0;
          blk.prediction[i] = 1023;
        end
        6: begin
          blk.source[i] = ((i / 8 + i % 8) % 2) * 1023;
          blk.prediction[i] = 1023 - blk.source[i];
        end
        8: begin
          base = BASIS_SIGN[vertical][i / 8] == BASIS_SIGN[horizontal][i % 8] ? 1023 : -1023;
          base = base + offset;
          base = base < -1023 ? -1023 : (base > 1023 ? 1023 : base);
          blk.prediction[i] = base < 0 ? -base + random_below(1024 + base) : random_below(1024 - base);
          blk.source[i] = blk.prediction[i] + base;
        end
        default: begin
          blk.source[i] = random_below(1024);
          blk.prediction[i] = random_below(1024);
        end
      endcase
    end

    // a context starts its line with a first block after every reset
    if (!ctx_started[blk.ctx]) begin
      blk.first = 1'b1;
    end
    ctx_started[blk.ctx] = 1'b1;
    return blk;
  endfunction

  function automatic logic [175:0] row_word(tq_block blk, int row);
    logic [175:0] word;
    if (blk.known) begin
      return blk.known_in[row];
    end
    word = '0;
    for (int i = 0; i < 8; i++) begin
      word[10 * i +: 10] = blk.source[8 * row + i][9:0];
      word[80 + 10 * i +: 10] = blk.prediction[8 * row + i][9:0];
    end
    if (row == 0) begin
      word[164:160] = blk.ctx[4:0];
      word[170:165] = blk.qp[5:0];
      word[174] = blk.first;
      word[175] = blk.lower;
    end else begin
      word[174:160] = 15'(random_next());
    end
    word[173:171] = row[2:0];
    return word;
  endfunction

  // ==========================================================================
  // Line store model
  // ==========================================================================

  int  line_value [LINE_PIXEL] = '{default: 0};
  bit  line_known [LINE_PIXEL] = '{default: 1'b0};
  int  line_column [32] = '{default: 0};
  bit  column_known [32] = '{default: 1'b0};

  class tq_read;
    int  address;
    int  ctx;
    bit  any [12];
    int  value [12];
    int  other [12][$];
  endclass

  tq_read reads[$];
  int     read_address_mode = ADDRESS_RANDOM;
  int     read_percent = 0;
  int     reads_accepted = 0;
  int     reads_offered = 0;
  int     pixels_compared = 0;
  int     outstanding_peak = 0;

  function automatic tq_read expect_read(int address, int ctx);
    tq_read rd;
    tq_block blk;
    int column;
    int pixel;
    rd = new();
    rd.address = address;
    rd.ctx = ctx;
    for (int i = 0; i < 12; i++) begin
      pixel = 12 * address + i;
      rd.any[i] = 1'b0;
      rd.value[i] = 0;
      if (address < LINE_WORDS) begin
        rd.any[i] = pixel >= LINE_PIXEL || !line_known[pixel];
        rd.value[i] = pixel < LINE_PIXEL ? line_value[pixel] : 0;
      end
    end

    // a lower row 7 that has not finished its handshake may be seen already
    if (rec_index < blocks.size() && address < LINE_WORDS) begin
      blk = blocks[rec_index];
      if (blk.lower && blk.rec_rows >= 5) begin
        column = blk.first ? 0 : line_column[blk.ctx];
        for (int i = 0; i < 12; i++) begin
          pixel = 12 * address + i;
          if (!blk.first && !column_known[blk.ctx]) begin
            rd.any[i] = 1'b1;
          end else if (pixel >= 8 * column && pixel < 8 * column + 8) begin
            foreach (blk.versions[k]) begin
              if (blk.alive[k]) begin
                rd.other[i].push_back(blk.reconstruction[k][56 + pixel - 8 * column]);
              end
            end
          end
        end
      end
    end
    return rd;
  endfunction

  function automatic void check_read(tq_read rd, logic [119:0] data, logic [4:0] ctx);
    bit good;
    string detail;
    detail = "";
    check_count++;
    good = ctx == rd.ctx[4:0];
    for (int i = 0; i < 12; i++) begin
      bit pixel_good;
      pixels_compared += rd.any[i] ? 0 : 1;
      pixel_good = rd.any[i] || data[10 * i +: 10] == rd.value[i][9:0];
      foreach (rd.other[i][k]) begin
        pixel_good = pixel_good || data[10 * i +: 10] == rd.other[i][k][9:0];
      end
      if (!pixel_good) begin
        detail = {detail, $sformatf(" pixel %0d expected %0d seen %0d", i, rd.value[i], data[10 * i +: 10])};
      end
      good = good && pixel_good;
    end
    if (!good) begin
      fail($sformatf("nbr read address %0d ctx %0d: ctx %0d%s", rd.address, rd.ctx, ctx, detail));
    end
  endfunction

  function automatic void write_line(tq_block blk, logic [87:0] data);
    if (blk.first) begin
      line_column[blk.ctx] = 0;
      column_known[blk.ctx] = 1'b1;
    end
    if (blk.lower) begin
      if (column_known[blk.ctx]) begin
        for (int i = 0; i < 8; i++) begin
          line_value[8 * line_column[blk.ctx] + i] = int'(data[10 * i +: 10]);
          line_known[8 * line_column[blk.ctx] + i] = 1'b1;
        end
        line_column[blk.ctx] = (line_column[blk.ctx] + 1) % 1024;
      end
    end
  endfunction

  function automatic int pick_address();
    int column;
    int choice;
    choice = random_below(10);
    if (choice < 3) begin
      return LINE_WORDS + random_below(1024 - LINE_WORDS);
    end
    if (read_address_mode == ADDRESS_LINE && choice < 8 && column_known[focus_ctx]) begin
      column = (line_column[focus_ctx] + 1023) % 1024;
      return (8 * column) / 12 + random_below(3) - 1 < 0 ? 0 : (8 * column) / 12 + random_below(3) - 1;
    end
    return random_below(LINE_WORDS);
  endfunction

  // ==========================================================================
  // Clock domain of clk: drivers and checks
  // ==========================================================================

  int       rec_ready_mode = READY_HIGH;
  int       lvl_ready_mode = READY_HIGH;
  int       rsp_ready_mode = READY_HIGH;
  bit       read_enable = 1'b0;
  bit       awaiting_ready = 1'b1;
  bit       awaiting_ports = 1'b1;
  longint   release_cycle = 0;
  int       reset_to_ready = 0;
  realtime  tables_known_at = NEVER;
  int       rsp_low_cycles = 0;

  function automatic logic ready_value(int mode);
    case (mode)
      READY_RANDOM: return random_below(100) < 55;
      READY_LOW: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  function automatic void flush_clk_domain();
    blocks.delete();
    reads.delete();
    rec_index = 0;
    lvl_index = 0;
    outstanding_peak = 0;
    hold_index = -1;

    // a block not yet started stays offered through the reset
    if (next_row != 0) begin
      have_block = 1'b0;
    end
    next_row = 0;
    for (int i = 0; i < 32; i++) begin
      line_column[i] = 0;
      column_known[i] = 1'b1;
      ctx_started[i] = 1'b0;
    end
    for (int p = 0; p < LINE_PIXEL; p++) begin
      line_known[p] = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Strict commits
  // ==========================================================================

  bit      strict_commit = 1'b0;
  int      strict_old = 0;
  int      strict_new = 0;
  int      hold_index = -1;
  int      low_run = 0;
  int      low_run_index = 0;
  int      low_run_row = 0;
  bit      align_arm = 1'b0;
  bit      align_active = 1'b0;
  longint  align_origin = 0;
  int      align_target = 0;
  realtime last_rise_at = 0.0;
  longint  last_rise_cycle = 0;
  longint  burst_cycle = 0;
  realtime timed_start_at = 0.0;
  bit      timed_started = 1'b0;

  // Blocks accepted before the hold keep the old list, and later ones take the
  // new one. The input slices take up to two rows of the next block before
  // in_ready falls, and that block is dealt after the rebuild.
  function automatic void split_lists(int hold);
    int first;
    first = hold > 64 ? hold - 64 : 0;
    for (int j = first; j < hold; j++) begin
      tq_block blk;
      bit any_alive;
      blk = blocks[j];
      if (blk.resolved == strict_new) begin
        fail($sformatf("block %0d, accepted before the commit hold, used the new list", j));
      end
      any_alive = 1'b0;
      foreach (blk.versions[k]) begin
        if (blk.versions[k] == strict_new) begin
          blk.alive[k] = 1'b0;
        end
        any_alive = any_alive || blk.alive[k];
      end
      if (!any_alive) begin
        fail($sformatf("block %0d, accepted before the commit hold, matches the new list only", j));
      end
      narrow_versions(blk, j);
    end
    if (have_block && next_row != 0) begin
      foreach (next_block.versions[k]) begin
        next_block.alive[k] = next_block.versions[k] == strict_new;
      end
    end
    candidate_versions = '{strict_new};
  endfunction

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    rec_ready = 1'b1;
    lvl_ready = 1'b1;
    nbr_req_valid = 1'b0;
    nbr_req_addr = '0;
    nbr_req_ctx = '0;
    nbr_rsp_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    worst_latency = 0;
    tables_known_at = NEVER;
    awaiting_ready = 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_rise_at = $realtime;
    last_rise_cycle = cycle;

    if (!rst_n) begin

      // nothing moves while the domain is in reset
      if (in_ready || rec_valid || lvl_valid || nbr_req_ready || nbr_rsp_valid) begin
        fail($sformatf("clk outputs active in reset: in_ready %b rec_valid %b lvl_valid %b nbr_req_ready %b nbr_rsp_valid %b",
                       in_ready, rec_valid, lvl_valid, nbr_req_ready, nbr_rsp_valid));
      end
      flush_clk_domain();
      awaiting_ready = 1'b1;
      awaiting_ports = 1'b1;
      release_cycle = cycle + 1;
      tables_known_at = NEVER;

    end else begin

      // reset to ready
      if (awaiting_ports && nbr_req_ready) begin
        awaiting_ports = 1'b0;
        if (int'(cycle - release_cycle) != PORTS_READY) begin
          fail($sformatf("nbr_req_ready rose %0d cycles after reset, expected %0d", cycle - release_cycle, PORTS_READY));
        end
      end
      if (awaiting_ready && in_ready) begin
        awaiting_ready = 1'b0;
        reset_to_ready = int'(cycle - release_cycle);
        tables_known_at = $realtime + 60.0;
        if (reset_to_ready != RESET_TO_READY) begin
          fail($sformatf("in_ready rose %0d cycles after reset, expected %0d", reset_to_ready, RESET_TO_READY));
        end
      end
      if (awaiting_ready && (rec_valid || lvl_valid)) begin
        fail("rec or lvl row offered before the first block after reset");
      end

      // neighbor reads accepted, before any line write of this edge
      if (nbr_req_valid && nbr_req_ready) begin
        reads.push_back(expect_read(int'(nbr_req_addr), int'(nbr_req_ctx)));
        reads_accepted++;
      end
      if (nbr_rsp_valid && nbr_rsp_ready) begin
        if (reads.size() == 0) begin
          fail("nbr response without a request");
        end else begin
          check_read(reads.pop_front(), nbr_rsp_data, nbr_rsp_ctx);
        end
      end

      // reads held in the response slots and the two output stages
      rsp_low_cycles = nbr_rsp_ready ? 0 : rsp_low_cycles + 1;
      if (reads.size() > outstanding_peak) begin
        outstanding_peak = reads.size();
      end
      if (reads.size() > RESPONSE_SLOTS + RESPONSE_STAGES) begin
        fail($sformatf("%0d reads outstanding, at most %0d slots and %0d output stages", reads.size(), RESPONSE_SLOTS,
                       RESPONSE_STAGES));
      end
      if (rsp_low_cycles == 40 && nbr_req_valid && reads.size() != RESPONSE_SLOTS + RESPONSE_STAGES) begin
        fail($sformatf("%0d reads outstanding after 40 cycles of nbr_rsp_ready low, expected %0d", reads.size(),
                       RESPONSE_SLOTS + RESPONSE_STAGES));
      end

      // reconstructed rows
      if (rec_valid && rec_index < blocks.size()) begin
        tq_block blk;
        blk = blocks[rec_index];
        if (blk.rec_rows == 7 && !blk.presented) begin
          blk.presented = 1'b1;
          if (!back_pressure && int'(cycle - blk.accepted_cycle) > worst_latency) begin
            worst_latency = int'(cycle - blk.accepted_cycle);
          end
        end
      end
      if (rec_valid && rec_ready) begin
        if (rec_index >= blocks.size()) begin
          fail($sformatf("rec row without a block: ctx %0d row %0d", rec_data[84:80], rec_data[87:85]));
        end else begin
          tq_block blk;
          blk = blocks[rec_index];
          check_rec_row(blk, rec_data, rec_index);
          if (blk.rec_rows == 7) begin
            write_line(blk, rec_data);
          end
          blk.rec_rows++;
          rec_rows_seen++;
          if (blk.rec_rows == 8) begin
            if (blk.fallback[first_alive(blk)]) begin
              fallback_blocks++;
              known_fallback_blocks += blk.known ? 1 : 0;
            end
            rec_index++;
          end
        end
      end

      // level rows
      if (lvl_valid && lvl_ready) begin
        if (lvl_index >= blocks.size()) begin
          fail($sformatf("lvl row without a block: ctx %0d row %0d", lvl_data[132:128], lvl_data[135:133]));
        end else begin
          tq_block blk;
          blk = blocks[lvl_index];
          check_lvl_row(blk, lvl_data, lvl_index);
          blk.lvl_rows++;
          if (blk.lvl_rows == 8) begin
            lvl_index++;
          end
        end
      end

      // rows accepted at in_
      if (in_valid && in_ready) begin
        if (next_row == 0) begin
          prepare_block(next_block);
`ifdef LANE_CLOCK_CHECK
          lane_started = blocks.size() % LANES;
`endif
        end
        if (next_row == 7) begin
          next_block.accepted_cycle = cycle;
          blocks.push_back(next_block);
          have_block = 1'b0;
        end
        next_row = (next_row + 1) % 8;
        rows_accepted++;
        if (rows_accepted == 800) begin
          window_start = cycle;
        end
        window_end = cycle;
      end

      // a strict commit's hold splits the blocks between the two lists
      if (in_ready) begin
        low_run = 0;
      end else begin
        if (low_run == 0) begin
          low_run_index = blocks.size();
          low_run_row = next_row;
        end
        low_run++;
        if (strict_commit && hold_index < 0 && low_run == 150) begin
          hold_index = low_run_index;
          if (low_run_row > INPUT_STAGES) begin
            fail($sformatf("commit hold began after row %0d of block %0d", low_run_row - 1, low_run_index));
          end
          split_lists(hold_index);
        end
      end
    end

    // place the next block against the commit frame
    if (align_arm) begin
      align_arm = 1'b0;
      align_origin = cycle;
      align_active = 1'b1;
    end

    // drive in_
    if (!in_valid || in_ready || !rst_n) begin
      bit offer;
      if (!have_block && generate_enable && generate_quota > 0) begin
        next_block = make_block();
        have_block = 1'b1;
        next_row = 0;
        generate_quota--;
      end
      offer = have_block && (next_row != 0 || random_below(100) >= input_gap_percent);
      if (offer && next_row == 0 && align_active) begin
        if (((cycle + 1 - 8 * longint'(blocks.size()) - align_origin - align_target) % 32 + 32) % 32 == 0) begin
          align_active = 1'b0;
        end else begin
          offer = 1'b0;
        end
      end
      if (offer && next_row == 0 && cycle + 1 < burst_cycle) begin
        offer = 1'b0;
      end
      if (offer) begin
        in_valid <= 1'b1;
        in_data <= row_word(next_block, next_row);
      end else begin
        in_valid <= 1'b0;
        in_data <= '0;
      end
    end

    // drive nbr_req_, with a read waiting through every reset
    if (!nbr_req_valid || nbr_req_ready || !rst_n) begin
      if (read_enable && (!rst_n || random_below(100) < read_percent)) begin
        nbr_req_valid <= 1'b1;
        nbr_req_addr <= 10'(pick_address());
        nbr_req_ctx <= 5'(reads_offered);
        reads_offered++;
      end else begin
        nbr_req_valid <= 1'b0;
      end
    end

    rec_ready <= ready_value(rec_ready_mode);
    lvl_ready <= ready_value(lvl_ready_mode);
    nbr_rsp_ready <= ready_value(rsp_ready_mode);
  end

  // ==========================================================================
  // Ring model
  // ==========================================================================

  class tq_frame;
    logic [7:0] bytes [5];
    int         serial;
    bit         tables_unknown;
    bit         surely_pending;
    bit         commit;
    bit         align = 1'b0;
    bit         timed = 1'b0;
  endclass

  tq_frame    ring_queue[$];
  tq_frame    ring_sent[$];
  logic [7:0] ring_received [5];
  int         ring_received_count = 0;
  int         ring_send_count = 0;
  int         ring_serial = 0;
  int         ring_done_serial = 0;
  int         ring_epoch = 0;
  logic [15:0] ring_answers [int];
  int         ring_out_mode = READY_HIGH;
  int         ring_gap_percent = 0;
  int         ring_stall = 0;
  int         ring_frames_checked = 0;
  longint     ring_cycle = 0;
  longint     ring_release_cycle = 0;
  bit         ring_awaiting_ready = 1'b1;

  int         shadow [64];
  bit         shadow_maybe_flat [64];
  int         shadow_rounding;
  bit         rounding_maybe_zero;
  realtime    shadow_settle_at;
  int         pending_state;
  int         error_state;
  realtime    commit_accepted_at = 0.0;
  realtime    commit_crossing = 2000.0;
  realtime    surely_pending_until;
  bit         commit_in_flight = 1'b0;
  int         commit_version = 0;
`ifdef LANE_CLOCK_CHECK
  realtime    tables_quiet_at = 0.0;
`endif

  initial begin
    for (int i = 0; i < 64; i++) begin
      shadow[i] = 16;
      shadow_maybe_flat[i] = 1'b0;
    end
    shadow_rounding = 0;
    rounding_maybe_zero = 1'b0;
    pending_state = 0;
    error_state = 0;
    shadow_settle_at = NEVER;
    surely_pending_until = 0.0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b1;
  end

  function automatic void settle_shadow();
    if ($realtime >= shadow_settle_at) begin
      for (int i = 0; i < 64; i++) begin
        shadow[i] = 16;
        shadow_maybe_flat[i] = 1'b0;
      end
      shadow_rounding = 0;
      rounding_maybe_zero = 1'b0;
      shadow_settle_at = NEVER;
    end
  endfunction

  // States: 0 and 1 are known values, 2 is unknown
  function automatic bit agrees(int state, logic value);
    return state == 2 || state == int'(value);
  endfunction

  function automatic void ring_answer(tq_frame request, logic [7:0] seen [5]);
    logic [2:0] op;
    logic [2:0] seen_op;
    logic [7:0] address;
    logic [7:0] data;
    logic [7:0] seen_data;
    bit accept_possible;
    bit refuse_possible;
    bit good;
    string what;

    op = request.bytes[2][7:5];
    address = request.bytes[3];
    data = request.bytes[4];
    seen_op = seen[2][7:5];
    seen_data = seen[4];
    good = seen[0] == request.bytes[1] && seen[1] == NODE && seen[2][4:0] == request.bytes[2][4:0] && seen[3] == address;

    settle_shadow();
    if (request.surely_pending) begin
      pending_state = 1;
    end else if (pending_state == 1) begin
      pending_state = 2;
    end

    if (op == 3'd0) begin
      what = $sformatf("write 0x%02h data %0d", address, data);
      if (address < 8'h41 || address == 8'h42) begin
        accept_possible = pending_state != 1 && (address >= 8'h40 || data != 0);
        refuse_possible = pending_state != 0 || request.tables_unknown || (address < 8'h40 && data == 0);
        good = good && seen_data == data && ((seen_op == 3'd4 && accept_possible) || (seen_op == 3'd6 && refuse_possible));
        if (seen_op == 3'd4) begin
          if (pending_state == 2) pending_state = 0;
          if (address == 8'h40) begin
            pending_state = 1;
          end else if (address == 8'h42) begin
            shadow_rounding = int'(data[4:0]);
            rounding_maybe_zero = 1'b0;
          end else begin
            shadow[address] = int'(data);
            shadow_maybe_flat[address] = 1'b0;
          end
        end else if (seen_op == 3'd6) begin
          error_state = 1;
        end
      end else begin
        good = good && seen_op == 3'd4 && seen_data == data;
        if (address == 8'h41 && data[1]) begin
          error_state = 0;
        end
      end
    end else begin
      what = $sformatf("read 0x%02h", address);
      good = good && seen_op == 3'd5;
      if (address < 8'h40) begin
        good = good && (seen_data == shadow[address][7:0] || (shadow_maybe_flat[address] && seen_data == 8'd16));
        if (seen_data == 8'd16) begin
          shadow[address] = 16;
          shadow_maybe_flat[address] = 1'b0;
        end
      end else if (address == 8'h42) begin
        good = good && (seen_data == 8'(shadow_rounding) || (rounding_maybe_zero && seen_data == 8'd0));
        if (seen_data == 8'd0) begin
          shadow_rounding = 0;
          rounding_maybe_zero = 1'b0;
        end
      end else if (address == 8'h41) begin
        good = good && seen_data[7:3] == 5'd0 && agrees(pending_state, seen_data[0]) && agrees(error_state, seen_data[1]);
        good = good && (request.tables_unknown || seen_data[2]);
        pending_state = int'(seen_data[0]);
        error_state = int'(seen_data[1]);
      end else begin
        good = good && seen_data == 8'd0;
      end
    end

    if (!good) begin
      fail($sformatf("ring answer to %s: expected op %0d, seen %02h %02h %02h %02h %02h (pending %0d error %0d)", what,
                     op == 3'd0 ? 4 : 5, seen[0], seen[1], seen[2], seen[3], seen[4], pending_state, error_state));
    end
    ring_answers[request.serial] = {5'd0, seen_op, seen_data};
  endfunction

  function automatic void ring_compare(tq_frame request, logic [7:0] seen [5]);
    logic [2:0] op;
    op = request.bytes[2][7:5];
    check_count++;
    ring_frames_checked++;
    if (request.bytes[0] == NODE && (op == 3'd0 || op == 3'd1)) begin
      ring_answer(request, seen);
    end else begin
      for (int i = 0; i < 5; i++) begin
        if (seen[i] != request.bytes[i]) begin
          fail($sformatf("ring pass-through frame %0d byte %0d: expected %02h seen %02h", request.serial, i, request.bytes[i], seen[i]));
        end
      end
      ring_answers[request.serial] = 16'hFFFF;
    end
    ring_done_serial = request.serial;
  endfunction

  function automatic void flush_ring_domain();
    ring_queue.delete();
    ring_sent.delete();
    ring_send_count = 0;
    ring_received_count = 0;
    ring_epoch++;
  endfunction

  // ==========================================================================
  // Clock domain of ring_clk: driver and monitor
  // ==========================================================================

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n) begin
      if (ring_in_ready || ring_out_valid) begin
        fail($sformatf("ring outputs active in reset: ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid));
      end
      flush_ring_domain();
      ring_awaiting_ready = 1'b1;
      ring_release_cycle = ring_cycle + 1;
      ring_in_valid <= 1'b0;
      ring_out_ready <= ready_value(ring_out_mode);
    end else begin

      if (ring_awaiting_ready && ring_in_ready) begin
        ring_awaiting_ready = 1'b0;
        if (int'(ring_cycle - ring_release_cycle) != RING_READY) begin
          fail($sformatf("ring_in_ready rose %0d ring cycles after reset, expected %0d", ring_cycle - ring_release_cycle,
                         RING_READY));
        end
      end

      // bytes accepted at ring_in
      if (ring_in_valid && ring_in_ready) begin
        ring_stall = 0;
        ring_send_count++;
        if (ring_send_count == 1 && ring_queue[0].timed) begin
          timed_start_at = $realtime;
          timed_started = 1'b1;
        end
        if (ring_send_count == 5) begin
          tq_frame frame;
          frame = ring_queue.pop_front();
          frame.tables_unknown = $realtime < tables_known_at || !rst_n;
          frame.surely_pending = $realtime < surely_pending_until;
          if (frame.timed && $realtime - timed_start_at > 40.001) begin
            fail("timed commit frame not accepted at full rate");
          end
          if (frame.commit) begin
            commit_accepted_at = $realtime;
`ifdef LANE_CLOCK_CHECK
            tables_quiet_at = NEVER;
`endif
            surely_pending_until = $realtime + 120.0;
          end
          ring_sent.push_back(frame);
          ring_send_count = 0;
        end
      end else if (ring_in_valid && ring_out_mode == READY_HIGH) begin
        ring_stall++;
        if (ring_stall == 40) begin
          fail("ring_in held off for 40 cycles with ring_out_ready high");
        end
      end else begin
        ring_stall = 0;
      end

      // bytes leaving at ring_out
      if (ring_out_valid && ring_out_ready) begin
        ring_received[ring_received_count] = ring_out_data;
        ring_received_count++;
        if (ring_received_count == 5) begin
          ring_received_count = 0;
          if (ring_sent.size() == 0) begin
            fail($sformatf("ring frame out without a frame in: %02h %02h %02h %02h %02h", ring_received[0], ring_received[1],
                           ring_received[2], ring_received[3], ring_received[4]));
          end else begin
            ring_compare(ring_sent.pop_front(), ring_received);
          end
        end
      end

      // drive ring_in
      if (!ring_in_valid || ring_in_ready) begin
        if (ring_queue.size() > 0 && random_below(100) >= ring_gap_percent) begin
          if (ring_queue[0].align) begin
            ring_queue[0].align = 1'b0;
            align_arm = 1'b1;
          end
          ring_in_valid <= 1'b1;
          ring_in_data <= ring_queue[0].bytes[ring_send_count];
        end else begin
          ring_in_valid <= 1'b0;
        end
      end
      ring_out_ready <= ready_value(ring_out_mode);
    end
  end

  // ==========================================================================
  // Lane clocks
  // ==========================================================================

`ifdef LANE_CLOCK_CHECK
  int     lane_quiet [LANES] = '{default: 0};
  longint lane_edges_seen [LANES] = '{default: 0};
  int     lane_stopped_cycles [LANES] = '{default: 0};
  int     lane_wakes [LANES] = '{default: 0};
  int     lane_wake_wait [LANES] = '{default: -1};
  int     lane_started = -1;

  // A lane is busy from the row 0 of its block at in_ until that block's last
  // rec and lvl rows are taken. Every lane is busy while its table may be
  // written, from a clk reset until in_ready rises and from a commit write
  // until the commit is seen done. After a ring reset, a build already taken
  // is given until the end of its crossing.
  always @(negedge clk) begin
    bit     busy [LANES];
    bit     tables_busy;
    bit     all_stopped;
    int     first;
    longint edges;

    tables_busy = !rst_n || awaiting_ready || $realtime < tables_quiet_at;
    for (int k = 0; k < LANES; k++) begin
      busy[k] = tables_busy;
    end
    first = rec_index < lvl_index ? rec_index : lvl_index;
    for (int j = first; j < blocks.size(); j++) begin
      if (blocks[j].rec_rows < 8 || blocks[j].lvl_rows < 8) begin
        busy[j % LANES] = 1'b1;
      end
    end
    if (next_row != 0) begin
      busy[blocks.size() % LANES] = 1'b1;
    end
    all_stopped = !tables_busy;
    for (int k = 0; k < LANES; k++) begin
      all_stopped = all_stopped && lane_quiet[k] >= LANE_STOP_CYCLES;
    end

    for (int k = 0; k < LANES; k++) begin
      edges = lane_edges[k] - lane_edges_seen[k];
      lane_edges_seen[k] = lane_edges[k];

      // no edge once the lane is idle, where a reset asserted since the last
      // check opens the gate at once
      if (lane_quiet[k] >= LANE_STOP_CYCLES && !busy[k]) begin
        lane_stopped_cycles[k]++;
        if (edges != 0) begin
          fail($sformatf("lane %0d clock ran after %0d idle cycles", k, lane_quiet[k]));
        end
      end

      // the clock of a stopped lane runs again soon after its row 0
      if (lane_wake_wait[k] >= 0) begin
        if (edges != 0) begin
          lane_wakes[k]++;
          lane_wake_wait[k] = -1;
        end else if (lane_wake_wait[k] == LANE_WAKE_CYCLES) begin
          fail($sformatf("lane %0d clock still stopped %0d cycles after its row 0 was accepted", k, LANE_WAKE_CYCLES));
          lane_wake_wait[k] = -1;
        end else begin
          lane_wake_wait[k]++;
        end
      end
      if (k == lane_started && all_stopped) begin
        lane_wake_wait[k] = 1;
      end

      if (busy[k]) begin
        lane_quiet[k] = 0;
      end else if (lane_quiet[k] < 1000000) begin
        lane_quiet[k]++;
      end
    end
    lane_started = -1;
  end

  task automatic wait_lanes_stopped();
    bit stopped;
    for (int i = 0; i < 20000; i++) begin
      @(negedge clk);
      stopped = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        stopped = stopped && lane_quiet[k] >= LANE_STOP_CYCLES + 8;
      end
      if (stopped) begin
        return;
      end
    end
    fail("lanes still busy 20000 cycles after the last block");
  endtask

  // Every lane stops, runs for one block of its own and stops again
  task automatic lane_clock_round();
    wait_lanes_stopped();
    for (int i = 0; i < LANES; i++) begin
      generate_quota = 1;
      generate_enable = 1'b1;
      wait (generate_quota == 0 && !have_block);
      drain(2000);
      wait_lanes_stopped();
    end
  endtask

  function automatic void report_lane_clocks();
    string stopped;
    string wakes;
    stopped = "";
    wakes = "";
    for (int k = 0; k < LANES; k++) begin
      stopped = {stopped, $sformatf(" %0d", lane_stopped_cycles[k])};
      wakes = {wakes, $sformatf(" %0d", lane_wakes[k])};
    end
    $display("lane clocks: %0d multiplier tables found, stopped cycles checked per lane%s, wakes%s", tables_found,
             stopped, wakes);
    foreach (strays[i]) begin
      fail($sformatf("multiplier table without a lane index: %s", strays[i]));
    end
    if (tables_found != LANES || lanes_found != LANES) begin
      fail($sformatf("lane clock check could not run: %0d of %0d lane tables found", lanes_found, LANES));
    end
    for (int k = 0; k < LANES; k++) begin
      if (lane_stopped_cycles[k] == 0 || lane_wakes[k] == 0) begin
        fail($sformatf("lane %0d clock never seen stopped and woken", k));
      end
    end
  endfunction
`endif

  // ==========================================================================
  // Ring tasks
  // ==========================================================================

  function automatic tq_frame new_frame(logic [7:0] b0, logic [7:0] b1, logic [7:0] b2, logic [7:0] b3, logic [7:0] b4);
    tq_frame frame;
    frame = new();
    frame.bytes = '{b0, b1, b2, b3, b4};
    ring_serial++;
    frame.serial = ring_serial;
    ring_queue.push_back(frame);
    return frame;
  endfunction

  function automatic tq_frame register_frame(logic [2:0] op, logic [7:0] address, logic [7:0] data);
    return new_frame(8'h20 + 8'(random_below(16)), 8'h10 + 8'(random_below(32)), {op, 5'(random_below(32))}, address, data);
  endfunction

  // Answers are in frame order, so the monitor's serial tells when this one is back
  task automatic ring_access(input logic [2:0] op, input logic [7:0] address, input logic [7:0] data,
                             output logic [2:0] answer_op, output logic [7:0] answer_data, output bit done);
    tq_frame frame;
    int epoch;
    epoch = ring_epoch;
    frame = new_frame(NODE, 8'h10 + 8'(random_below(32)), {op, 5'(random_below(32))}, address, data);
    frame.commit = op == 3'd0 && address == 8'h40;
    for (int wait_cycles = 0; wait_cycles < 2000; wait_cycles++) begin
      if (ring_done_serial >= frame.serial || ring_epoch != epoch) break;
      @(posedge ring_clk);
    end
    done = ring_done_serial >= frame.serial && ring_epoch == epoch;
    if (done) begin
      answer_op = ring_answers[frame.serial][10:8];
      answer_data = ring_answers[frame.serial][7:0];
    end else begin
      answer_op = 3'd7;
      answer_data = 8'd0;
      if (ring_epoch == epoch) begin
        fail($sformatf("no ring answer to op %0d address 0x%02h", op, address));
      end
    end
  endtask

  task automatic ring_write(input int address, input int data, input int expected_op);
    logic [2:0] answer_op;
    logic [7:0] answer_data;
    bit done;
    ring_access(3'd0, 8'(address), 8'(data), answer_op, answer_data, done);
    if (done && expected_op >= 0 && answer_op != 3'(expected_op)) begin
      fail($sformatf("write 0x%02h data %0d answered op %0d, expected %0d", address, data, answer_op, expected_op));
    end
  endtask

  task automatic ring_status(output logic [7:0] status, output bit done);
    logic [2:0] answer_op;
    ring_access(3'd1, 8'h41, 8'd0, answer_op, status, done);
  endtask

  task automatic write_list(input block_t list);
    for (int n = 0; n < 64; n++) begin
      if (shadow[n] != list[n] || shadow_maybe_flat[n]) begin
        ring_write(n, list[n], 4);
      end
    end
  endtask

  // The new list may serve any block issued from now until the commit is seen done
  task automatic start_commit(input bit wait_answer);
    block_t list;
    for (int n = 0; n < 64; n++) begin
      list[n] = shadow[n];
    end
    list_versions.push_back(weights_from_list(list));
    rounding_versions.push_back(shadow_rounding);
    commit_version = list_versions.size() - 1;
    candidate_versions.push_back(commit_version);
    commit_in_flight = 1'b1;
    if (wait_answer) begin
      ring_write(8'h40, random_below(256), 4);
    end else begin
      tq_frame frame;
      frame = new_frame(NODE, 8'h31, {3'd0, 5'(random_below(32))}, 8'h40, 8'h01);
      frame.commit = 1'b1;
    end
  endtask

  task automatic finish_commit();
    logic [7:0] status;
    bit done;
    for (int poll = 0; poll < 400; poll++) begin
      ring_status(status, done);
      if (done && !status[0] && status[2]) begin
        if (commit_in_flight) begin
          candidate_versions = '{commit_version};
          commit_in_flight = 1'b0;
        end
`ifdef LANE_CLOCK_CHECK
        if (tables_quiet_at == NEVER) begin
          tables_quiet_at = $realtime;
        end
`endif
        return;
      end
    end
    fail("commit still pending after 400 status reads");
  endtask

  task automatic clear_error();
    logic [7:0] status;
    bit done;
    ring_write(8'h41, 2, 4);
    ring_status(status, done);
    if (done && status[1]) begin
      fail("error bit still set after it was cleared");
    end
  endtask

  task automatic noise_frames(input int count);
    for (int i = 0; i < count; i++) begin
      case (random_below(4))
        0: void'(new_frame(8'(random_below(84)), 8'(random_below(256)), 8'(random_next()), 8'(random_next()), 8'(random_next())));
        1: void'(new_frame(NODE, 8'h11, {3'(2 + random_below(6)), 5'(random_below(32))}, 8'(random_next()), 8'(random_next())));
        2: void'(new_frame(8'h55 + 8'(random_below(100)), NODE, 8'(random_next()), 8'(random_next()), 8'(random_next())));
        default: void'(register_frame(3'd0, 8'(random_next()), 8'(random_next())));
      endcase
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic note_clk_reset();
    if (pending_state != 0 || commit_in_flight) begin
      pending_state = 2;
      error_state = 2;
    end
    candidate_versions = '{FLAT};
    commit_in_flight = 1'b0;
  endtask

  task automatic note_ring_reset();
    pending_state = 0;
    error_state = 0;
    surely_pending_until = 0.0;
    commit_in_flight = 1'b0;
    for (int i = 0; i < 64; i++) begin
      shadow_maybe_flat[i] = shadow[i] != 16;
    end
    rounding_maybe_zero = shadow_rounding != 0;
  endtask

  realtime reset_time = 0.0;
  int      reset_count = 0;

  task automatic wait_until(input realtime moment);
    if ($realtime < moment) begin
      #(moment - $realtime);
    end
  endtask

  function automatic bit near_edge(realtime first, realtime period);
    realtime phase;
    phase = $realtime - first - period * $floor(($realtime - first) / period);
    return phase < 0.0015 || phase > period - 0.0015;
  endfunction

  // Every reset is held for the minimum length, with a block, a read and a
  // frame waiting for the first cycle that each port is ready.
  // kind: 1 clk, 2 ring, 3 both
  task automatic pulse_reset(input int kind);
    realtime let_go;

    // A reset that would start on a clock edge is moved 2 ps later, because
    // the bench reads the outputs in reset at that edge
    while (near_edge(0.001 + clk_low, clk_low + clk_high) || near_edge(8.217, 10.0)) begin
      #0.002;
    end
    reset_count++;
    if (kind != 2) begin
      note_clk_reset();
      rst_n = 1'b0;
      if (generate_quota == 0) begin
        generate_quota = 1;
      end
    end
    if (kind != 1) begin
      note_ring_reset();
      ring_rst_n = 1'b0;
    end
    if (kind != 2) begin
      reset_time += 50.0;
    end
    #50.0;
    if (kind != 2) begin
      rst_n = 1'b1;
    end
    if (kind != 1) begin
      ring_rst_n = 1'b1;
      tables_known_at = tables_known_at > $realtime + 100.0 ? tables_known_at : $realtime + 100.0;

      // the clk side lets go of the shadow once a commit it took has finished
      let_go = commit_accepted_at + commit_crossing;
      shadow_settle_at = (let_go > $realtime ? let_go : $realtime) + 100.0;

`ifdef LANE_CLOCK_CHECK
      // a build that the clk side has taken still writes every lane's table
      if (tables_quiet_at == NEVER) begin
        tables_quiet_at = shadow_settle_at;
      end
`endif
      noise_frames(1);
    end
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ready();
    for (int i = 0; i < 5000 && awaiting_ready; i++) begin
      @(posedge clk);
    end
    if (awaiting_ready) begin
      fail("in_ready did not rise within 5000 cycles of reset");
    end
  endtask

  // Reset at a random point inside the coming clock cycle
  task automatic reset_in_traffic(input int kind);
    @(posedge clk);
    #(0.001 * (1 + random_below(700)));
    pulse_reset(kind);
    if (kind != 1) begin
      wait_until(shadow_settle_at);
    end
    wait_ready();
  endtask

  // ==========================================================================
  // Traffic tasks
  // ==========================================================================

  task automatic run_blocks(input int count);
    generate_quota = count;
    generate_enable = 1'b1;
    while (generate_quota > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic drain(input int limit);
    int start;
    generate_enable = 1'b0;
    read_enable = 1'b0;
    rec_ready_mode = READY_HIGH;
    lvl_ready_mode = READY_HIGH;
    rsp_ready_mode = READY_HIGH;
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (!have_block && !in_valid && !nbr_req_valid && rec_index == blocks.size() && lvl_index == blocks.size() &&
          reads.size() == 0 && ring_queue.size() == 0 && ring_sent.size() == 0) begin
        return;
      end
    end
    fail($sformatf("not drained after %0d cycles: %0d blocks issued, %0d with rec rows out, %0d with lvl rows out, %0d reads open, %0d ring frames open",
                   limit, blocks.size(), rec_index, lvl_index, reads.size(), ring_queue.size() + ring_sent.size()));
  endtask

  function automatic block_t list_filled(int value);
    block_t list;
    for (int n = 0; n < 64; n++) begin
      list[n] = value;
    end
    return list;
  endfunction

  // ==========================================================================
  // Model self-check
  // ==========================================================================

  task automatic check_model();
    block_t scaled;
    block_t residual;
    vector_t flat_row;
    vector_t result;
    int level;
    bit outside;
    for (int i = 0; i < 8; i++) begin
      flat_row[i] = 1023;
    end
    result = forward8(flat_row);
    level = quantize(8 * result[0], 0, 0, 0, 16);
    if (8 * result[0] != 65472 || level != 13094 || scale(level, 0, 0, 0, 16) != 65470) begin
      fail("model: flat 1023 over 0 at QP 0 does not give DC 65472, level 13094, scaled 65470");
    end
    for (int i = 0; i < 64; i++) begin
      scaled[i] = 0;
    end
    scaled[9] = int'(scale(-1, 32, 1, 1, 16));
    residual = residual_of(scaled, outside);
    if (residual[14] != 4 || residual[49] != 5) begin
      fail($sformatf("model: level -1 at (1,1), QP 32 gives residual %0d at (1,6) and %0d at (6,1), expected 4 and 5",
                     residual[14], residual[49]));
    end

    // inverse range: d = 73200 at (1,1) leaves 18 bits, the largest DC alone does not
    scaled[9] = 73200;
    residual = residual_of(scaled, outside);
    if (!outside) begin
      fail("model: d = 73200 at (1,1) kept inside the inverse range");
    end
    scaled[9] = 0;
    scaled[0] = -131072;
    residual = residual_of(scaled, outside);
    if (outside || residual[63] != -2048) begin
      fail("model: DC alone of -131072 taken outside the inverse range");
    end
    if (quant_multiplier(0, 2, 2, 1) != 335552) begin
      fail("model: multiplier for entry 1 at (2,2), QP 0 is not 335552");
    end

    // rounding offsets and the largest DC sum
    if (rounding_offset(0, 16) != 32768 || rounding_offset(63, 1) != 2097152 || rounding_offset(63, 0) != 22369621) begin
      fail("model: rounding offsets at QP 0 and 63 wrong");
    end
    for (int qp = 60; qp < 64; qp++) begin
      if (quantize(65472, qp, 0, 0, 16, 31) != LARGEST_DC_LEVEL[qp - 60] ||
          quantize(-65472, qp, 0, 0, 16, 31) != -LARGEST_DC_LEVEL[qp - 60]) begin
        fail($sformatf("model: DC 65472 at QP %0d with rounding 31 does not give level %0d", qp,
                       LARGEST_DC_LEVEL[qp - 60]));
      end
    end
  endtask

  // ==========================================================================
  // Rounding
  // ==========================================================================

  task automatic expect_rounding(input int expected);
    logic [2:0] answer_op;
    logic [7:0] value;
    bit done;
    ring_access(3'd1, 8'h42, 8'd0, answer_op, value, done);
    if (done && value != 8'(expected)) begin
      fail($sformatf("rounding reads %0d, expected %0d", value, expected));
    end
  endtask

  // An offset at least 9/32 of a step away from the one given, so that most
  // rows of a block at a low QP tell the two apart
  function automatic int far_rounding(int from);
    if (from >= 16) begin
      return 1 + random_below(3);
    end
    return 24 + random_below(8);
  endfunction

  // Each bit set alone and cleared alone, bits 7:5 dropped, 0 accepted and
  // nearby addresses ignored. The last value keeps bits 7:5 set through a
  // commit.
  task automatic rounding_registers();
    int address [$];
    int data [$];
    int expected [$];
    for (int position = 0; position < 5; position++) begin
      address.push_back(8'h42);
      data.push_back(1 << position);
      expected.push_back(1 << position);
      address.push_back(8'h42);
      data.push_back(8'h1F ^ (1 << position));
      expected.push_back(8'h1F ^ (1 << position));
    end
    address = {address, 8'h42, 8'h43, 8'h62, 8'hC2, 8'h42, 8'h42, 8'h42};
    data = {data, 8'hE0, 8'h1F, 8'h1F, 8'h1F, 8'hFF, 8'h00, 8'hB5};
    expected = {expected, 0, 0, 0, 0, 8'h1F, 0, 8'h15};
    foreach (address[i]) begin
      ring_write(address[i], data[i], 4);
      expect_rounding(expected[i]);
    end

    // nearby addresses read 0
    foreach (address[i]) begin
      logic [2:0] answer_op;
      logic [7:0] answer_data;
      bit done;
      if (address[i] != 8'h42) begin
        ring_access(3'd1, 8'(address[i]), 8'd0, answer_op, answer_data, done);
      end
    end
    start_commit(1'b1);
    finish_commit();
    run_blocks(24);
  endtask

  // Refusals while a commit is pending and while its acknowledge is still
  // high. An idle commit ends at a fixed ring cycle, so back-to-back status
  // reads find the end within 5 cycles. Probes that each start a commit then
  // find the last cycle with pending set and try writes just after it.
  task automatic rounding_refusals();
    logic [7:0] status;
    logic [2:0] answer_op;
    logic [7:0] answer_data;
    tq_frame frame;
    realtime previous;
    bit done;
    int last_pending;
    int last_serial;
    int kept;
    int probe;
    int delay;
    int address;
    int data;
    int expected_op;

    // pending
    ring_write(8'h42, 6, 4);
    start_commit(1'b1);
    for (int i = 0; i < 2; i++) begin
      ring_write(8'h42, i == 0 ? 27 : 0, 6);
    end
    expect_rounding(6);
    ring_status(status, done);
    if (done && (!status[0] || !status[1])) begin
      fail($sformatf("status %02h after rounding writes refused in a commit, expected pending and error", status));
    end
    finish_commit();
    ring_status(status, done);
    if (done && !status[1]) begin
      fail("error bit lost after refused rounding writes");
    end
    clear_error();
    run_blocks(16);

    // end of an idle commit
    generate_quota = 0;
    wait (!have_block);
    wait_blocks_out();
    previous = commit_accepted_at;
    start_commit(1'b0);
    wait (commit_accepted_at != previous);
    repeat (COMMIT_END_SEARCH) @(posedge ring_clk);
    @(negedge ring_clk);
    for (int i = 0; i < COMMIT_END_READS; i++) begin
      frame = new_frame(NODE, 8'h13, {3'd1, 5'(i)}, 8'h41, 8'd0);
    end
    last_serial = frame.serial;
    wait (ring_done_serial >= last_serial);
    last_pending = -1;
    for (int i = 0; i < COMMIT_END_READS; i++) begin
      if (ring_answers[last_serial - COMMIT_END_READS + 1 + i][0]) begin
        last_pending = COMMIT_END_SEARCH + 5 * i;
      end
    end
    finish_commit();
    if (last_pending < COMMIT_END_SEARCH || last_pending == COMMIT_END_SEARCH + 5 * (COMMIT_END_READS - 1)) begin
      fail($sformatf("idle commit end not found %0d to %0d ring cycles after the commit", COMMIT_END_SEARCH,
                     COMMIT_END_SEARCH + 5 * COMMIT_END_READS));
      return;
    end

    // Probes 0 to 3 read status, probe 4 writes the rounding and probe 5 the
    // commit at the first cycle without pending, and probe 6 writes the
    // rounding 4 cycles later, once the acknowledge must be low
    probe = 0;
    kept = shadow_rounding;
    while (probe < 7) begin
      delay = probe < 6 ? last_pending + 1 : last_pending + 5;
      address = probe < 4 ? 8'h41 : (probe == 5 ? 8'h40 : 8'h42);
      data = probe == 4 || probe == 6 ? far_rounding(kept) : 1;
      expected_op = probe < 4 ? 5 : (probe < 6 ? 6 : 4);
      previous = commit_accepted_at;
      start_commit(1'b0);
      wait (commit_accepted_at != previous);
      repeat (delay) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_access(probe < 4 ? 3'd1 : 3'd0, 8'(address), 8'(data), answer_op, answer_data, done);
      finish_commit();
      if (error_state != 0) begin
        clear_error();
      end
      if (done && answer_op != 3'(expected_op)) begin
        fail($sformatf("access to 0x%02h %0d ring cycles after a commit, %0d after pending was last seen, answered op %0d, expected %0d",
                       address, delay, delay - last_pending, answer_op, expected_op));
      end
      if (probe >= 4) begin
        expect_rounding(probe == 6 ? data : kept);
      end
      if (probe < 4 && answer_data[0]) begin
        last_pending = delay;
        probe++;
      end else begin
        probe = probe < 4 ? 4 : probe + 1;
      end
    end
    $display("commit end: pending last seen %0d ring cycles after the commit", last_pending);
  endtask

  // Every offset once, in random order, each commit with a few list entries
  // changed and random bits 7:5
  task automatic rounding_every_value();
    block_t list;
    int order [32];
    int other;
    int value;
    int issued;
    for (int i = 0; i < 32; i++) begin
      order[i] = i;
    end
    for (int i = 31; i > 0; i--) begin
      other = random_below(i + 1);
      value = order[i];
      order[i] = order[other];
      order[other] = value;
    end
    for (int i = 0; i < 32; i++) begin
      settle_shadow();
      list = shadow;
      for (int k = 0; k < 3; k++) begin
        list[random_below(64)] = 1 + random_below(255);
      end
      write_list_quick(list, 32 * random_below(8) + order[i]);
      start_commit(1'b1);
      finish_commit();
      issued = blocks.size();
      while (blocks.size() < issued + ROUNDING_BLOCKS) begin
        @(posedge clk);
      end
    end
  endtask

  // The committed offset through a reset in traffic and a reset in a table
  // build, and the writes around a reset
  task automatic rounding_resets(input int kind);
    block_t list;
    logic [7:0] status;
    bit done;
    int committed;
    int entry;
    logic [2:0] answer_op;
    logic [7:0] answer_data;
    realtime settle_at;

    // reset in traffic
    settle_shadow();
    list = shadow;
    entry = random_below(64);
    list[entry] = 17 + random_below(239);
    write_list(list);
    committed = far_rounding(shadow_rounding);
    ring_write(8'h42, committed, 4);
    start_commit(1'b1);
    finish_commit();
    wait_clk(400);
    reset_in_traffic(kind);
    expect_rounding(kind == 1 ? committed : 0);
    ring_access(3'd1, 8'(entry), 8'd0, answer_op, answer_data, done);
    if (done && answer_data != 8'(kind == 1 ? list[entry] : 16)) begin
      fail($sformatf("list %0d reads %0d after reset kind %0d, expected %0d", entry, answer_data, kind,
                     kind == 1 ? list[entry] : 16));
    end
    wait_clk(400);

    // a clk reset leaves the shadow for the next commit
    if (kind == 1) begin
      start_commit(1'b1);
      finish_commit();
      wait_clk(400);
    end

    // reset in a table build
    settle_shadow();
    list = shadow;
    list[random_below(64)] = 1 + random_below(255);
    write_list(list);
    committed = far_rounding(shadow_rounding);
    ring_write(8'h42, committed, 4);
    start_commit(1'b1);
    wait_until(commit_accepted_at + 900.0);
    @(posedge clk);
    #(0.001 * (1 + random_below(700)));
    pulse_reset(kind);
    if (kind != 1) begin
      wait_until(shadow_settle_at);
    end
    wait_ready();
    finish_commit();

    // a ring reset lets the build finish with its copy, and no block passes
    // in_ until then
    if (kind == 2) begin
      wait_until(commit_accepted_at + commit_crossing + 500.0);
      candidate_versions = '{commit_version};
    end
    ring_status(status, done);
    if (done && status[1] != (kind == 1)) begin
      fail($sformatf("error %0d after a reset in a table build, expected %0d", status[1], kind == 1));
    end
    if (done && status[1]) begin
      clear_error();
    end
    expect_rounding(kind == 1 ? committed : 0);
    wait_clk(400);
    if (kind == 1) begin
      start_commit(1'b1);
      finish_commit();
      wait_clk(400);
    end

    // refused while the tables are rebuilt, taken at once after a ring reset
    settle_shadow();
    committed = shadow_rounding;
    @(posedge clk);
    #(0.001 * (1 + random_below(700)));
    pulse_reset(kind);
    settle_at = shadow_settle_at;
    if (kind == 2) begin
      committed = far_rounding(0);
      ring_write(8'h42, committed, 4);
      expect_rounding(committed);
    end else begin
      ring_write(8'h42, far_rounding(committed), 6);
      expect_rounding(kind == 1 ? committed : 0);
    end
    if (kind != 1) begin
      wait_until(settle_at);
    end
    wait_ready();
    if (kind != 2) begin
      clear_error();
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    read_percent = 25;
    noise_frames(40);
    run_blocks(700);
  endtask

  task automatic test_stall(input int which);
    read_percent = 40;
    if (which == 0) rec_ready_mode = READY_RANDOM;
    if (which == 1) lvl_ready_mode = READY_RANDOM;
    if (which == 2) rsp_ready_mode = READY_RANDOM;
    back_pressure = 1'b1;
    noise_frames(20);
    run_blocks(250);
    if (which == 2) begin
      int rows_before;
      int reads_before;

      // rec_ keeps flowing while no read response is taken
      rsp_ready_mode = READY_LOW;
      wait_clk(20);
      rows_before = rec_rows_seen;
      reads_before = reads_accepted;
      run_blocks(120);
      wait_clk(300);
      if (rec_rows_seen - rows_before < 8 * 100) begin
        fail($sformatf("only %0d rec rows with nbr_rsp_ready low", rec_rows_seen - rows_before));
      end
      $display("reads accepted while nbr_rsp_ready was low: %0d", reads_accepted - reads_before);

      // slots fill and free one at a time, with a read offered in every cycle
      read_percent = 100;
      for (int round = 0; round < 40; round++) begin
        rsp_ready_mode = READY_LOW;
        wait_clk(42 + round % 7);
        rsp_ready_mode = round % 5 == 4 ? READY_RANDOM : READY_HIGH;
        wait_clk(1 + round % 4);
      end
      rsp_ready_mode = READY_HIGH;
      $display("peak of outstanding reads: %0d", outstanding_peak);
    end
  endtask

  // Reset starts cover a whole commit crossing, from the acceptance of the
  // commit write to the end of pending. They take every ring cycle at both
  // ends, where the handshake crosses, and every third one inside the table
  // rebuild, at a random point of the three, to keep the run short.
  task automatic commit_sweep(input int kind);
    int positions;
    int stride;
    int sweep_count;
    ring_write(random_below(64), 1 + random_below(255), 4);
    start_commit(1'b1);
    finish_commit();
    commit_crossing = $realtime - commit_accepted_at;
    $display("FIGURE commit_crossing_ns %0.0f", commit_crossing);
    positions = $rtoi(commit_crossing / 10.0) + 2;
    generate_quota = 0;
    generate_style = STYLE_STRICT;
    read_percent = 0;
    sweep_count = 0;

    for (int step = 0; step < positions; step += stride) begin
      block_t list;
      stride = step < SWEEP_HEAD || step >= positions - SWEEP_TAIL ? 1 : 3;

      // a ring reset must not let a rebuild take part of the reloaded shadow
      if (kind == 1) begin
        ring_write(random_below(64), 1 + random_below(255), 4);
        ring_write(8'h42, far_rounding(shadow_rounding), 4);
      end else begin
        for (int n = 0; n < 64; n++) begin
          list[n] = shadow[n];
        end
        for (int i = 0; i < 6; i++) begin
          list[random_below(64)] = 1 + random_below(255);
        end
        write_list_quick(list, far_rounding(shadow_rounding));
      end
      start_commit(1'b0);
      wait (ring_queue.size() == 0 && ring_send_count == 0);
      #(10.0 * step + 0.001 * random_below(10000 * stride));
      pulse_reset(kind);
      sweep_count++;
      if (kind != 1) begin
        wait_until(shadow_settle_at);
      end
      wait_ready();
      finish_commit();
      if (error_state != 0) begin
        clear_error();
      end
      generate_quota = 3;
      wait (generate_quota == 0 && !have_block);
    end
    generate_style = STYLE_RANDOM;
    $display("commit crossing of %0d ring cycles swept at %0d reset starts", positions, sweep_count);
  endtask

  task automatic test_reset(input int kind);
    read_percent = 30;
    generate_quota = 1 << 30;
    generate_enable = 1'b1;
    noise_frames(10);
    for (int i = 0; i < 4; i++) begin
      wait_clk(200 + random_below(600));
      reset_in_traffic(kind);
      if (i == 0) begin
        $display("FIGURE reset_to_ready_cycles %0d", reset_to_ready);
      end
    end

    // ring reset at each byte of a frame
    if (kind != 1) begin
      for (int position = 0; position < 5; position++) begin
        noise_frames(3);
        wait (ring_send_count == position && ring_queue.size() > 0);
        @(posedge ring_clk);
        if (ring_send_count == position) begin
          #(1.0 + 0.001 * random_below(7000));
          pulse_reset(kind);
        end
        noise_frames(2);
        wait_until(shadow_settle_at);
        wait_ready();
      end
    end

    rounding_resets(kind);
    commit_sweep(kind);
    read_percent = 30;
    generate_quota = 200;
    wait (generate_quota == 0);
    $display("%0d resets", reset_count);
  endtask

  // List writes go out back to back, and the model checks each answer
  task automatic write_list_quick(input block_t list, input int rounding = -1);
    tq_frame frame;
    frame = null;
    settle_shadow();
    for (int n = 0; n < 64; n++) begin
      if (shadow[n] != list[n] || shadow_maybe_flat[n]) begin
        frame = new_frame(NODE, 8'h12, {3'd0, 5'(n % 32)}, 8'(n), 8'(list[n]));
      end
    end
    if (rounding >= 0 && (rounding != shadow_rounding || rounding_maybe_zero)) begin
      frame = new_frame(NODE, 8'h12, {3'd0, 5'd2}, 8'h42, 8'(rounding));
    end
    if (frame != null) begin
      for (int i = 0; i < 5000 && ring_done_serial < frame.serial; i++) begin
        @(posedge ring_clk);
      end
      if (ring_done_serial < frame.serial) begin
        fail("list writes not answered");
      end
    end
  endtask

  // Commits under full traffic, with the next block placed at every offset
  // of a lane and row from the commit frame, and the two lists apart at one
  // position of every beat. Steps past the first 32 add back-pressure or
  // input gaps. With rounding, every commit moves the offset by at least
  // 9/32 of a step, which changes a level in most rows at these low QPs,
  // and every other commit keeps the list.
  task automatic commit_strict_sweep(input int steps, input bit rounding);
    block_t list;
    tq_frame frame;
    int weight;
    generate_style = STYLE_STRICT;
    for (int step = 0; step < steps; step++) begin
      if (rounding) begin
        settle_shadow();
        weight = shadow[0] == 20 ? 12 : 20;
        for (int n = 0; n < 64; n++) begin
          list[n] = step % 2 == 1 ? shadow[n] : (ZIGZAG[n] % 2 == 0 ? weight : 16);
        end
        align_target = (13 * step) % 32;
      end else begin
        for (int n = 0; n < 64; n++) begin
          list[n] = ZIGZAG[n] % 2 == 0 ? 12 + 8 * (step % 2 == 0) : 16;
        end
        align_target = step % 32;
      end
      write_list_quick(list, rounding ? far_rounding(shadow_rounding) : -1);
      qp_residue = step % 6;
      case (step < 32 ? 0 : 1 + step % 3)
        1: lvl_ready_mode = READY_RANDOM;
        2: rec_ready_mode = READY_RANDOM;
        3: input_gap_percent = 30;
        default: ;
      endcase
      strict_old = candidate_versions[candidate_versions.size() - 1];
      start_commit(1'b0);
      strict_new = commit_version;
      ring_queue[ring_queue.size() - 1].align = 1'b1;
      hold_index = -1;
      strict_commit = 1'b1;
      finish_commit();
      strict_commit = 1'b0;
      lvl_ready_mode = READY_HIGH;
      rec_ready_mode = READY_HIGH;
      input_gap_percent = 0;
      if (hold_index < 0) begin
        fail($sformatf("no in_ready hold seen for commit %0d", step));
      end
    end
    generate_style = STYLE_RANDOM;
  endtask

  // A timed commit frame goes out at full rate, and the hold request's clk
  // cycle follows from the acceptance of its byte 0
  task automatic timed_commit(output longint hold_cycle);
    longint delta_ps;
    start_commit(1'b0);
    ring_queue[ring_queue.size() - 1].timed = 1'b1;
    wait (timed_started);
    timed_started = 1'b0;

    // byte 4 comes four ring cycles after byte 0 and takes effect one later
    delta_ps = longint'((timed_start_at + 50.0 - last_rise_at) * 1000.0);
    hold_cycle = last_rise_cycle + delta_ps / longint'(period_ns * 1000.0) + 1 + HOLD_SYNC_EDGES;
  endtask

  task automatic wait_blocks_out();
    for (int i = 0; i < 2000 && (rec_index < blocks.size() || lvl_index < blocks.size()); i++) begin
      @(posedge clk);
    end
    if (rec_index < blocks.size() || lvl_index < blocks.size()) begin
      fail("blocks still in flight 2000 cycles after the last was accepted");
    end
  endtask

  // Commits whose hold request rises at every offset from -12 to +12 cycles
  // from the dispatcher's acceptance of row 7 of a block, on every lane.
  // Three blocks go in back to back and the last one is swept, so from
  // offset -8 down the hold comes before it and it waits out the rebuild.
  // With rounding, only the offset changes and the idle commits are left out.
  task automatic commit_hold_sweep(input int first_offset, input int last_offset, input bit rounding);
    block_t list;
    longint hold_cycle;
    int     last;
    int     held;
    generate_quota = 0;
    wait (!have_block);
    generate_style = STYLE_STRICT;
    held = 0;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      for (int step = 0; step < LANES; step++) begin
        settle_shadow();
        for (int n = 0; n < 64; n++) begin
          list[n] = n % 9 == 0 && !rounding ? 12 + 12 * (step % 2) : shadow[n];
        end
        write_list_quick(list, rounding ? far_rounding(shadow_rounding) : -1);
        wait_blocks_out();
        qp_residue = (offset + HOLD_OFFSETS + step) % 6;
        strict_old = candidate_versions[candidate_versions.size() - 1];
        timed_commit(hold_cycle);
        strict_new = commit_version;
        burst_cycle = hold_cycle - offset - 24;
        if (burst_cycle <= cycle) begin
          fail($sformatf("hold sweep offset %0d: blocks planned %0d cycles late", offset, cycle - burst_cycle));
        end
        generate_quota = 3;
        finish_commit();
        wait (generate_quota == 0 && !have_block);
        burst_cycle = 0;
        last = blocks.size() - 1;
        if (offset > -8 && blocks[last].accepted_cycle != hold_cycle - offset - 1) begin
          fail($sformatf("hold sweep offset %0d: row 7 accepted at cycle %0d, planned %0d", offset,
                         blocks[last].accepted_cycle, hold_cycle - offset - 1));
        end
        wait_blocks_out();

        // blocks before the hold keep the old list, the block held at the port takes the new one
        for (int j = last - 2; j <= last; j++) begin
          int expected;
          expected = j == last && offset <= -8 ? strict_new : strict_old;
          if (blocks[j].resolved >= 0 && blocks[j].resolved != expected) begin
            fail($sformatf("hold sweep offset %0d lane %0d: block %0d used list %0d, expected %0d", offset, j % LANES, j,
                           blocks[j].resolved, expected));
          end
        end
        held += offset <= -8 ? 1 : 0;
      end
    end
    if (rounding) begin
      generate_style = STYLE_RANDOM;
      $display("rounding hold sweep: %0d commits at offsets %0d to %0d on %0d lanes, %0d blocks held at the port",
               (last_offset - first_offset + 1) * LANES, first_offset, last_offset, LANES, held);
      return;
    end

    // commits to an idle block, where only the 3 settle cycles delay the
    // grant, so the held block resumes at an exact cycle
    for (int step = 0; step < LANES; step++) begin
      for (int n = 0; n < 64; n++) begin
        list[n] = n % 9 == 0 ? 12 + 12 * (step % 2) : shadow[n];
      end
      write_list_quick(list);
      wait_blocks_out();
      timed_commit(hold_cycle);
      strict_new = commit_version;
      burst_cycle = hold_cycle + 8;
      generate_quota = 1;
      finish_commit();
      wait (generate_quota == 0 && !have_block);
      burst_cycle = 0;
      last = blocks.size() - 1;
      if (blocks[last].accepted_cycle - hold_cycle != IDLE_HOLD_CYCLES) begin
        fail($sformatf("idle commit: held row 7 accepted %0d cycles after the hold request, expected %0d",
                       blocks[last].accepted_cycle - hold_cycle, IDLE_HOLD_CYCLES));
      end
      wait_blocks_out();
      if (blocks[last].resolved >= 0 && blocks[last].resolved != strict_new) begin
        fail($sformatf("idle commit: block %0d used list %0d, expected %0d", last, blocks[last].resolved, strict_new));
      end
    end
    generate_style = STYLE_RANDOM;
    $display("hold sweep: %0d commits at offsets %0d to %0d on %0d lanes, %0d blocks held at the port, %0d idle commits",
             (2 * HOLD_OFFSETS + 1) * LANES, -HOLD_OFFSETS, HOLD_OFFSETS, LANES, held, LANES);
  endtask

  task automatic test_commit();
    block_t list;
    logic [7:0] status;
    bit done;
    read_percent = 20;
    generate_quota = 1 << 30;
    generate_enable = 1'b1;

    // default list under full traffic
    for (int n = 0; n < 64; n++) begin
      list[n] = DEFAULT_INTRA[n];
    end
    write_list(list);
    start_commit(1'b1);
    finish_commit();

    // list changes at the commit hold, then rounding changes alone and with the list
    for (int pass = 0; pass < 2; pass++) begin
      commit_strict_sweep(pass == 0 ? 41 : 8, pass == 1);
      commit_hold_sweep(pass == 0 ? -HOLD_OFFSETS : -8, pass == 0 ? HOLD_OFFSETS : -7, pass == 1);
      generate_quota = 1 << 30;
    end
    ring_write(8'h42, 0, 4);

    // commit with lvl_ready held low, then writes while it is pending
    for (int n = 0; n < 64; n++) begin
      list[n] = n % 2 == 0 ? 1 : 255;
    end
    write_list(list);
    lvl_ready_mode = READY_LOW;
    back_pressure = 1'b1;
    wait_clk(200);
    start_commit(1'b1);
    ring_write(5, 77, 6);
    ring_write(8'h40, 1, 6);
    ring_status(status, done);
    if (done && (!status[0] || !status[1])) begin
      fail($sformatf("status %02h during a held commit, expected pending and error", status));
    end
    wait_clk(1500);
    ring_status(status, done);
    if (done) begin
      $display("commit %0s while lvl_ready was held low", status[0] ? "still pending" : "already finished");
    end
    lvl_ready_mode = READY_HIGH;
    finish_commit();
    ring_status(status, done);
    if (done && !status[1]) begin
      fail("error bit lost after refused writes");
    end
    clear_error();
    if (shadow[5] != list[5]) begin
      fail("refused write changed the model shadow");
    end

    // a zero entry is refused
    ring_write(9, 0, 6);
    clear_error();
    for (int n = 0; n < 64; n += 7) begin
      logic [2:0] answer_op;
      logic [7:0] answer_data;
      ring_access(3'd1, 8'(n), 8'd0, answer_op, answer_data, done);
    end

    // back to flat
    write_list(list_filled(16));
    start_commit(1'b1);
    finish_commit();
    generate_quota = 100;
    wait (generate_quota == 0);

    // rounding register and its refusals
    rounding_registers();
    rounding_refusals();
    generate_quota = 100;
    wait (generate_quota == 0);
  endtask

  // Phases 6 to 8 take rounding 31, with the largest DC sums first and then
  // saturation and the range rule. Phases from 9 put DC sums on rounding
  // boundaries.
  task automatic test_extremes();
    block_t list;
    int count;
    int pairs;
    read_percent = 10;
    generate_style = STYLE_EXTREME;
    pairs = 0;
    for (int phase = 0; phase < 9 + $size(BOUNDARY_WEIGHT); phase++) begin
      case (phase)
        0: list = list_filled(16);
        1: list = list_filled(1);
        2: list = list_filled(255);
        3: for (int n = 0; n < 64; n++) list[n] = DEFAULT_INTRA[n];
        4: for (int n = 0; n < 64; n++) list[n] = random_below(2) == 1 ? 1 : 255;
        5, 8: for (int n = 0; n < 64; n++) list[n] = 150 + random_below(106);
        7: list = list_filled(1);
        default: list = list_filled(16);
      endcase
      if (phase > 8) begin
        list[0] = BOUNDARY_WEIGHT[phase - 9];
      end
      if (phase > 0 && phase < 6) begin
        write_list(list);
      end else if (phase >= 6) begin
        write_list_quick(list, phase < 9 ? 31 : BOUNDARY_ROUNDING[phase - 9]);
      end
      if (phase > 0) begin
        start_commit(1'b1);
        finish_commit();
      end
      extreme_step = 0;
      count = 40;
      if (phase == 5 || phase == 8) begin
        generate_style = STYLE_BASIS;
        count = 48;
      end else if (phase == 6) begin
        generate_style = STYLE_DC;
        count = 16;
      end else if (phase > 8) begin
        count = boundary_blocks(BOUNDARY_WEIGHT[phase - 9], BOUNDARY_ROUNDING[phase - 9]);
        pairs += count;
      end else begin
        generate_style = STYLE_EXTREME;
      end
      run_blocks(count);
    end
    $display("%0d DC sums on a rounding boundary", pairs);
    if (pairs < BOUNDARY_PAIRS) begin
      fail($sformatf("only %0d DC sums on a rounding boundary, %0d wanted", pairs, BOUNDARY_PAIRS));
    end
  endtask

  // Smallest DC sum whose product with the multiplier, plus the offset, is a
  // multiple of 2^qbits, or one below a multiple when upward is set. An
  // offset one smaller, or one larger, then changes the level. Returns 0
  // when there is none up to 65,472.
  function automatic int boundary_sum(int qp, int weight, int rounding, bit upward);
    longint modulus;
    longint multiplier;
    longint target;
    longint inverse;
    longint sum;
    modulus = longint'(1) << (16 + qp / 6);
    multiplier = quant_multiplier(qp, 0, 0, weight);
    target = modulus - rounding_offset(qp, rounding) - (upward ? 1 : 0);
    while (multiplier % 2 == 0 && modulus > 1) begin
      if (target % 2 != 0) begin
        return 0;
      end
      multiplier /= 2;
      target /= 2;
      modulus /= 2;
    end

    // inverse of an odd number modulo a power of 2, by Newton steps
    inverse = multiplier % modulus;
    repeat (5) begin
      inverse = inverse * ((2 + modulus - multiplier * inverse % modulus) % modulus) % modulus;
    end
    sum = target % modulus * inverse % modulus;
    if (sum == 0) begin
      sum = modulus;
    end
    return sum <= 65472 ? int'(sum) : 0;
  endfunction

  // One block for each QP / 6 and direction that has a boundary sum whose
  // two levels fit 16 bits and pass the 18-bit rule unchanged, with the DC
  // sum spread over the residuals and the sign alternating
  function automatic int boundary_blocks(int weight, int rounding);
    tq_block blk;
    longint multiplier;
    int count;
    int qp;
    int sum;
    int level;
    int other;
    int residual;
    count = 0;
    for (int step = 0; step < 22; step++) begin
      for (int m = 0; m < 6; m++) begin
        qp = 6 * (step / 2) + m;
        sum = qp < 64 ? boundary_sum(qp, weight, rounding, step % 2 == 1) : 0;
        if (sum == 0) begin
          continue;
        end
        multiplier = quant_multiplier(qp, 0, 0, weight);
        level = int'((sum * multiplier + rounding_offset(qp, rounding)) >> (16 + qp / 6));
        other = step % 2 == 1 ? level + 1 : level - 1;
        if (level > 32767 || other > 32767 || out_of_range(scale(level, qp, 0, 0, weight)) ||
            out_of_range(scale(other, qp, 0, 0, weight))) begin
          continue;
        end
        blk = new();
        blk.ctx = random_below(32);
        blk.qp = qp;
        blk.lower = random_below(2) == 1;
        blk.first = !ctx_started[blk.ctx] || random_below(24) == 0;
        ctx_started[blk.ctx] = 1'b1;
        for (int i = 0; i < 64; i++) begin
          residual = sum / 64 + (i < sum % 64 ? 1 : 0);
          residual = count % 2 == 1 ? -residual : residual;
          blk.prediction[i] = residual < 0 ? -residual + random_below(1024 + residual) : random_below(1024 - residual);
          blk.source[i] = blk.prediction[i] + residual;
        end
        scripted_blocks.push_back(blk);
        count++;
        break;
      end
    end
    return count;
  endfunction

  task automatic test_line();
    read_percent = 70;
    read_address_mode = ADDRESS_LINE;
    focus_ctx = 7;

    // every context opens its line
    generate_style = STYLE_RANDOM;
    run_blocks(64);
    generate_style = STYLE_LINE;
    run_blocks(1250);
  endtask

  task automatic test_random();
    read_percent = 35;
    rec_ready_mode = READY_RANDOM;
    lvl_ready_mode = READY_RANDOM;
    rsp_ready_mode = READY_RANDOM;
    ring_out_mode = READY_RANDOM;
    ring_gap_percent = 30;
    input_gap_percent = 20;
    back_pressure = 1'b1;
    generate_quota = 1 << 30;
    generate_enable = 1'b1;
    for (int round = 0; round < 5; round++) begin
      noise_frames(15);
      for (int i = 0; i < 6; i++) begin
        ring_write(random_below(64), 1 + random_below(255), 4);
      end
      start_commit(1'b1);
      finish_commit();
      wait_clk(500);
    end
    rounding_every_value();
    generate_quota = 250;
    wait (generate_quota == 0);
  endtask

  // ==========================================================================
  // Known answers from the reference model
  // ==========================================================================

  // Cases and lists as listed in tests/cases/cases.txt
  string case_blocks [15] = '{"inverse_order.hex", "flat_extremes.hex", "entry_one.hex", "default_list.hex",
                              "ramp_list.hex", "rule18_w183.hex", "rule18_w182.hex", "inverse_wrap.hex",
                              "inverse_wrap_flat.hex", "range_fallback.hex", "range_stages.hex",
                              "range_outputs.hex", "random_one.hex", "random_255.hex", "random_flat.hex"};
  string case_lists [15] = '{"list_flat.hex", "list_flat.hex", "list_one.hex", "list_default.hex", "list_ramp.hex",
                             "list_w183.hex", "list_w182.hex", "list_wrap.hex", "list_flat.hex", "list_large.hex",
                             "list_large.hex", "list_large.hex", "list_one.hex", "list_255.hex", "list_flat.hex"};

  // The range files are played four times, each play padded with the file's
  // first block to an odd length, because four plays of an odd length put
  // every block on four different lanes
  int case_plays [15] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 4, 4, 4, 1, 1, 1};

  logic [175:0] case_words [1024];
  logic [7:0]   case_list [64];

  task automatic test_known();
    block_t list;
    int count;
    int period;
    int total;
    int played;
    read_percent = 20;
    total = 0;
    played = 0;
    foreach (case_blocks[c]) begin
      $readmemh({"tests/cases/", case_lists[c]}, case_list);
      for (int n = 0; n < 64; n++) begin
        list[n] = int'(case_list[n]);
      end
      write_list_quick(list);
      start_commit(1'b1);
      finish_commit();

      // rows in, then the expected rec and lvl rows of each block
      $readmemh({"tests/cases/", case_blocks[c]}, case_words);
      count = int'(case_words[0]);
      if (count < 1 || count > 42) begin
        fail($sformatf("%s: block count %0d", case_blocks[c], count));
        count = 0;
      end
      period = count;
      if (case_plays[c] > 1 && count % 2 == 0) begin
        period = count + 1;
      end
      for (int b = 0; b < period * case_plays[c]; b++) begin
        tq_block blk;
        logic [175:0] word;
        int index;
        index = (b % period) % count;
        blk = new();
        blk.known = 1'b1;
        for (int row = 0; row < 8; row++) begin
          word = case_words[1 + 24 * index + row];
          blk.known_in[row] = word;
          blk.known_rec[row] = case_words[9 + 24 * index + row][87:0];
          blk.known_lvl[row] = case_words[17 + 24 * index + row][135:0];
          for (int i = 0; i < 8; i++) begin
            blk.source[8 * row + i] = int'(word[10 * i +: 10]);
            blk.prediction[8 * row + i] = int'(word[80 + 10 * i +: 10]);
          end
        end
        blk.ctx = int'(blk.known_in[0][164:160]);
        blk.qp = int'(blk.known_in[0][170:165]);
        blk.first = blk.known_in[0][174];
        blk.lower = blk.known_in[0][175];
        scripted_blocks.push_back(blk);
      end
      total += count;
      played += period * case_plays[c];
      generate_quota = period * case_plays[c];
      generate_enable = 1'b1;
      wait (scripted_blocks.size() == 0 && !have_block);
    end
    $display("%0d known-answer blocks from %0d case files, %0d played", total, $size(case_blocks), played);
    if (total != 174) begin
      fail($sformatf("%0d known-answer blocks, the case files hold 174", total));
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    generate_enable = 1'b0;
    read_enable = 1'b0;
    read_percent = 0;
    rec_ready_mode = READY_HIGH;
    lvl_ready_mode = READY_HIGH;
    rsp_ready_mode = READY_HIGH;
    ring_out_mode = READY_HIGH;
    generate_style = STYLE_RANDOM;
    read_address_mode = ADDRESS_RANDOM;

    // both resets fall before the first clock edge, from whatever state
    // the design powered up in
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    check_model();

    // power-on reset, both domains
    #(50.0 + 0.001 * random_below(5000));
    rst_n = 1'b1;
    #(3.0 + 0.001 * random_below(5000));
    ring_rst_n = 1'b1;
    reset_time = 56.0;

    // first access right after reset
    generate_quota = 1;
    generate_enable = 1'b1;
    read_enable = 1'b1;
    wait_ready();

    // The simulator inlines a task at every call, so each test task has one
    // call to keep the build short
    case (test_name)
      "workload":  test_workload();
      "stall_rec", "stall_lvl", "stall_nbr": begin
        test_stall(test_name == "stall_rec" ? 0 : (test_name == "stall_lvl" ? 1 : 2));
      end
      "reset_clk", "reset_ring", "reset_both": begin
        test_reset(test_name == "reset_clk" ? 1 : (test_name == "reset_ring" ? 2 : 3));
      end
      "commit":    test_commit();
      "extremes":  test_extremes();
      "line":      test_line();
      "random":    test_random();
      "known":     test_known();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    drain(20000);
`ifdef LANE_CLOCK_CHECK
    lane_clock_round();
`endif

    // blocks that the inverse range rule sent as their DC level
    $display("%0d blocks sent as their DC level alone", fallback_blocks);
    if (test_name == "known" && known_fallback_blocks != KNOWN_FALLBACK) begin
      fail($sformatf("%0d known-answer blocks sent as their DC level, expected %0d", known_fallback_blocks,
                     KNOWN_FALLBACK));
    end
    if (test_name == "extremes" && fallback_blocks < EXTREME_FALLBACK) begin
      fail($sformatf("only %0d generated blocks sent as their DC level, at least %0d wanted", fallback_blocks,
                     EXTREME_FALLBACK));
    end

`ifdef LANE_CLOCK_CHECK
    report_lane_clocks();

`endif
    // figures and verdict
    if (test_name == "workload" && window_end > window_start) begin
      $display("FIGURE samples_per_cycle %0.3f", 8.0 * (rows_accepted - 800) / real'(window_end - window_start));
    end
    if (!back_pressure) begin
      $display("FIGURE latency_cycles %0d", worst_latency);
      if (worst_latency > 120) begin
        fail($sformatf("worst latency %0d cycles, above 120", worst_latency));
      end
    end
    $display("FIGURE cycles %0d", cycle);
    if (reset_time * 2.0 >= $realtime) begin
      fail("rst_n was low for half of the run or more");
    end
    $display("%0d checks, %0d blocks, %0d reads (%0d pixels compared), %0d ring frames, %0d errors", check_count,
             rows_accepted / 8, reads_accepted, pixels_compared, ring_frames_checked, error_count);
    if (error_count == 0 && check_count > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #700000.0;
    fail("watchdog: run exceeded 700 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
