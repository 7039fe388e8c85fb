diff -ruN a/rtl/tq_commit_crossing.sv b/rtl/tq_commit_crossing.sv
--- a/rtl/tq_commit_crossing.sv
+++ b/rtl/tq_commit_crossing.sv
@@ -9,6 +9,7 @@
   input  logic             rst_n,
   input  logic             commit_request,
   input  logic [63:0][7:0] shadow,
+  input  logic [4:0]       shadow_rounding,
   output logic             commit_acknowledge,
   output logic             hold_request,
   input  logic             hold_granted,
@@ -16,6 +17,7 @@
   output logic             build_start,
   output logic             flat,
   output logic [63:0][7:0] weights,
+  output logic [4:0]       rounding,
   input  logic             building
 );
 
@@ -120,7 +122,7 @@
   end
 
   // --------------------------------------------------------------------------
-  // List copy, stored in raster order
+  // List and offset copy, the list stored in raster order
   // --------------------------------------------------------------------------
 
   always_ff @(posedge clk) begin
@@ -128,6 +130,7 @@
       for (int n = 0; n < 64; n++) begin
         weights[zigzag_raster(6'(n))] <= shadow[n];
       end
+      rounding <= shadow_rounding;
     end
   end
 
diff -ruN a/rtl/tq_lane.sv b/rtl/tq_lane.sv
--- a/rtl/tq_lane.sv
+++ b/rtl/tq_lane.sv
@@ -20,7 +20,7 @@
 
   input  logic         table_write,
   input  logic [7:0]   table_address,
-  // Bits 63:54 of a table word are zero
+  // Bits 63:59 of a table word are zero
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [63:0]  table_data,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -64,7 +64,8 @@
 
   logic        table_write_held;
   logic [7:0]  table_address_held;
-  logic [53:0] table_data_held;
+  logic [58:0] table_data_held;
+  logic [4:0]  lane_rounding;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -76,7 +77,15 @@
 
   always_ff @(posedge clk) begin
     table_address_held <= table_address;
-    table_data_held    <= table_data[53:0];
+    table_data_held    <= table_data[58:0];
+  end
+
+  // Tables are written only while every quantizer is idle, so the offset
+  // changes between blocks alone
+  always_ff @(posedge clk) begin
+    if (table_write_held) begin
+      lane_rounding <= table_data_held[58:54];
+    end
   end
 
   // ==========================================================================
@@ -270,7 +279,7 @@
     .chip_enable  (table_write_held || table_read),
     .write_enable (table_write_held),
     .address      (table_write_held ? table_address_held : table_read_address),
-    .write_data   ({10'd0, table_data_held}),
+    .write_data   ({10'd0, table_data_held[53:0]}),
     .read_data    (table_word)
   );
 
@@ -308,6 +317,7 @@
     .table_word      (table_word[53:0]),
     .block_mod       (block_mod),
     .block_shift     (block_shift),
+    .rounding        (lane_rounding),
     .level_valid     (level_valid),
     .level_beat      (level_beat),
     .level_tag       (level_tag),
diff -ruN a/rtl/tq_list_registers.sv b/rtl/tq_list_registers.sv
--- a/rtl/tq_list_registers.sv
+++ b/rtl/tq_list_registers.sv
@@ -16,7 +16,8 @@
   output logic             commit_request,
   input  logic             commit_acknowledge,
   input  logic             tables_ready,
-  output logic [63:0][7:0] shadow
+  output logic [63:0][7:0] shadow,
+  output logic [4:0]       shadow_rounding
 );
 
   logic acknowledge_sync;
@@ -28,7 +29,9 @@
   logic list_address;
   logic commit_address;
   logic status_address;
+  logic rounding_address;
   logic list_write;
+  logic rounding_write;
   logic commit_write;
   logic status_clear;
   logic cancel;
@@ -48,17 +51,20 @@
   assign list_address   = access_address[7:6] == 2'b00;
   assign commit_address = access_address == REG_COMMIT;
   assign status_address = access_address == REG_STATUS;
+  assign rounding_address = access_address == REG_ROUND;
 
   // The shadow stays untouched from the request until the acknowledge has
   // fallen again, and until its reload after a ring reset.
   assign busy = commit_request || acknowledge_sync || reload;
 
+  // The rounding offset is refused as a list entry is, but 0 is legal
   assign access_refused = access_write
-                          && (((list_address || commit_address) && (busy || !ready_sync))
+                          && (((list_address || commit_address || rounding_address) && (busy || !ready_sync))
                               || (list_address && access_data == 8'd0));
 
   assign list_write   = access && access_write && list_address && !access_refused;
   assign commit_write = access && access_write && commit_address && !access_refused;
+  assign rounding_write = access && access_write && rounding_address && !access_refused;
   assign status_clear = access && access_write && status_address && access_data[1];
 
   // A clk reset drops tables_ready, which cancels a commit still pending
@@ -69,6 +75,8 @@
       read_data = shadow[access_address[5:0]];
     end else if (status_address) begin
       read_data = {5'd0, ready_sync, error, commit_request};
+    end else if (rounding_address) begin
+      read_data = {3'd0, shadow_rounding};
     end else begin
       read_data = 8'd0;
     end
@@ -118,4 +126,12 @@
     end
   end
 
+  always_ff @(posedge ring_clk) begin
+    if (reload_now) begin
+      shadow_rounding <= 5'd0;
+    end else if (rounding_write) begin
+      shadow_rounding <= access_data[4:0];
+    end
+  end
+
 endmodule
diff -ruN a/rtl/tq_pkg.sv b/rtl/tq_pkg.sv
--- a/rtl/tq_pkg.sv
+++ b/rtl/tq_pkg.sv
@@ -27,6 +27,7 @@
   localparam int         FRAME_BYTES = 5;
   localparam logic [7:0] REG_COMMIT  = 8'h40;
   localparam logic [7:0] REG_STATUS  = 8'h41;
+  localparam logic [7:0] REG_ROUND   = 8'h42;
   localparam logic [2:0] OP_WRITE    = 3'd0;
   localparam logic [2:0] OP_READ     = 3'd1;
   localparam logic [2:0] OP_WRITE_OK = 3'd4;
@@ -89,6 +90,27 @@
     return table_row[cls];
   endfunction
 
+  // Quantizer rounding offset: the standard intra offset (1 << qbits) / 3 for
+  // R = 0, else R / 32 of a step, with qbits = 16 + shift
+  function automatic logic [25:0] rounding_offset(input logic [4:0] rounding, input logic [3:0] shift);
+    if (rounding != 5'd0) begin
+      return (26'(rounding) << 11) << shift;
+    end
+    case (shift)
+      4'd0:    return 26'h0005555;
+      4'd1:    return 26'h000aaaa;
+      4'd2:    return 26'h0015555;
+      4'd3:    return 26'h002aaaa;
+      4'd4:    return 26'h0055555;
+      4'd5:    return 26'h00aaaaa;
+      4'd6:    return 26'h0155555;
+      4'd7:    return 26'h02aaaaa;
+      4'd8:    return 26'h0555555;
+      4'd9:    return 26'h0aaaaaa;
+      default: return 26'h1555555;
+    endcase
+  endfunction
+
   // Raster index of zig-zag entry n (frame scan)
   function automatic logic [5:0] zigzag_raster(input logic [5:0] n);
     logic [5:0] order [64];
diff -ruN a/rtl/tq_quantizer.sv b/rtl/tq_quantizer.sv
--- a/rtl/tq_quantizer.sv
+++ b/rtl/tq_quantizer.sv
@@ -17,6 +17,7 @@
 
   input  logic [3:0][2:0]  block_mod,
   input  logic [3:0][3:0]  block_shift,
+  input  logic [4:0]       rounding,
 
   output logic             level_valid,
   output logic [4:0]       level_beat,
@@ -27,24 +28,30 @@
 );
 
   // ==========================================================================
-  // Constants
+  // Rounding offset
   // ==========================================================================
 
-  function automatic logic [25:0] rounding_offset(input logic [3:0] shift);
-    case (shift)
-      4'd0:    return 26'h0005555;
-      4'd1:    return 26'h000aaaa;
-      4'd2:    return 26'h0015555;
-      4'd3:    return 26'h002aaaa;
-      4'd4:    return 26'h0055555;
-      4'd5:    return 26'h00aaaaa;
-      4'd6:    return 26'h0155555;
-      4'd7:    return 26'h02aaaaa;
-      4'd8:    return 26'h0555555;
-      4'd9:    return 26'h0aaaaaa;
-      default: return 26'h1555555;
-    endcase
-  endfunction
+  // Blocks reach the quantizer in tag order, one tag after another, so the
+  // offset of the block whose beats come next is formed a cycle ahead and
+  // held in a register. The offset row of the adder then starts at flops.
+
+  logic [1:0]       offset_tag;
+  logic [1:0]       next_offset_tag;
+  logic [25:0]      offset;
+
+  assign next_offset_tag = offset_tag + 2'(beat_valid && beat_index == 5'd31);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      offset_tag <= 2'd0;
+    end else begin
+      offset_tag <= next_offset_tag;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    offset <= rounding_offset(rounding, block_shift[next_offset_tag]);
+  end
 
   // ==========================================================================
   // Stage 1: partial products
@@ -59,14 +66,10 @@
   logic [1:0]       product_tag;
   logic             product_negative [2];
   logic [7:0]       product_weight [2];
-  logic [25:0]      product_slice0 [2];
+  logic [26:0]      product_slice0 [2];
   logic [22:0]      product_slice1 [2];
   logic [22:0]      product_slice2 [2];
 
-  logic [25:0]      offset;
-
-  assign offset = rounding_offset(block_shift[beat_tag]);
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       product_valid <= 1'b0;
@@ -89,9 +92,9 @@
     always_ff @(posedge clk) begin
       product_negative[k] <= beat_negative[k];
       product_weight[k]   <= table_word[27*k+19 +: 8];
-      product_slice0[k]   <= 26'(beat_magnitude[k]) * 26'(slice0)
-                           + 26'(beat_negative[k] ? slice0 : 7'd0)
-                           + offset;
+      product_slice0[k]   <= 27'(beat_magnitude[k]) * 27'(slice0)
+                           + 27'(beat_negative[k] ? slice0 : 7'd0)
+                           + 27'(offset);
       product_slice1[k]   <= 23'(beat_magnitude[k]) * 23'(slice1)
                            + 23'(beat_negative[k] ? slice1 : 6'd0);
       product_slice2[k]   <= 23'(beat_magnitude[k]) * 23'(slice2)
diff -ruN a/rtl/tq_scaling_list.sv b/rtl/tq_scaling_list.sv
--- a/rtl/tq_scaling_list.sv
+++ b/rtl/tq_scaling_list.sv
@@ -31,7 +31,9 @@
   logic             commit_request;
   logic             commit_acknowledge;
   logic [63:0][7:0] shadow;
+  logic [4:0]       shadow_rounding;
   logic [63:0][7:0] weights;
+  logic [4:0]       rounding;
   logic             flat;
   logic             build_start;
   logic             building;
@@ -66,7 +68,8 @@
     .commit_request     (commit_request),
     .commit_acknowledge (commit_acknowledge),
     .tables_ready       (tables_ready),
-    .shadow             (shadow)
+    .shadow             (shadow),
+    .shadow_rounding    (shadow_rounding)
   );
 
   // Main clock domain
@@ -75,6 +78,7 @@
     .rst_n              (rst_n),
     .commit_request     (commit_request),
     .shadow             (shadow),
+    .shadow_rounding    (shadow_rounding),
     .commit_acknowledge (commit_acknowledge),
     .hold_request       (hold_request),
     .hold_granted       (hold_granted),
@@ -82,6 +86,7 @@
     .build_start        (build_start),
     .flat               (flat),
     .weights            (weights),
+    .rounding           (rounding),
     .building           (building)
   );
 
@@ -91,6 +96,7 @@
     .start         (build_start),
     .flat          (flat),
     .weights       (weights),
+    .rounding      (rounding),
     .building      (building),
     .table_write   (table_write),
     .table_address (table_address),
diff -ruN a/rtl/tq_table_builder.sv b/rtl/tq_table_builder.sv
--- a/rtl/tq_table_builder.sv
+++ b/rtl/tq_table_builder.sv
@@ -10,6 +10,7 @@
   input  logic             start,
   input  logic             flat,
   input  logic [63:0][7:0] weights,
+  input  logic [4:0]       rounding,
   output logic             building,
   output logic             table_write,
   output logic [7:0]       table_address,
@@ -134,7 +135,7 @@
   );
 
   // --------------------------------------------------------------------------
-  // Table write
+  // Table write, with the rounding offset of the list
   // --------------------------------------------------------------------------
 
   always_ff @(posedge clk) begin
@@ -148,7 +149,7 @@
   always_ff @(posedge clk) begin
     if (step_load && capture_valid) begin
       table_address <= word_index - 8'd1;
-      table_data    <= {10'd0, divisor_odd, quotient_odd, divisor_even, quotient_even};
+      table_data    <= {5'd0, flat ? 5'd0 : rounding, divisor_odd, quotient_odd, divisor_even, quotient_even};
     end
   end
 
