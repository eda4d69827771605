diff -ruN a/rtl/cclm_scoreboard.sv b/rtl/cclm_scoreboard.sv
--- a/rtl/cclm_scoreboard.sv
+++ b/rtl/cclm_scoreboard.sv
@@ -37,8 +37,6 @@
   // SLOTS
   output slot_info_t [SLOTS-1:0] slot_info,
   output logic [SLOTS-1:0]       slot_free,        // registered pulse
-  input  logic                   east_done,
-  input  logic                   east_done_slot,
   input  logic                   reads_done,
   input  logic                   reads_done_slot,
 
@@ -84,7 +82,6 @@
   logic [SLOTS-1:0]        free_pending;
   logic [SLOTS-1:0]        luma_complete;
   logic [SLOTS-1:0]        alloc_hit;
-  logic [SLOTS-1:0]        east_hit;
   logic [SLOTS-1:0]        reads_hit;
   logic                    alloc_slot_next;
   logic [1:0]              new_wr_sel;
@@ -92,7 +89,6 @@
 
   for (genvar s = 0; s < SLOTS; s++) begin : g_slot_events
     assign alloc_hit[s] = alloc && alloc_slot == 1'(s);
-    assign east_hit[s] = east_done && east_done_slot == 1'(s);
     assign reads_hit[s] = reads_done && reads_done_slot == 1'(s);
     assign slot_valid_next[s] = alloc_hit[s] || (slot_valid[s] && !slot_free[s]);
   end
@@ -115,10 +111,11 @@
     end
   end
 
-  // A slot is freed after its last quad leaves east, but only once its region's
-  // luma is complete and it is the older slot. Chroma of a region without CCLM
-  // blocks can finish before its luma, and late blocks would otherwise be
-  // counted into the next region of the slot.
+  // A slot is freed at its reads_done event, but only once its region's luma is
+  // complete and it is the older slot. Chroma of a region without CCLM blocks
+  // can finish before its luma, and late blocks would otherwise be counted into
+  // the next region of the slot. Beats of the region can still be on their way
+  // east, and carry every field they need from their grant.
   always_ff @(posedge clk) begin
     if (rst) begin
       slot_valid <= '0;
@@ -134,9 +131,9 @@
     end else begin
       slot_valid <= slot_valid_next;
       for (int s = 0; s < SLOTS; s++) begin
-        free_pending[s] <= (free_pending[s] || east_hit[s]) && !slot_free[s];
+        free_pending[s] <= (free_pending[s] || reads_hit[s]) && !slot_free[s];
         luma_complete[s] <= (&done[s]) && !slot_free[s];
-        slot_free[s] <= (free_pending[s] || east_hit[s]) && luma_complete[s] && oldest == 1'(s) && !slot_free[s];
+        slot_free[s] <= (free_pending[s] || reads_hit[s]) && luma_complete[s] && oldest == 1'(s) && !slot_free[s];
       end
       if (|slot_free) begin
         oldest <= !oldest;
diff -ruN a/rtl/cclm_sync.sv b/rtl/cclm_sync.sv
--- a/rtl/cclm_sync.sv
+++ b/rtl/cclm_sync.sv
@@ -188,7 +188,7 @@
   logic                   grant_ready;
   slot_info_t [SLOTS-1:0] slot_info;
   logic [SLOTS-1:0]       slot_free;
-  logic                   east_done;
+  logic                   east_done;            // base free event, unread since slots free at reads_done
   logic                   east_done_slot;
   logic                   reads_done;
   logic                   reads_done_slot;
@@ -234,8 +234,6 @@
     .grant_ready      (grant_ready),
     .slot_info        (slot_info),
     .slot_free        (slot_free),
-    .east_done        (east_done),
-    .east_done_slot   (east_done_slot),
     .reads_done       (reads_done),
     .reads_done_slot  (reads_done_slot),
     .slot_reads_done  (slot_reads_done),
