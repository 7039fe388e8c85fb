--- a/tb/organetto_tq_tb.sv
+++ b/tb/organetto_tq_tb.sv
@@ -1055,6 +1055,7 @@
   longint     ring_cycle = 0;
   longint     ring_release_cycle = 0;
   bit         ring_awaiting_ready = 1'b1;
+  int         ring_first_serial = 0;
 
   int         shadow [64];
   bit         shadow_maybe_flat [64];
@@ -1063,6 +1064,7 @@
   realtime    shadow_settle_at;
   int         pending_state;
   int         error_state;
+  int         address_error_state;
   realtime    commit_accepted_at = 0.0;
   realtime    commit_crossing = 2000.0;
   realtime    surely_pending_until;
@@ -1081,6 +1083,7 @@
     rounding_maybe_zero = 1'b0;
     pending_state = 0;
     error_state = 0;
+    address_error_state = 0;
     shadow_settle_at = NEVER;
     surely_pending_until = 0.0;
     ring_in_valid = 1'b0;
@@ -1115,6 +1118,7 @@
     bit refuse_possible;
     bit good;
     string what;
+    string expected;
 
     op = request.bytes[2][7:5];
     address = request.bytes[3];
@@ -1132,7 +1136,9 @@
 
     if (op == 3'd0) begin
       what = $sformatf("write 0x%02h data %0d", address, data);
+      expected = "4";
       if (address < 8'h41 || address == 8'h42) begin
+        expected = "4 or 6";
         accept_possible = pending_state != 1 && (address >= 8'h40 || data != 0);
         refuse_possible = pending_state != 0 || request.tables_unknown || (address < 8'h40 && data == 0);
         good = good && seen_data == data && ((seen_op == 3'd4 && accept_possible) || (seen_op == 3'd6 && refuse_possible));
@@ -1150,14 +1156,25 @@
         end else if (seen_op == 3'd6) begin
           error_state = 1;
         end
-      end else begin
+      end else if (address == 8'h41) begin
         good = good && seen_op == 3'd4 && seen_data == data;
-        if (address == 8'h41 && data[1]) begin
+        if (data[1]) begin
           error_state = 0;
         end
+        if (data[3]) begin
+          address_error_state = 0;
+        end
+
+      // no register at the address
+      end else begin
+        expected = "6";
+        good = good && seen_op == 3'd6 && seen_data == data;
+        error_state = 1;
+        address_error_state = 1;
       end
     end else begin
       what = $sformatf("read 0x%02h", address);
+      expected = "5";
       good = good && seen_op == 3'd5;
       if (address < 8'h40) begin
         good = good && (seen_data == shadow[address][7:0] || (shadow_maybe_flat[address] && seen_data == 8'd16));
@@ -1172,18 +1189,20 @@
           rounding_maybe_zero = 1'b0;
         end
       end else if (address == 8'h41) begin
-        good = good && seen_data[7:3] == 5'd0 && agrees(pending_state, seen_data[0]) && agrees(error_state, seen_data[1]);
-        good = good && (request.tables_unknown || seen_data[2]);
+        good = good && seen_data[7:4] == 4'd0 && agrees(pending_state, seen_data[0]) && agrees(error_state, seen_data[1]);
+        good = good && (request.tables_unknown || seen_data[2]) && agrees(address_error_state, seen_data[3]);
         pending_state = int'(seen_data[0]);
         error_state = int'(seen_data[1]);
+        address_error_state = int'(seen_data[3]);
       end else begin
         good = good && seen_data == 8'd0;
       end
     end
 
     if (!good) begin
-      fail($sformatf("ring answer to %s: expected op %0d, seen %02h %02h %02h %02h %02h (pending %0d error %0d)", what,
-                     op == 3'd0 ? 4 : 5, seen[0], seen[1], seen[2], seen[3], seen[4], pending_state, error_state));
+      fail($sformatf("ring answer to %s: expected op %s, seen %02h %02h %02h %02h %02h (pending %0d error %0d address error %0d)",
+                     what, expected, seen[0], seen[1], seen[2], seen[3], seen[4], pending_state, error_state,
+                     address_error_state));
     end
     ring_answers[request.serial] = {5'd0, seen_op, seen_data};
   endfunction
@@ -1233,6 +1252,7 @@
 
       if (ring_awaiting_ready && ring_in_ready) begin
         ring_awaiting_ready = 1'b0;
+        ring_first_serial = ring_in_valid && ring_send_count == 0 && ring_queue.size() > 0 ? ring_queue[0].serial : 0;
         if (int'(ring_cycle - ring_release_cycle) != RING_READY) begin
           fail($sformatf("ring_in_ready rose %0d ring cycles after reset, expected %0d", ring_cycle - ring_release_cycle,
                          RING_READY));
@@ -1582,6 +1602,7 @@
   task automatic note_ring_reset();
     pending_state = 0;
     error_state = 0;
+    address_error_state = 0;
     surely_pending_until = 0.0;
     commit_in_flight = 1'b0;
     for (int i = 0; i < 64; i++) begin
@@ -1592,6 +1613,8 @@
 
   realtime reset_time = 0.0;
   int      reset_count = 0;
+  bit      unused_write_first = 1'b0;
+  int      unused_write_serial = 0;
 
   task automatic wait_until(input realtime moment);
     if ($realtime < moment) begin
@@ -1649,7 +1672,13 @@
         tables_quiet_at = shadow_settle_at;
       end
 `endif
-      noise_frames(1);
+      if (unused_write_first) begin
+        tq_frame frame;
+        frame = new_frame(NODE, 8'h15, {3'd0, 5'(random_below(32))}, 8'h43 + 8'(random_below(189)), 8'(random_next()));
+        unused_write_serial = frame.serial;
+      end else begin
+        noise_frames(1);
+      end
     end
   endtask
 
@@ -1797,7 +1826,7 @@
   endfunction
 
   // Each bit set alone and cleared alone, bits 7:5 dropped, 0 accepted and
-  // nearby addresses ignored. The last value keeps bits 7:5 set through a
+  // nearby addresses refused. The last value keeps bits 7:5 set through a
   // commit.
   task automatic rounding_registers();
     int address [$];
@@ -1815,9 +1844,11 @@
     data = {data, 8'hE0, 8'h1F, 8'h1F, 8'h1F, 8'hFF, 8'h00, 8'hB5};
     expected = {expected, 0, 0, 0, 0, 8'h1F, 0, 8'h15};
     foreach (address[i]) begin
-      ring_write(address[i], data[i], 4);
+      ring_write(address[i], data[i], address[i] == 8'h42 ? 4 : 6);
       expect_rounding(expected[i]);
     end
+    expect_status(1, 1);
+    ring_write(8'h41, 8'h0A, 4);
 
     // nearby addresses read 0
     foreach (address[i]) begin
@@ -2072,6 +2103,141 @@
   endtask
 
   // ==========================================================================
+  // Unused addresses
+  // ==========================================================================
+
+  task automatic expect_status(input bit error, input bit address_error);
+    logic [7:0] status;
+    bit done;
+    ring_status(status, done);
+    if (done && (status[1] != error || status[3] != address_error)) begin
+      fail($sformatf("status %02h, expected error %0d and address error %0d", status, error, address_error));
+    end
+  endtask
+
+  function automatic int unused_address();
+    return 8'h43 + random_below(189);
+  endfunction
+
+  task automatic wait_frame(input tq_frame frame);
+    for (int i = 0; i < 20000 && ring_done_serial < frame.serial; i++) begin
+      @(posedge ring_clk);
+    end
+    if (ring_done_serial < frame.serial) begin
+      fail($sformatf("ring frame %0d not answered", frame.serial));
+    end
+  endtask
+
+  // Every unused address written once, back to back, then the shadow read
+  // back whole. Each data byte differs from the list entry and the offset that
+  // an address decoded on fewer bits would reach. A status read follows every
+  // 16 writes, which is shorter than a commit crossing, so a commit started by
+  // one of them shows as pending.
+  task automatic unused_write_sweep();
+    tq_frame frame;
+    int data;
+    ring_write(8'h41, 8'h0A, 4);
+    expect_status(0, 0);
+    settle_shadow();
+    for (int address = 8'h43; address <= 8'hFF; address++) begin
+      do begin
+        data = 1 + random_below(255);
+      end while (data == shadow[address % 64] || data % 32 == shadow_rounding);
+      frame = new_frame(NODE, 8'h16, {3'd0, 5'(random_below(32))}, 8'(address), 8'(data));
+      if (address % 16 == 15) begin
+        frame = new_frame(NODE, 8'h16, {3'd1, 5'(random_below(32))}, 8'h41, 8'd0);
+      end
+    end
+    for (int n = 0; n < 64; n++) begin
+      frame = new_frame(NODE, 8'h16, {3'd1, 5'(n % 32)}, 8'(n), 8'd0);
+    end
+    frame = new_frame(NODE, 8'h16, {3'd1, 5'd2}, 8'h42, 8'd0);
+    wait_frame(frame);
+    expect_status(1, 1);
+    $display("unused addresses: 0x43 to 0xFF written, shadow read back");
+  endtask
+
+  // Each status bit cleared alone, a refusal for an old cause with the
+  // address error both set and clear, and status writes that clear nothing.
+  // Reads of unused addresses and frames that this node only passes on must
+  // leave both bits clear.
+  task automatic address_error_bits();
+    tq_frame frame;
+    int address;
+    logic [2:0] op;
+
+    ring_write(unused_address(), random_below(256), 6);
+    expect_status(1, 1);
+    ring_write(8'h41, 8'h08, 4);
+    expect_status(1, 0);
+    ring_write(8'h41, 8'h02, 4);
+    expect_status(0, 0);
+    ring_write(unused_address(), random_below(256), 6);
+    expect_status(1, 1);
+    ring_write(8'h41, 8'h02, 4);
+    expect_status(0, 1);
+    ring_write(random_below(64), 0, 6);
+    expect_status(1, 1);
+    ring_write(8'h41, 8'hF5, 4);
+    expect_status(1, 1);
+    ring_write(8'h41, 8'h0A, 4);
+    expect_status(0, 0);
+    ring_write(random_below(64), 0, 6);
+    expect_status(1, 0);
+    ring_write(8'h41, 8'h02, 4);
+    expect_status(0, 0);
+
+    // reads, writes for nodes one bit away, and other operations
+    for (int i = 0; i < 24; i++) begin
+      address = unused_address();
+      case (i % 3)
+        0: frame = new_frame(NODE, 8'h17, {3'd1, 5'(i)}, 8'(address), 8'(random_next()));
+        1: frame = new_frame(NODE ^ (8'd1 << (i % 8)), 8'h17, {3'd0, 5'(i)}, 8'(address), 8'(random_next()));
+        default: begin
+          op = 3'(2 + random_below(6));
+          frame = new_frame(NODE, 8'h17, {op, 5'(i)}, 8'(address), 8'(random_next()));
+        end
+      endcase
+    end
+    wait_frame(frame);
+    expect_status(0, 0);
+  endtask
+
+  // The address error through a reset in traffic, which a clk reset keeps
+  // and a ring reset clears, and an unused-address write as the first frame
+  // accepted once ring_in_ready rises after a ring reset
+  task automatic address_error_resets(input int kind);
+    realtime settle_at;
+    ring_write(unused_address(), random_below(256), 6);
+    expect_status(1, 1);
+    reset_in_traffic(kind);
+    expect_status(kind == 1, kind == 1);
+    if (kind == 1) begin
+      ring_write(8'h41, 8'h0A, 4);
+      expect_status(0, 0);
+      return;
+    end
+
+    @(posedge clk);
+    #(0.001 * (1 + random_below(700)));
+    unused_write_first = 1'b1;
+    pulse_reset(kind);
+    unused_write_first = 1'b0;
+    settle_at = shadow_settle_at;
+    for (int i = 0; i < 200 && ring_done_serial < unused_write_serial; i++) begin
+      @(posedge ring_clk);
+    end
+    if (ring_first_serial != unused_write_serial || ring_done_serial < unused_write_serial) begin
+      fail("unused-address write after a ring reset not the first frame accepted, or not answered");
+    end
+    expect_status(1, 1);
+    wait_until(settle_at);
+    wait_ready();
+    ring_write(8'h41, 8'h0A, 4);
+    expect_status(0, 0);
+  endtask
+
+  // ==========================================================================
   // Tests
   // ==========================================================================
 
@@ -2203,6 +2369,7 @@
       end
     end
 
+    address_error_resets(kind);
     rounding_resets(kind);
     commit_sweep(kind);
     read_percent = 30;
@@ -2431,11 +2598,19 @@
     back_pressure = 1'b1;
     wait_clk(200);
     start_commit(1'b1);
+    ring_write(5, 0, 6);
+    expect_status(1, 0);
     ring_write(5, 77, 6);
     ring_write(8'h40, 1, 6);
     ring_status(status, done);
-    if (done && (!status[0] || !status[1])) begin
-      fail($sformatf("status %02h during a held commit, expected pending and error", status));
+    if (done && (!status[0] || !status[1] || status[3])) begin
+      fail($sformatf("status %02h during a held commit, expected pending and error without address error", status));
+    end
+    ring_write(unused_address(), random_below(256), 6);
+    ring_status(status, done);
+    if (done && (!status[0] || !status[1] || !status[3])) begin
+      fail($sformatf("status %02h after an unused-address write in a held commit, expected pending and both errors",
+                     status));
     end
     wait_clk(1500);
     ring_status(status, done);
@@ -2462,6 +2637,10 @@
       ring_access(3'd1, 8'(n), 8'd0, answer_op, answer_data, done);
     end
 
+    // writes to unused addresses are refused
+    unused_write_sweep();
+    address_error_bits();
+
     // back to flat
     write_list(list_filled(16));
     start_commit(1'b1);
