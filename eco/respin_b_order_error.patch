diff -ruN a/rtl/cclm_cdc.sv b/rtl/cclm_cdc.sv
--- a/rtl/cclm_cdc.sv
+++ b/rtl/cclm_cdc.sv
@@ -6,7 +6,7 @@
   input  logic        req_valid,
   input  logic        req_write,
   input  logic [1:0]  req_addr,
-  input  logic        req_data,
+  input  logic [1:0]  req_data,
   output logic        req_done,
   output logic [15:0] rsp_data,          // core domain, held data carries no reset
   output logic        core_reset,        // core in reset, in hclk
@@ -38,6 +38,7 @@
   logic       held_write;                // held data carries no reset
   logic [1:0] held_addr;
   logic       held_data;
+  logic       held_order_clear;          // EVENTS[1] of a host write, no reset
 
   assign idle = !request && !acknowledge_h && !core_reset;
   assign start_resend = idle && resend_pending;
@@ -74,7 +75,14 @@
     end else if (start_host) begin
       held_write <= req_write;
       held_addr <= req_addr;
-      held_data <= req_data;
+      held_data <= req_data[0];
+    end
+  end
+
+  // A resend carries CONFIG alone, so it leaves this bit as it is.
+  always_ff @(posedge hclk) begin
+    if (start_host) begin
+      held_order_clear <= req_data[1];
     end
   end
 
@@ -86,6 +94,7 @@
   logic        serve;
   logic        config_core;
   logic        region_done;
+  logic        order_error;
   logic        irq_core;
 
   cdc_sync u_request_sync (
@@ -106,11 +115,12 @@
   end
 
   // CORE REGISTERS
-  // A region freed in the cycle of a clear sets the event again.
+  // A region freed or a descriptor held unstarted in the cycle of a clear sets its event again.
   always_ff @(posedge clk) begin
     if (rst) begin
       config_core <= 1'b0;
       region_done <= 1'b0;
+      order_error <= 1'b0;
       irq_core <= 1'b0;
     end else begin
       if (serve && held_write && held_addr == ADDR_CONFIG) begin
@@ -121,7 +131,12 @@
       end else if (serve && held_write && held_addr == ADDR_EVENTS && held_data) begin
         region_done <= 1'b0;
       end
-      irq_core <= region_done && config_core;
+      if (held_unstarted) begin
+        order_error <= 1'b1;
+      end else if (serve && held_write && held_addr == ADDR_EVENTS && held_order_clear) begin
+        order_error <= 1'b0;
+      end
+      irq_core <= (region_done && config_core) || order_error;
     end
   end
 
@@ -130,7 +145,7 @@
       if (held_addr == ADDR_STATUS) begin
         rsp_data <= {regions_freed, 3'b000, held_unstarted, slot_reads_done, slot_valid};
       end else begin
-        rsp_data <= {15'd0, region_done};
+        rsp_data <= {14'd0, order_error, region_done};
       end
     end
   end
diff -ruN a/rtl/cclm_regs.sv b/rtl/cclm_regs.sv
--- a/rtl/cclm_regs.sv
+++ b/rtl/cclm_regs.sv
@@ -19,7 +19,7 @@
   output logic        req_valid,         // held until req_done, or dropped when the core is in reset
   output logic        req_write,
   output logic [1:0]  req_addr,          // word address of CONFIG, STATUS or EVENTS
-  output logic        req_data,
+  output logic [1:0]  req_data,
   input  logic        req_done,
   input  logic [15:0] rsp_data,
   input  logic        core_reset,        // core in reset, synchronized
@@ -141,7 +141,7 @@
     end
   end
 
-  assign req_data = hwdata[0];
+  assign req_data = hwdata[1:0];
 
   // READ DATA
   // A CONFIG read right behind a CONFIG write that did not wait takes the new value from hwdata.
diff -ruN a/rtl/cclm_sync.sv b/rtl/cclm_sync.sv
--- a/rtl/cclm_sync.sv
+++ b/rtl/cclm_sync.sv
@@ -282,7 +282,7 @@
   logic        req_valid;
   logic        req_write;
   logic [1:0]  req_addr;
-  logic        req_data;
+  logic [1:0]  req_data;
   logic        req_done;
   logic [15:0] rsp_data;
   logic        core_reset;
