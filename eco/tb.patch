diff -ruN a/tb/organetto_tq_tb.sv b/tb/organetto_tq_tb.sv
--- a/tb/organetto_tq_tb.sv
+++ b/tb/organetto_tq_tb.sv
@@ -51,6 +51,24 @@
   localparam int KNOWN_FALLBACK   = 219;
   localparam int EXTREME_FALLBACK = 3;
 
+  // DC level of 65,472 at QP 60 to 63 with the flat list and rounding 31
+  localparam int LARGEST_DC_LEVEL [4] = '{13, 12, 10, 10};
+
+  // DC weights and offsets that put a DC sum exactly on a rounding boundary
+  // at most QP / 6 values in both directions, found by a search over every
+  // weight and offset, and the pairs of QP / 6 and direction they reach
+  localparam int BOUNDARY_WEIGHT   [5] = '{48, 77, 232, 64, 64};
+  localparam int BOUNDARY_ROUNDING [5] = '{0, 0, 0, 15, 30};
+  localparam int BOUNDARY_PAIRS    = 68;
+
+  // Status reads that look for the end of an idle commit, 5 ring cycles
+  // apart from this many cycles after the commit
+  localparam int COMMIT_END_SEARCH = 100;
+  localparam int COMMIT_END_READS  = 24;
+
+  // Blocks issued with each offset
+  localparam int ROUNDING_BLOCKS = 8;
+
   localparam int READY_HIGH   = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_LOW    = 2;
@@ -60,6 +78,7 @@
   localparam int STYLE_LINE    = 2;
   localparam int STYLE_STRICT  = 3;
   localparam int STYLE_BASIS   = 4;
+  localparam int STYLE_DC      = 5;
 
   // Positive samples of each basis function, bit n for sample n
   localparam logic [7:0] BASIS_SIGN [8] = '{8'hFF, 8'h0F, 8'hC3, 8'h71, 8'h99, 8'h4D, 8'hA5, 8'h55};
@@ -212,7 +231,9 @@
   // Scaling lists and the list used by new blocks
   // ==========================================================================
 
+  // A version is one committed list together with its rounding
   block_t list_versions[$];
+  int     rounding_versions[$];
   int     candidate_versions[$];
 
   initial begin
@@ -221,6 +242,7 @@
       flat[i] = 16;
     end
     list_versions.push_back(flat);
+    rounding_versions.push_back(0);
     candidate_versions = '{FLAT};
   end
 
@@ -271,8 +293,8 @@
     bit     fallback;
     blk.versions = candidate_versions;
     foreach (blk.versions[k]) begin
-      reference_block(blk.source, blk.prediction, blk.qp, list_versions[blk.versions[k]], level, reconstruction,
-                      fallback);
+      reference_block(blk.source, blk.prediction, blk.qp, list_versions[blk.versions[k]],
+                      rounding_versions[blk.versions[k]], level, reconstruction, fallback);
       blk.level.push_back(level);
       blk.reconstruction.push_back(reconstruction);
       blk.fallback.push_back(fallback);
@@ -458,6 +480,13 @@
       blk.qp = qp_residue + 6 * random_below(3);
     end
 
+    // flat 1023 over 0 and 0 over 1023 at QP 60 to 63, the largest DC sums
+    if (generate_style == STYLE_DC) begin
+      pattern = 4 + extreme_step % 2;
+      blk.qp = 60 + (extreme_step / 2) % 4;
+      extreme_step++;
+    end
+
     // full swing in the signs of one basis function, mostly of odd frequencies,
     // where a high QP and large weights take the inverse past 18 bits
     if (generate_style == STYLE_BASIS) begin
@@ -1029,6 +1058,8 @@
 
   int         shadow [64];
   bit         shadow_maybe_flat [64];
+  int         shadow_rounding;
+  bit         rounding_maybe_zero;
   realtime    shadow_settle_at;
   int         pending_state;
   int         error_state;
@@ -1046,6 +1077,8 @@
       shadow[i] = 16;
       shadow_maybe_flat[i] = 1'b0;
     end
+    shadow_rounding = 0;
+    rounding_maybe_zero = 1'b0;
     pending_state = 0;
     error_state = 0;
     shadow_settle_at = NEVER;
@@ -1061,6 +1094,8 @@
         shadow[i] = 16;
         shadow_maybe_flat[i] = 1'b0;
       end
+      shadow_rounding = 0;
+      rounding_maybe_zero = 1'b0;
       shadow_settle_at = NEVER;
     end
   endfunction
