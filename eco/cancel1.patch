diff -ru a/rtl/evr_balancer.sv b/rtl/evr_balancer.sv
--- a/rtl/evr_balancer.sv	2026-12-22 16:39:16.574767246 +0000
+++ b/rtl/evr_balancer.sv	2026-12-22 16:39:16.772635660 +0000
@@ -18,11 +18,6 @@
   output logic            cancel0,
   input  logic [7:0]      ack_clear,        // ACK_STATE write in C0
 
-  // C1
-  input  logic            c1_remap_write,
-  input  logic [7:0]      c1_region,
-  output logic            cancel1,
-
   // C2
   input  logic            c2_taken,
   input  logic            hot_movable,      // the hot region exists and no host write blocked it
@@ -125,11 +120,10 @@
   // A remap write to the pending region cancels the move. A write that passed C0 before the barrier ahead of it
   // had its hot region is checked when that region is known.
   assign own_cancel0 = c0_remap_write && pending && known && move_valid && c0_region == move_region;
-  assign cancel1 = advance && c2_taken && hot_movable && c1_remap_write && c1_region == hot_region;
-  assign fill_cancel0 = advance && c2_taken && hot_movable && c0_remap_write && c0_region == hot_region && !cancel1;
+  assign fill_cancel0 = advance && c2_taken && hot_movable && c0_remap_write && c0_region == hot_region;
   assign cancel0 = own_cancel0 || fill_cancel0;
 
-  assign pending_after = pending && !release_ready && !release_empty && !cancel0 && !cancel1;
+  assign pending_after = pending && !release_ready && !release_empty && !cancel0;
   assign take = c0_barrier && balance_enable && !pending_after;
   assign skip = c0_barrier && balance_enable && pending_after;
 
@@ -143,7 +137,7 @@
       known <= 1'b0;
       move_valid <= 1'b0;
     end else begin
-      if ((advance && (release_ready || cancel0 || cancel1)) || release_empty) begin
+      if ((advance && (release_ready || cancel0)) || release_empty) begin
         pending <= 1'b0;
       end
       if (advance && c2_taken) begin
diff -ru a/rtl/evr_core.sv b/rtl/evr_core.sv
--- a/rtl/evr_core.sv	2026-12-22 16:39:16.575240694 +0000
+++ b/rtl/evr_core.sv	2026-12-22 17:07:06.114870702 +0000
@@ -144,7 +144,6 @@
   logic       snapshot_take;
   logic       snapshot_skip;
   logic       cancel0;
-  logic       cancel1;
 
   logic        remap_men;
   logic        remap_wen;
@@ -212,7 +211,6 @@
     if (is_command(c1, OP_RECORD_WRITE)) begin
       c1_out.word = record_code;
     end
-    c1_out.cancelled = c1.cancelled || cancel1;
   end
 
   logic [7:0] c1_region;
@@ -540,9 +538,6 @@
     .take             (snapshot_take),
     .skip             (snapshot_skip),
     .cancel0          (cancel0),
-    .c1_remap_write   (is_command(c1, OP_REMAP_WRITE)),
-    .c1_region        (c1.operand[7:0]),
-    .cancel1          (cancel1),
     .c2_taken         (c2_barrier && c2.taken),
     .hot_movable      (hot_movable),
     .hot_region       (hot_region),
