--- a/rtl/bta_ray_store.v
+++ b/rtl/bta_ray_store.v
@@ -26,6 +26,7 @@
     output [19:0]   accepted_count,
     output [19:0]   accepted_count_next,
     output [19:0]   applied_count,
+    output          writes_waiting,
 
     input           count_enable,
     input           counter_clear,
@@ -261,6 +262,8 @@
     // Banks
     // ------------------------------------------------------------------------
 
+    wire [3:0] queue_waiting;
+
     genvar b;
     genvar field;
     genvar entry;
@@ -415,7 +418,18 @@
             assign read_displaced[b]            = displaced_q;
             assign applied_count[5 * b +: 5]    = applied_q;
             assign conflict_count[32 * b +: 32] = conflict_q;
+            assign queue_waiting[b]             = count_q != 3'd0;
         end
     endgenerate
 
+    // ------------------------------------------------------------------------
+    // Writes waiting
+    // ------------------------------------------------------------------------
+
+    // A write drops out when its bank is granted, and the macro writes it on
+    // the edge that holds the first read value without it.
+    assign writes_waiting = load_valid_q | update_valid_q
+                          | (|channel_load_valid) | (|channel_update_valid)
+                          | (|queue_waiting);
+
 endmodule
--- a/rtl/bta_regs.v
+++ b/rtl/bta_regs.v
@@ -22,6 +22,7 @@
     output         counter_clear,
     input  [6:0]   status_occupancy,
     input          status_idle,
+    input          writes_waiting,
     input  [127:0] conflict_count
 );
 
@@ -132,11 +133,13 @@
     wire access = request_synced & ~core_ack_q;
     wire write  = access & bundle_write_q;
 
+    // Writes on their way to the ray-state macros hold idle low. The gate
+    // stays on the STATUS arm, because bit 7 also carries the counters.
     always @(*) begin
         read_value = 32'd0;
         case (bundle_addr_q)
             ADDR_CTRL:          read_value = {30'd0, count_enable_q, enable_q};
-            ADDR_STATUS:        read_value = {24'd0, status_idle, status_occupancy};
+            ADDR_STATUS:        read_value = {24'd0, status_idle & ~writes_waiting, status_occupancy};
             ADDR_CONFLICTS:     read_value = conflict_count[31:0];
             ADDR_CONFLICTS + 1: read_value = conflict_count[63:32];
             ADDR_CONFLICTS + 2: read_value = conflict_count[95:64];
--- a/rtl/bta.v
+++ b/rtl/bta.v
@@ -94,6 +94,7 @@
     wire         counter_clear;
     wire [6:0]   status_occupancy;
     wire         status_idle;
+    wire         writes_waiting;
     wire [127:0] conflict_count;
 
     bta_regs u_regs (
@@ -113,6 +114,7 @@
         .counter_clear     (counter_clear),
         .status_occupancy  (status_occupancy),
         .status_idle       (status_idle),
+        .writes_waiting    (writes_waiting),
         .conflict_count    (conflict_count)
     );
 
@@ -149,6 +151,7 @@
         .accepted_count      (accepted_count),
         .accepted_count_next (accepted_count_next),
         .applied_count       (applied_count),
+        .writes_waiting      (writes_waiting),
         .count_enable        (ctrl_count_enable),
         .counter_clear       (counter_clear),
         .conflict_count      (conflict_count)