@@ -1097,14 +1132,17 @@
 
     if (op == 3'd0) begin
       what = $sformatf("write 0x%02h data %0d", address, data);
-      if (address < 8'h41) begin
-        accept_possible = pending_state != 1 && (address == 8'h40 || data != 0);
+      if (address < 8'h41 || address == 8'h42) begin
+        accept_possible = pending_state != 1 && (address >= 8'h40 || data != 0);
         refuse_possible = pending_state != 0 || request.tables_unknown || (address < 8'h40 && data == 0);
         good = good && seen_data == data && ((seen_op == 3'd4 && accept_possible) || (seen_op == 3'd6 && refuse_possible));
         if (seen_op == 3'd4) begin
           if (pending_state == 2) pending_state = 0;
           if (address == 8'h40) begin
             pending_state = 1;
+          end else if (address == 8'h42) begin
+            shadow_rounding = int'(data[4:0]);
+            rounding_maybe_zero = 1'b0;
           end else begin
             shadow[address] = int'(data);
             shadow_maybe_flat[address] = 1'b0;
@@ -1127,6 +1165,12 @@
           shadow[address] = 16;
           shadow_maybe_flat[address] = 1'b0;
         end
+      end else if (address == 8'h42) begin
+        good = good && (seen_data == 8'(shadow_rounding) || (rounding_maybe_zero && seen_data == 8'd0));
+        if (seen_data == 8'd0) begin
+          shadow_rounding = 0;
+          rounding_maybe_zero = 1'b0;
+        end
       end else if (address == 8'h41) begin
         good = good && seen_data[7:3] == 5'd0 && agrees(pending_state, seen_data[0]) && agrees(error_state, seen_data[1]);
         good = good && (request.tables_unknown || seen_data[2]);
@@ -1467,6 +1511,7 @@
       list[n] = shadow[n];
     end
     list_versions.push_back(weights_from_list(list));
+    rounding_versions.push_back(shadow_rounding);
     commit_version = list_versions.size() - 1;
     candidate_versions.push_back(commit_version);
     commit_in_flight = 1'b1;
@@ -1542,6 +1587,7 @@
     for (int i = 0; i < 64; i++) begin
       shadow_maybe_flat[i] = shadow[i] != 16;
     end
+    rounding_maybe_zero = shadow_rounding != 0;
   endtask
 
   realtime reset_time = 0.0;
@@ -1553,11 +1599,23 @@
     end
   endtask
 
+  function automatic bit near_edge(realtime first, realtime period);
+    realtime phase;
+    phase = $realtime - first - period * $floor(($realtime - first) / period);
+    return phase < 0.0015 || phase > period - 0.0015;
+  endfunction
+
   // Every reset is held for the minimum length, with a block, a read and a
   // frame waiting for the first cycle that each port is ready.
   // kind: 1 clk, 2 ring, 3 both
   task automatic pulse_reset(input int kind);
     realtime let_go;
+
+    // A reset that would start on a clock edge is moved 2 ps later, because
+    // the bench reads the outputs in reset at that edge
+    while (near_edge(0.001 + clk_low, clk_low + clk_high) || near_edge(8.217, 10.0)) begin
+      #0.002;
+    end
     reset_count++;
     if (kind != 2) begin
       note_clk_reset();
@@ -1701,6 +1759,316 @@
     if (quant_multiplier(0, 2, 2, 1) != 335552) begin
       fail("model: multiplier for entry 1 at (2,2), QP 0 is not 335552");
     end
+
+    // rounding offsets and the largest DC sum
+    if (rounding_offset(0, 16) != 32768 || rounding_offset(63, 1) != 2097152 || rounding_offset(63, 0) != 22369621) begin
+      fail("model: rounding offsets at QP 0 and 63 wrong");
+    end
+    for (int qp = 60; qp < 64; qp++) begin
+      if (quantize(65472, qp, 0, 0, 16, 31) != LARGEST_DC_LEVEL[qp - 60] ||
+          quantize(-65472, qp, 0, 0, 16, 31) != -LARGEST_DC_LEVEL[qp - 60]) begin
+        fail($sformatf("model: DC 65472 at QP %0d with rounding 31 does not give level %0d", qp,
+                       LARGEST_DC_LEVEL[qp - 60]));
+      end
+    end
+  endtask
+
+  // ==========================================================================
+  // Rounding
+  // ==========================================================================
+
+  task automatic expect_rounding(input int expected);
+    logic [2:0] answer_op;
+    logic [7:0] value;
+    bit done;
+    ring_access(3'd1, 8'h42, 8'd0, answer_op, value, done);
+    if (done && value != 8'(expected)) begin
+      fail($sformatf("rounding reads %0d, expected %0d", value, expected));
+    end
+  endtask
+
+  // An offset at least 9/32 of a step away from the one given, so that most
+  // rows of a block at a low QP tell the two apart
+  function automatic int far_rounding(int from);
+    if (from >= 16) begin
+      return 1 + random_below(3);
+    end
+    return 24 + random_below(8);
+  endfunction
+
+  // Each bit set alone and cleared alone, bits 7:5 dropped, 0 accepted and
+  // nearby addresses ignored. The last value keeps bits 7:5 set through a
+  // commit.
+  task automatic rounding_registers();
+    int address [$];
+    int data [$];
+    int expected [$];
+    for (int position = 0; position < 5; position++) begin
+      address.push_back(8'h42);
+      data.push_back(1 << position);
+      expected.push_back(1 << position);
+      address.push_back(8'h42);
+      data.push_back(8'h1F ^ (1 << position));
+      expected.push_back(8'h1F ^ (1 << position));
+    end
+    address = {address, 8'h42, 8'h43, 8'h62, 8'hC2, 8'h42, 8'h42, 8'h42};
+    data = {data, 8'hE0, 8'h1F, 8'h1F, 8'h1F, 8'hFF, 8'h00, 8'hB5};
+    expected = {expected, 0, 0, 0, 0, 8'h1F, 0, 8'h15};
+    foreach (address[i]) begin
+      ring_write(address[i], data[i], 4);
+      expect_rounding(expected[i]);
+    end
+
+    // nearby addresses read 0
+    foreach (address[i]) begin
+      logic [2:0] answer_op;
+      logic [7:0] answer_data;
+      bit done;
+      if (address[i] != 8'h42) begin
+        ring_access(3'd1, 8'(address[i]), 8'd0, answer_op, answer_data, done);
+      end
+    end
+    start_commit(1'b1);
+    finish_commit();
+    run_blocks(24);
+  endtask
+
+  // Refusals while a commit is pending and while its acknowledge is still
+  // high. An idle commit ends at a fixed ring cycle, so back-to-back status
+  // reads find the end within 5 cycles. Probes that each start a commit then
+  // find the last cycle with pending set and try writes just after it.
+  task automatic rounding_refusals();
+    logic [7:0] status;
+    logic [2:0] answer_op;
+    logic [7:0] answer_data;
+    tq_frame frame;
+    realtime previous;
+    bit done;
+    int last_pending;
+    int last_serial;
+    int kept;
+    int probe;
+    int delay;
+    int address;
+    int data;
+    int expected_op;
+
+    // pending
+    ring_write(8'h42, 6, 4);
+    start_commit(1'b1);
+    for (int i = 0; i < 2; i++) begin
+      ring_write(8'h42, i == 0 ? 27 : 0, 6);
+    end
+    expect_rounding(6);
+    ring_status(status, done);
+    if (done && (!status[0] || !status[1])) begin
+      fail($sformatf("status %02h after rounding writes refused in a commit, expected pending and error", status));
+    end
+    finish_commit();
+    ring_status(status, done);
+    if (done && !status[1]) begin
+      fail("error bit lost after refused rounding writes");
+    end
+    clear_error();
+    run_blocks(16);
+
+    // end of an idle commit
+    generate_quota = 0;
+    wait (!have_block);
+    wait_blocks_out();
+    previous = commit_accepted_at;
+    start_commit(1'b0);
+    wait (commit_accepted_at != previous);
+    repeat (COMMIT_END_SEARCH) @(posedge ring_clk);
+    @(negedge ring_clk);
+    for (int i = 0; i < COMMIT_END_READS; i++) begin
+      frame = new_frame(NODE, 8'h13, {3'd1, 5'(i)}, 8'h41, 8'd0);
+    end
+    last_serial = frame.serial;
+    wait (ring_done_serial >= last_serial);
+    last_pending = -1;
+    for (int i = 0; i < COMMIT_END_READS; i++) begin
+      if (ring_answers[last_serial - COMMIT_END_READS + 1 + i][0]) begin
+        last_pending = COMMIT_END_SEARCH + 5 * i;
+      end
+    end
+    finish_commit();
+    if (last_pending < COMMIT_END_SEARCH || last_pending == COMMIT_END_SEARCH + 5 * (COMMIT_END_READS - 1)) begin
+      fail($sformatf("idle commit end not found %0d to %0d ring cycles after the commit", COMMIT_END_SEARCH,
+                     COMMIT_END_SEARCH + 5 * COMMIT_END_READS));
+      return;
+    end
+
+    // Probes 0 to 3 read status, probe 4 writes the rounding and probe 5 the
+    // commit at the first cycle without pending, and probe 6 writes the
+    // rounding 4 cycles later, once the acknowledge must be low
+    probe = 0;
+    kept = shadow_rounding;
+    while (probe < 7) begin
+      delay = probe < 6 ? last_pending + 1 : last_pending + 5;
+      address = probe < 4 ? 8'h41 : (probe == 5 ? 8'h40 : 8'h42);
+      data = probe == 4 || probe == 6 ? far_rounding(kept) : 1;
+      expected_op = probe < 4 ? 5 : (probe < 6 ? 6 : 4);
+      previous = commit_accepted_at;
+      start_commit(1'b0);
+      wait (commit_accepted_at != previous);
+      repeat (delay) @(posedge ring_clk);
+      @(negedge ring_clk);
+      ring_access(probe < 4 ? 3'd1 : 3'd0, 8'(address), 8'(data), answer_op, answer_data, done);
+      finish_commit();
+      if (error_state != 0) begin
+        clear_error();
+      end
+      if (done && answer_op != 3'(expected_op)) begin
+        fail($sformatf("access to 0x%02h %0d ring cycles after a commit, %0d after pending was last seen, answered op %0d, expected %0d",
+                       address, delay, delay - last_pending, answer_op, expected_op));
+      end
+      if (probe >= 4) begin
+        expect_rounding(probe == 6 ? data : kept);
+      end
+      if (probe < 4 && answer_data[0]) begin
+        last_pending = delay;
+        probe++;
+      end else begin
+        probe = probe < 4 ? 4 : probe + 1;
+      end
+    end
+    $display("commit end: pending last seen %0d ring cycles after the commit", last_pending);
+  endtask
+
+  // Every offset once, in random order, each commit with a few list entries
+  // changed and random bits 7:5
+  task automatic rounding_every_value();
+    block_t list;
+    int order [32];
+    int other;
+    int value;
+    int issued;
+    for (int i = 0; i < 32; i++) begin
+      order[i] = i;
+    end
+    for (int i = 31; i > 0; i--) begin
+      other = random_below(i + 1);
+      value = order[i];
+      order[i] = order[other];
+      order[other] = value;
+    end
+    for (int i = 0; i < 32; i++) begin
+      settle_shadow();
+      list = shadow;
+      for (int k = 0; k < 3; k++) begin
+        list[random_below(64)] = 1 + random_below(255);
+      end
+      write_list_quick(list, 32 * random_below(8) + order[i]);
+      start_commit(1'b1);
+      finish_commit();
+      issued = blocks.size();
+      while (blocks.size() < issued + ROUNDING_BLOCKS) begin
+        @(posedge clk);
+      end
+    end
+  endtask
+
+  // The committed offset through a reset in traffic and a reset in a table
+  // build, and the writes around a reset
+  task automatic rounding_resets(input int kind);
+    block_t list;
+    logic [7:0] status;
+    bit done;
+    int committed;
+    int entry;
+    logic [2:0] answer_op;
+    logic [7:0] answer_data;
+    realtime settle_at;
+
+    // reset in traffic
+    settle_shadow();
+    list = shadow;
+    entry = random_below(64);
+    list[entry] = 17 + random_below(239);
+    write_list(list);
+    committed = far_rounding(shadow_rounding);
+    ring_write(8'h42, committed, 4);
+    start_commit(1'b1);
+    finish_commit();
+    wait_clk(400);
+    reset_in_traffic(kind);
+    expect_rounding(kind == 1 ? committed : 0);
+    ring_access(3'd1, 8'(entry), 8'd0, answer_op, answer_data, done);
+    if (done && answer_data != 8'(kind == 1 ? list[entry] : 16)) begin
+      fail($sformatf("list %0d reads %0d after reset kind %0d, expected %0d", entry, answer_data, kind,
+                     kind == 1 ? list[entry] : 16));
+    end
+    wait_clk(400);
+
+    // a clk reset leaves the shadow for the next commit
+    if (kind == 1) begin
+      start_commit(1'b1);
+      finish_commit();
+      wait_clk(400);
+    end
+
+    // reset in a table build
+    settle_shadow();
+    list = shadow;
+    list[random_below(64)] = 1 + random_below(255);
+    write_list(list);
+    committed = far_rounding(shadow_rounding);
+    ring_write(8'h42, committed, 4);
+    start_commit(1'b1);
+    wait_until(commit_accepted_at + 900.0);
+    @(posedge clk);
+    #(0.001 * (1 + random_below(700)));
+    pulse_reset(kind);
+    if (kind != 1) begin
+      wait_until(shadow_settle_at);
+    end
+    wait_ready();
+    finish_commit();
+
+    // a ring reset lets the build finish with its copy, and no block passes
+    // in_ until then
+    if (kind == 2) begin
+      wait_until(commit_accepted_at + commit_crossing + 500.0);
+      candidate_versions = '{commit_version};
+    end
+    ring_status(status, done);
+    if (done && status[1] != (kind == 1)) begin
+      fail($sformatf("error %0d after a reset in a table build, expected %0d", status[1], kind == 1));
+    end
+    if (done && status[1]) begin
+      clear_error();
+    end
+    expect_rounding(kind == 1 ? committed : 0);
+    wait_clk(400);
+    if (kind == 1) begin
+      start_commit(1'b1);
+      finish_commit();
+      wait_clk(400);
+    end
+
+    // refused while the tables are rebuilt, taken at once after a ring reset
+    settle_shadow();
+    committed = shadow_rounding;
+    @(posedge clk);
+    #(0.001 * (1 + random_below(700)));
+    pulse_reset(kind);
+    settle_at = shadow_settle_at;
+    if (kind == 2) begin
+      committed = far_rounding(0);
+      ring_write(8'h42, committed, 4);
+      expect_rounding(committed);
+    end else begin
+      ring_write(8'h42, far_rounding(committed), 6);
+      expect_rounding(kind == 1 ? committed : 0);
+    end
+    if (kind != 1) begin
+      wait_until(settle_at);
+    end
+    wait_ready();
+    if (kind != 2) begin
+      clear_error();
+    end
   endtask
 
   // ==========================================================================
@@ -1776,6 +2144,7 @@
       // a ring reset must not let a rebuild take part of the reloaded shadow
       if (kind == 1) begin
         ring_write(random_below(64), 1 + random_below(255), 4);
+        ring_write(8'h42, far_rounding(shadow_rounding), 4);
       end else begin
         for (int n = 0; n < 64; n++) begin
           list[n] = shadow[n];
@@ -1783,7 +2152,7 @@
         for (int i = 0; i < 6; i++) begin
           list[random_below(64)] = 1 + random_below(255);
         end
-        write_list_quick(list);
+        write_list_quick(list, far_rounding(shadow_rounding));
       end
       start_commit(1'b0);
       wait (ring_queue.size() == 0 && ring_send_count == 0);
@@ -1834,6 +2203,7 @@
       end
     end
 
+    rounding_resets(kind);
     commit_sweep(kind);
     read_percent = 30;
     generate_quota = 200;
@@ -1842,7 +2212,7 @@
   endtask
 
   // List writes go out back to back, and the model checks each answer
-  task automatic write_list_quick(input block_t list);
+  task automatic write_list_quick(input block_t list, input int rounding = -1);
     tq_frame frame;
     frame = null;
     settle_shadow();
@@ -1851,6 +2221,9 @@
         frame = new_frame(NODE, 8'h12, {3'd0, 5'(n % 32)}, 8'(n), 8'(list[n]));
       end
     end
+    if (rounding >= 0 && (rounding != shadow_rounding || rounding_maybe_zero)) begin
+      frame = new_frame(NODE, 8'h12, {3'd0, 5'd2}, 8'h42, 8'(rounding));
+    end
     if (frame != null) begin
       for (int i = 0; i < 5000 && ring_done_serial < frame.serial; i++) begin
         @(posedge ring_clk);
@@ -1864,18 +2237,30 @@
   // Commits under full traffic, with the next block placed at every offset
   // of a lane and row from the commit frame, and the two lists apart at one
   // position of every beat. Steps past the first 32 add back-pressure or
-  // input gaps.
-  task automatic commit_strict_sweep(input int steps);
+  // input gaps. With rounding, every commit moves the offset by at least
+  // 9/32 of a step, which changes a level in most rows at these low QPs,
+  // and every other commit keeps the list.
+  task automatic commit_strict_sweep(input int steps, input bit rounding);
     block_t list;
     tq_frame frame;
+    int weight;
     generate_style = STYLE_STRICT;
     for (int step = 0; step < steps; step++) begin
-      for (int n = 0; n < 64; n++) begin
-        list[n] = ZIGZAG[n] % 2 == 0 ? 12 + 8 * (step % 2 == 0) : 16;
+      if (rounding) begin
+        settle_shadow();
+        weight = shadow[0] == 20 ? 12 : 20;
+        for (int n = 0; n < 64; n++) begin
+          list[n] = step % 2 == 1 ? shadow[n] : (ZIGZAG[n] % 2 == 0 ? weight : 16);
+        end
+        align_target = (13 * step) % 32;
+      end else begin
+        for (int n = 0; n < 64; n++) begin
+          list[n] = ZIGZAG[n] % 2 == 0 ? 12 + 8 * (step % 2 == 0) : 16;
+        end
+        align_target = step % 32;
       end
-      write_list_quick(list);
+      write_list_quick(list, rounding ? far_rounding(shadow_rounding) : -1);
       qp_residue = step % 6;
-      align_target = step % 32;
       case (step < 32 ? 0 : 1 + step % 3)
         1: lvl_ready_mode = READY_RANDOM;
         2: rec_ready_mode = READY_RANDOM;
@@ -1927,7 +2312,8 @@
   // from the dispatcher's acceptance of row 7 of a block, on every lane.
   // Three blocks go in back to back and the last one is swept, so from
   // offset -8 down the hold comes before it and it waits out the rebuild.
-  task automatic commit_hold_sweep();
+  // With rounding, only the offset changes and the idle commits are left out.
+  task automatic commit_hold_sweep(input int first_offset, input int last_offset, input bit rounding);
     block_t list;
     longint hold_cycle;
     int     last;
@@ -1936,12 +2322,13 @@
     wait (!have_block);
     generate_style = STYLE_STRICT;
     held = 0;
-    for (int offset = -HOLD_OFFSETS; offset <= HOLD_OFFSETS; offset++) begin
+    for (int offset = first_offset; offset <= last_offset; offset++) begin
       for (int step = 0; step < LANES; step++) begin
+        settle_shadow();
         for (int n = 0; n < 64; n++) begin
-          list[n] = n % 9 == 0 ? 12 + 12 * (step % 2) : shadow[n];
+          list[n] = n % 9 == 0 && !rounding ? 12 + 12 * (step % 2) : shadow[n];
         end
-        write_list_quick(list);
+        write_list_quick(list, rounding ? far_rounding(shadow_rounding) : -1);
         wait_blocks_out();
         qp_residue = (offset + HOLD_OFFSETS + step) % 6;
         strict_old = candidate_versions[candidate_versions.size() - 1];
@@ -1974,6 +2361,12 @@
         held += offset <= -8 ? 1 : 0;
       end
     end
+    if (rounding) begin
+      generate_style = STYLE_RANDOM;
+      $display("rounding hold sweep: %0d commits at offsets %0d to %0d on %0d lanes, %0d blocks held at the port",
+               (last_offset - first_offset + 1) * LANES, first_offset, last_offset, LANES, held);
+      return;
+    end
 
     // commits to an idle block, where only the 3 settle cycles delay the
     // grant, so the held block resumes at an exact cycle
@@ -2020,9 +2413,14 @@
     write_list(list);
     start_commit(1'b1);
     finish_commit();
-    commit_strict_sweep(41);
-    commit_hold_sweep();
-    generate_quota = 1 << 30;
+
+    // list changes at the commit hold, then rounding changes alone and with the list
+    for (int pass = 0; pass < 2; pass++) begin
+      commit_strict_sweep(pass == 0 ? 41 : 8, pass == 1);
+      commit_hold_sweep(pass == 0 ? -HOLD_OFFSETS : -8, pass == 0 ? HOLD_OFFSETS : -7, pass == 1);
+      generate_quota = 1 << 30;
+    end
+    ring_write(8'h42, 0, 4);
 
     // commit with lvl_ready held low, then writes while it is pending
     for (int n = 0; n < 64; n++) begin
@@ -2070,36 +2468,150 @@
     finish_commit();
     generate_quota = 100;
     wait (generate_quota == 0);
+
+    // rounding register and its refusals
+    rounding_registers();
+    rounding_refusals();
+    generate_quota = 100;
+    wait (generate_quota == 0);
   endtask
 
+  // Phases 6 to 8 take rounding 31, with the largest DC sums first and then
+  // saturation and the range rule. Phases from 9 put DC sums on rounding
+  // boundaries.
   task automatic test_extremes();
     block_t list;
+    int count;
+    int pairs;
     read_percent = 10;
     generate_style = STYLE_EXTREME;
-    for (int phase = 0; phase < 6; phase++) begin
+    pairs = 0;
+    for (int phase = 0; phase < 9 + $size(BOUNDARY_WEIGHT); phase++) begin
       case (phase)
         0: list = list_filled(16);
         1: list = list_filled(1);
         2: list = list_filled(255);
         3: for (int n = 0; n < 64; n++) list[n] = DEFAULT_INTRA[n];
         4: for (int n = 0; n < 64; n++) list[n] = random_below(2) == 1 ? 1 : 255;
-        default: for (int n = 0; n < 64; n++) list[n] = 150 + random_below(106);
+        5, 8: for (int n = 0; n < 64; n++) list[n] = 150 + random_below(106);
+        7: list = list_filled(1);
+        default: list = list_filled(16);
       endcase
-      if (phase > 0) begin
+      if (phase > 8) begin
+        list[0] = BOUNDARY_WEIGHT[phase - 9];
+      end
+      if (phase > 0 && phase < 6) begin
         write_list(list);
+      end else if (phase >= 6) begin
+        write_list_quick(list, phase < 9 ? 31 : BOUNDARY_ROUNDING[phase - 9]);
+      end
+      if (phase > 0) begin
         start_commit(1'b1);
         finish_commit();
       end
       extreme_step = 0;
-      if (phase == 5) begin
+      count = 40;
+      if (phase == 5 || phase == 8) begin
         generate_style = STYLE_BASIS;
-        run_blocks(48);
+        count = 48;
+      end else if (phase == 6) begin
+        generate_style = STYLE_DC;
+        count = 16;
+      end else if (phase > 8) begin
+        count = boundary_blocks(BOUNDARY_WEIGHT[phase - 9], BOUNDARY_ROUNDING[phase - 9]);
+        pairs += count;
       end else begin
-        run_blocks(40);
+        generate_style = STYLE_EXTREME;
       end
+      run_blocks(count);
+    end
+    $display("%0d DC sums on a rounding boundary", pairs);
+    if (pairs < BOUNDARY_PAIRS) begin
+      fail($sformatf("only %0d DC sums on a rounding boundary, %0d wanted", pairs, BOUNDARY_PAIRS));
     end
   endtask
 
+  // Smallest DC sum whose product with the multiplier, plus the offset, is a
+  // multiple of 2^qbits, or one below a multiple when upward is set. An
+  // offset one smaller, or one larger, then changes the level. Returns 0
+  // when there is none up to 65,472.
+  function automatic int boundary_sum(int qp, int weight, int rounding, bit upward);
+    longint modulus;
+    longint multiplier;
+    longint target;
+    longint inverse;
+    longint sum;
+    modulus = longint'(1) << (16 + qp / 6);
+    multiplier = quant_multiplier(qp, 0, 0, weight);
+    target = modulus - rounding_offset(qp, rounding) - (upward ? 1 : 0);
+    while (multiplier % 2 == 0 && modulus > 1) begin
+      if (target % 2 != 0) begin
+        return 0;
+      end
+      multiplier /= 2;
+      target /= 2;
+      modulus /= 2;
+    end
+
+    // inverse of an odd number modulo a power of 2, by Newton steps
+    inverse = multiplier % modulus;
+    repeat (5) begin
+      inverse = inverse * ((2 + modulus - multiplier * inverse % modulus) % modulus) % modulus;
+    end
+    sum = target % modulus * inverse % modulus;
+    if (sum == 0) begin
+      sum = modulus;
+    end
+    return sum <= 65472 ? int'(sum) : 0;
+  endfunction
+
+  // One block for each QP / 6 and direction that has a boundary sum whose
+  // two levels fit 16 bits and pass the 18-bit rule unchanged, with the DC
+  // sum spread over the residuals and the sign alternating
+  function automatic int boundary_blocks(int weight, int rounding);
+    tq_block blk;
+    longint multiplier;
+    int count;
+    int qp;
+    int sum;
+    int level;
+    int other;
+    int residual;
+    count = 0;
+    for (int step = 0; step < 22; step++) begin
+      for (int m = 0; m < 6; m++) begin
+        qp = 6 * (step / 2) + m;
+        sum = qp < 64 ? boundary_sum(qp, weight, rounding, step % 2 == 1) : 0;
+        if (sum == 0) begin
+          continue;
+        end
+        multiplier = quant_multiplier(qp, 0, 0, weight);
+        level = int'((sum * multiplier + rounding_offset(qp, rounding)) >> (16 + qp / 6));
+        other = step % 2 == 1 ? level + 1 : level - 1;
+        if (level > 32767 || other > 32767 || out_of_range(scale(level, qp, 0, 0, weight)) ||
+            out_of_range(scale(other, qp, 0, 0, weight))) begin
+          continue;
+        end
+        blk = new();
+        blk.ctx = random_below(32);
+        blk.qp = qp;
+        blk.lower = random_below(2) == 1;
+        blk.first = !ctx_started[blk.ctx] || random_below(24) == 0;
+        ctx_started[blk.ctx] = 1'b1;
+        for (int i = 0; i < 64; i++) begin
+          residual = sum / 64 + (i < sum % 64 ? 1 : 0);
+          residual = count % 2 == 1 ? -residual : residual;
+          blk.prediction[i] = residual < 0 ? -residual + random_below(1024 + residual) : random_below(1024 - residual);
+          blk.source[i] = blk.prediction[i] + residual;
+        end
+        scripted_blocks.push_back(blk);
+        count++;
+        break;
+      end
+    end
+    return count;
+  endfunction
+
   task automatic test_line();
     read_percent = 70;
     read_address_mode = ADDRESS_LINE;
@@ -2132,6 +2644,7 @@
       finish_commit();
       wait_clk(500);
     end
+    rounding_every_value();
     generate_quota = 250;
     wait (generate_quota == 0);
   endtask
@@ -2258,14 +2771,16 @@
     read_enable = 1'b1;
     wait_ready();
 
+    // The simulator inlines a task at every call, so each test task has one
+    // call to keep the build short
     case (test_name)
       "workload":  test_workload();
-      "stall_rec": test_stall(0);
-      "stall_lvl": test_stall(1);
-      "stall_nbr": test_stall(2);
-      "reset_clk": test_reset(1);
-      "reset_ring": test_reset(2);
-      "reset_both": test_reset(3);
+      "stall_rec", "stall_lvl", "stall_nbr": begin
+        test_stall(test_name == "stall_rec" ? 0 : (test_name == "stall_lvl" ? 1 : 2));
+      end
+      "reset_clk", "reset_ring", "reset_both": begin
+        test_reset(test_name == "reset_clk" ? 1 : (test_name == "reset_ring" ? 2 : 3));
+      end
       "commit":    test_commit();
       "extremes":  test_extremes();
       "line":      test_line();
diff -ruN a/tb/tq_ref_pkg.sv b/tb/tq_ref_pkg.sv
--- a/tb/tq_ref_pkg.sv
+++ b/tb/tq_ref_pkg.sv
@@ -146,13 +146,23 @@
     return (QUANT[qp % 6][position_class(v, u)] * 16 + (weight >> 1)) / weight;
   endfunction
 
-  function automatic int quantize(int coefficient, int qp, int v, int u, int weight);
+  // Rounding 0 keeps the intra offset of a third, 1 to 31 give R/32 of a step
+  function automatic longint rounding_offset(int qp, int rounding);
+    int qbits;
+    qbits = 16 + qp / 6;
+    if (rounding == 0) begin
+      return (longint'(1) << qbits) / 3;
+    end
+    return longint'(rounding) << (qbits - 5);
+  endfunction
+
+  function automatic int quantize(int coefficient, int qp, int v, int u, int weight, int rounding = 0);
     longint magnitude;
     int qbits;
     int level;
     qbits = 16 + qp / 6;
     magnitude = coefficient < 0 ? -longint'(coefficient) : longint'(coefficient);
-    magnitude = (magnitude * quant_multiplier(qp, v, u, weight) + ((longint'(1) << qbits) / 3)) >> qbits;
+    magnitude = (magnitude * quant_multiplier(qp, v, u, weight) + rounding_offset(qp, rounding)) >> qbits;
     if (coefficient < 0) begin
       magnitude = -magnitude;
     end
@@ -191,6 +201,7 @@
     input  block_t prediction,
     input  int     qp,
     input  block_t weight,
+    input  int     rounding,
     output block_t level,
     output block_t reconstruction,
     output bit     fallback
@@ -226,7 +237,7 @@
     // quantize, scale, one-step reduction
     for (int v = 0; v < 8; v++) begin
       for (int u = 0; u < 8; u++) begin
-        level[8 * v + u] = quantize(coefficient[8 * v + u], qp, v, u, weight[8 * v + u]);
+        level[8 * v + u] = quantize(coefficient[8 * v + u], qp, v, u, weight[8 * v + u], rounding);
         value = scale(level[8 * v + u], qp, v, u, weight[8 * v + u]);
         if (out_of_range(value)) begin
           level[8 * v + u] = level[8 * v + u] - (level[8 * v + u] > 0 ? 1 : -1);
