--- a/rtl/tq_list_registers.sv
+++ b/rtl/tq_list_registers.sv
@@ -23,6 +23,7 @@
   logic acknowledge_sync;
   logic ready_sync;
   logic error;
+  logic address_error;
   logic reload;
   logic reload_now;
   logic busy;
@@ -30,10 +31,13 @@
   logic commit_address;
   logic status_address;
   logic rounding_address;
+  logic unused_address;
   logic list_write;
   logic rounding_write;
   logic commit_write;
   logic status_clear;
+  logic address_refused;
+  logic address_clear;
   logic cancel;
 
   tq_sync #(
@@ -52,20 +56,25 @@
   assign commit_address = access_address == REG_COMMIT;
   assign status_address = access_address == REG_STATUS;
   assign rounding_address = access_address == REG_ROUND;
+  assign unused_address = !list_address && !commit_address && !status_address && !rounding_address;
 
   // The shadow stays untouched from the request until the acknowledge has
   // fallen again, and until its reload after a ring reset.
   assign busy = commit_request || acknowledge_sync || reload;
 
-  // The rounding offset is refused as a list entry is, but 0 is legal
+  // The rounding offset is refused as a list entry is, but 0 is legal. A
+  // write to an address without a register is refused whatever the state.
   assign access_refused = access_write
                           && (((list_address || commit_address || rounding_address) && (busy || !ready_sync))
-                              || (list_address && access_data == 8'd0));
+                              || (list_address && access_data == 8'd0)
+                              || unused_address);
 
   assign list_write   = access && access_write && list_address && !access_refused;
   assign commit_write = access && access_write && commit_address && !access_refused;
   assign rounding_write = access && access_write && rounding_address && !access_refused;
   assign status_clear = access && access_write && status_address && access_data[1];
+  assign address_refused = access && access_write && unused_address;
+  assign address_clear = access && access_write && status_address && access_data[3];
 
   // A clk reset drops tables_ready, which cancels a commit still pending
   assign cancel = commit_request && !ready_sync;
@@ -74,7 +83,7 @@
     if (list_address) begin
       read_data = shadow[access_address[5:0]];
     end else if (status_address) begin
-      read_data = {5'd0, ready_sync, error, commit_request};
+      read_data = {4'd0, address_error, ready_sync, error, commit_request};
     end else if (rounding_address) begin
       read_data = {3'd0, shadow_rounding};
     end else begin
@@ -110,6 +119,17 @@
     end
   end
 
+  // Address error, sticky until a status write clears it
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      address_error <= 1'b0;
+    end else if (address_refused) begin
+      address_error <= 1'b1;
+    end else if (address_clear) begin
+      address_error <= 1'b0;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Shadow list
   // --------------------------------------------------------------------------
