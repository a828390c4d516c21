--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -292,7 +292,8 @@
 ====== =========== ====== ======= ================================================
 0      CTRL        RW     0x3     [0] enable, [1] count enable, [2] clear counters
                                   (write 1, reads 0)
-1      STATUS      RO     0x80    [6:0] nodes waiting, [7] idle
+1      STATUS      RO     0x80    [6:0] nodes waiting, [7] idle, no node,
+                                  result or write pending
 2 to 5 CONFLICTS0  RO     0       saturating count of displaced reads in banks
        to 3                       0 to 3
 ====== =========== ====== ======= ================================================
@@ -300,9 +301,16 @@
 Clearing enable lets the node in progress finish and starts no new one. Nodes
 are still accepted into the queue while it has room. Counters count only while
 count enable is set. A write with bit 2 set clears all four counters, and a
-clear and an increment in one cycle leave zero. Idle is set when the node
-queue is empty, no node is in progress and no result is pending in the block.
-Occupancy counts nodes accepted and not yet started, up to 66.
+clear and an increment in one cycle leave zero. Occupancy counts nodes
+accepted and not yet started, up to 66.
+
+Idle is set when the node queue is empty, no node is in progress, no result
+is pending in the block and no accepted ray load or tmax update waits for
+its bank in the pin registers, the channel registers or a write queue. The
+core takes a read in one ``clk`` cycle, and a STATUS read that returns idle
+shows that every write accepted before that cycle has reached the ray-state
+memories by its end, at any ratio of the two clocks. A core reset or a stop
+of ``clk`` after such a read loses none of those writes.
 
 7 Resets
 ========
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -272,6 +272,15 @@
 about. The credits keep a new write out of an entry whose data is still
 needed.
 
+The ray store ORs the valid flags of the two pin registers and the four
+channel registers with the entry count of each bank's queue, 18 flops in
+all, into one signal of writes waiting, and the register block clears idle
+in STATUS while it is high. A write drops out when its bank is granted, and
+the macro writes it on the edge that captures a read taken in the next
+cycle, so an idle read never leaves a write on its way to a bank. The gate
+acts on the STATUS value in the read mux, because bit 7 of the read word
+also carries bit 7 of each conflict counter.
+
 A write waits longest when its pair writes one bank twice and finds that
 bank's four credits held by writes not yet granted, two in the queue and two
 in the channel registers. These are granted from a + 1, and the second
