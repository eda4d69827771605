diff -ruN a/tb/cclm_sync_tb.sv b/tb/cclm_sync_tb.sv
--- a/tb/cclm_sync_tb.sv
+++ b/tb/cclm_sync_tb.sv
@@ -263,6 +263,19 @@
   longint luma_region_first[int];    // acceptance cycle of the first luma block
   int     flush_region = 0;          // first region streamed after the last core reset
   longint chroma_region_end[int];
+  longint desc_region_end[int];      // acceptance cycle of the region's last descriptor
+  int     luma_region_count[int];    // luma blocks accepted
+
+  // ORDERING-ERROR FLAG
+  // EVENTS[1] as the core should hold it. A descriptor offered for a region whose first luma block
+  // has not been offered sets it. When a set meets a clear on its way to the core, the outcome
+  // depends on the serve cycle, and the flag counts as unknown until the next set or clear.
+  bit     order_flag = 1'b0;
+  bit     order_known = 1'b1;
+  bit     order_clear_pending = 1'b0;
+  longint order_set_cycle = -1000;
+  longint order_clear_cycle = -1000;
+  int     order_sets = 0;
 
   // KNOBS
   int  luma_gap = 0;                 // percent of cycles without a new offer
@@ -721,6 +734,7 @@
     int          key;
     int          region;
     bit          waiting;
+    int          order_region;
 
     // first offer out of core reset starts a region, accepted or not
     if (rec_luma_valid && rec_luma_first && cycle >= core_start) begin
@@ -729,17 +743,44 @@
       end
     end
 
+    // held_unstarted looks at the descriptor that waits inside for its region, or with none
+    // waiting at the one offered
+    order_region = -1;
+    if (desc_waiting >= 0 && (!region_started.exists(stim.desc_list[desc_waiting].region) ||
+                              region_started[stim.desc_list[desc_waiting].region] >= cycle)) begin
+      order_region = stim.desc_list[desc_waiting].region;
+    end else if (rec_cdesc_valid && desc_next < stim.desc_list.size()) begin
+      order_region = stim.desc_list[desc_next].region;
+    end
+    if (order_region >= 0 && cycle >= core_start && !region_started.exists(order_region)) begin
+      order_set_cycle = cycle;
+      order_sets++;
+      if (order_clear_pending) begin
+        order_known = 1'b0;
+      end else begin
+        order_flag = 1'b1;
+        order_known = 1'b1;
+      end
+    end
+
     if (rec_luma_valid && rec_luma_ready) begin
       luma = stim.luma_list[luma_next];
       key = luma.region * 256 + int'(luma.beat.y) * 16 + int'(luma.beat.x);
+      // The slot two regions back can be freed while its chroma is still on its way east, but not
+      // before its last descriptor is taken and all its luma is in.
       if (luma.beat.first) begin
         luma_region_first[luma.region] = cycle;
-        if (luma.region - 2 >= flush_region && (!chroma_region_end.exists(luma.region - 2) ||
-                                                chroma_region_end[luma.region - 2] >= cycle)) begin
+        if (luma.region - 2 >= flush_region && (!desc_region_end.exists(luma.region - 2) ||
+                                                !luma_region_count.exists(luma.region - 2) ||
+                                                luma_region_count[luma.region - 2] != 256)) begin
           error($sformatf("first luma block of region %0d accepted while region %0d still holds its slot",
                           luma.region, luma.region - 2));
         end
       end
+      if (!luma_region_count.exists(luma.region)) begin
+        luma_region_count[luma.region] = 0;
+      end
+      luma_region_count[luma.region]++;
       luma_time[key] = cycle;
       luma_region_end[luma.region] = cycle;
       luma_expect.push_back(luma.beat);
@@ -785,6 +826,9 @@
         desc_waiting = desc_next;
       end
       desc_time.push_back(cycle);
+      if (stim.desc_list[desc_next].desc.last) begin
+        desc_region_end[stim.desc_list[desc_next].region] = cycle;
+      end
       desc_next++;
       desc_offer = 1'b0;
       last_progress = cycle;
@@ -1265,17 +1309,47 @@
     waits = ahb_waits[0];
   endtask
 
+  // A write of 1 to EVENTS[1] that reaches the core clears the flag, unless a set comes in the
+  // same cycle or later, as one does in the last cycles of the write.
   task automatic ahb_write_word(input logic [11:0] address, input logic [31:0] data, output int waits);
+    longint start;
+    bit     clear;
+    start = cycle;
+    clear = address == ADDR_EVENTS && data[1] && hresetn && rst_n;
+    order_clear_pending = clear;
     ahb_queue(1'b1, address, data);
     ahb_run();
     waits = ahb_waits[0];
+    if (clear && rst_n) begin
+      order_clear_pending = 1'b0;
+      order_clear_cycle = cycle;
+      if (order_set_cycle >= cycle - 2) begin
+        order_flag = 1'b1;
+        order_known = 1'b1;
+      end else if (order_set_cycle >= start) begin
+        order_known = 1'b0;
+      end else begin
+        order_flag = 1'b0;
+        order_known = 1'b1;
+      end
+    end
+    order_clear_pending = 1'b0;
   endtask
 
   task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                              input string what);
     logic [31:0] data;
     int          waits;
+    longint      start;
+    start = cycle;
     ahb_read(address, data, waits);
+    if (address == ADDR_EVENTS && data != STATUS_IN_RESET) begin
+      if (!order_known || order_set_cycle >= start - 2) begin
+        mask[1] = 1'b0;
+      end else begin
+        value[1] = order_flag;
+      end
+    end
     if ((data & mask) != (value & mask)) begin
       error($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value,
                       mask));
@@ -1296,6 +1370,11 @@
   task automatic expect_irq(input logic level, input string what);
     int count;
     count = 0;
+    if (!order_known && !level) begin
+      $display("%s: irq not checked, EVENTS[1] unknown", what);
+      return;
+    end
+    level = level || order_flag;
     while (irq !== level) begin
       @(posedge hclk);
       count++;
@@ -1307,6 +1386,9 @@
     repeat (IRQ_DELAY_LIMIT) begin
       @(posedge hclk);
       if (irq !== level) begin
+        if (!level && order_flag) begin
+          return;
+        end
         error($sformatf("%s: irq left %0d", what, level));
         return;
       end
@@ -1325,8 +1407,9 @@
     if (ahb_checks_on && !ahb_request && hreadyout !== 1'b1) begin
       error("hreadyout low with no transfer on the bus");
     end
-    if (ahb_checks_on && !irq_enabled && irq !== 1'b0) begin
-      error("irq high while CONFIG[0] was never set");
+    if (ahb_checks_on && !irq_enabled && irq !== 1'b0 && !order_flag && order_known &&
+        cycle - order_set_cycle > 4 * IRQ_DELAY_LIMIT && cycle - order_clear_cycle > 4 * IRQ_DELAY_LIMIT) begin
+      error("irq high while CONFIG[0] was never set and EVENTS[1] is clear");
     end
     if (!hresetn) begin
       hreset_edges++;
@@ -1344,6 +1427,9 @@
     #(clk_period * 0.3);
     rst_n = 1'b0;
     regions_at_reset = regions_done;
+    order_flag = 1'b0;
+    order_known = 1'b1;
+    order_clear_cycle = cycle;
     #(0.05);
     if (rec_luma_ready || rec_cdesc_ready || rec_cdata_ready || dbf_luma_valid || dbf_chroma_valid) begin
       error($sformatf("ports still active just after rst_n fell: ready %b%b%b valid %b%b", rec_luma_ready,
@@ -1573,6 +1659,8 @@
   endtask
 
   // Two regions hold both slots while east is stopped, and the third region's descriptor arrives.
+  // Each region is one 32x32 LM block, whose reads stall behind the stopped east port, because a
+  // region of pass-through blocks is freed at its last grant.
   task automatic case_desc_slots_full();
     int          region, index, luma_index;
     logic [31:0] status;
@@ -1582,8 +1670,8 @@
     chroma_ready_rate = 0;
     luma_hold = region;
     desc_hold = region;
-    stim.add_synthetic_region(0, 1'b0, 0);
-    stim.add_synthetic_region(1, 1'b0, 0);
+    stim.load_case("single");
+    stim.load_case("single");
     index = stim.desc_list.size();
     luma_index = stim.luma_list.size();
     stim.add_synthetic_region(2, 1'b0, 1);
@@ -1595,8 +1683,8 @@
     if (status[1:0] != 2'b11 || status[4] != 1'b0) begin
       error($sformatf("slots full: STATUS 0x%08h, expected both slots valid and nothing held", status));
     end
-    if (status[3:2] == 2'b00 || (status[3:2] & ~status[1:0]) != 2'b00) begin
-      error($sformatf("slots full: STATUS 0x%08h, expected reads_done of the granted region", status));
+    if (status[3:2] != 2'b00) begin
+      error($sformatf("slots full: STATUS 0x%08h, expected no reads_done with the lanes stopped", status));
     end
     at_negedge();
     desc_hold = NEVER;
@@ -2250,7 +2338,7 @@
     ahb_reset_pulse();
     ahb_queue(1'b0, ADDR_EVENTS, 32'h0);
     ahb_run();
-    if (ahb_rdata[0] != 32'h1) begin
+    if ((ahb_rdata[0] & 32'hFFFF_FFFD) != 32'h1 || order_known && ahb_rdata[0][1] != order_flag) begin
       error($sformatf("EVENTS read in the first hclk cycle after AHB reset gave 0x%08h", ahb_rdata[0]));
     end
 
@@ -2317,7 +2405,7 @@
     end
     expect_irq(1'b0, "nothing pending");
 
-    // two regions held in their slots by a stopped east port
+    // two regions of pass-through blocks freed at their last grant, while the east port is stopped
     at_negedge();
     chroma_ready_rate = 0;
     stim.add_synthetic_region(0, 1'b1, 0);
@@ -2327,10 +2415,10 @@
     end
     wait_cycles(40);
     read_status(data);
-    if (data[1:0] != 2'b11 || data[3:2] == 2'b00 || (data[3:2] & ~data[1:0]) != 2'b00 || data[15:4] != 12'h0) begin
-      error($sformatf("STATUS 0x%08h with two regions held by east", data));
+    if (data[3:0] != 4'h0 || data[15:8] != 8'd2 || chroma_next == stim.chroma_list.size()) begin
+      error($sformatf("STATUS 0x%08h with two regions stopped at east, expected both freed", data));
     end
-    expect_read(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS before any region is freed");
+    expect_read(ADDR_EVENTS, 32'h1, 32'h1, "EVENTS with both regions freed ahead of their chroma");
     set_backpressure(0, 100, 100);
     wait_idle("two regions");
     expect_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0200, "STATUS after two regions");
@@ -2466,14 +2554,17 @@
     expect_irq(1'b0, "CONFIG cleared after the cuts");
   endtask
 
-  // The last east beat of a region is held and released a swept number of cycles after the hclk
-  // edge that starts an AHB transfer, which moves the free across the cycle in which the transfer
-  // reaches the core. A STATUS read and an EVENTS write started from the same edge reach the core
+  // The only descriptor of a region is held and released a swept number of cycles after the hclk
+  // edge that starts an AHB transfer, which moves the free at its grant across the cycle in which
+  // the transfer reaches the core. A STATUS read and an EVENTS write started from the same edge reach the core
   // in the same cycle, so the read sweep tells from the freed count whether that cycle came after
-  // the free. Where it did not, the write of one must leave region_done set.
+  // the free. Where it did not, the write of one must leave region_done set. The slot is freed in
+  // the first cycle in which STATUS shows its reads_done, and a read served in the free cycle
+  // returns the state before it, so exactly one offset, the one after those that saw the free,
+  // reads the slot still valid with reads_done set. A free one cycle late shows it at two.
   localparam int RACE_OFFSETS = 16;
 
-  task automatic race_trial(input bit write, input int offset, output bit outcome);
+  task automatic race_trial(input bit write, input int offset, output bit outcome, output logic [31:0] status);
     logic [31:0] status_before;
     logic [31:0] data;
     int          waits;
@@ -2481,9 +2572,8 @@
 
     at_negedge();
     stim.add_synthetic_region(0, 1'b1, 0);
-    east_gate = stim.chroma_list.size() - 1;
-    east_release = NEVER;
-    while (luma_next < stim.luma_list.size() || chroma_next < east_gate || luma_expect.size() != 0) begin
+    desc_limit = stim.desc_list.size() - 1;
+    while (luma_next < stim.luma_list.size() || luma_expect.size() != 0) begin
       @(posedge clk);
     end
     wait_cycles(20);
@@ -2491,7 +2581,15 @@
 
     @(posedge hclk);
     base = cycle;
-    east_release = base + offset;
+    fork
+      begin
+        while (cycle < base + offset) begin
+          @(posedge clk);
+        end
+        at_negedge();
+        desc_limit = NEVER;
+      end
+    join_none
     if (write) begin
       ahb_write_word(ADDR_EVENTS, 32'h1, waits);
     end else begin
@@ -2501,7 +2599,6 @@
       @(posedge clk);
     end
     wait_cycles(20);
-    east_gate = NEVER;
 
     if (write) begin
       ahb_read(ADDR_EVENTS, data, waits);
@@ -2510,26 +2607,38 @@
     end else begin
       outcome = data[15:8] != status_before[15:8];
     end
+    status = data;
   endtask
 
   task automatic case_events_race();
-    bit seen[RACE_OFFSETS];
-    bit kept[RACE_OFFSETS];
-    int seen_count;
+    bit          seen[RACE_OFFSETS];
+    bit          kept[RACE_OFFSETS];
+    bit          reads_done_seen[RACE_OFFSETS];
+    logic [31:0] status;
+    int          seen_count, reads_done_count, reads_done_offset;
+    string       reads_done_note;
 
     write_reg(ADDR_EVENTS, 32'h1);
     expect_read(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS before the race sweep");
     seen_count = 0;
+    reads_done_count = 0;
+    reads_done_offset = -1;
     for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
-      race_trial(1'b0, offset, seen[offset]);
+      race_trial(1'b0, offset, seen[offset], status);
       seen_count += seen[offset];
+      reads_done_seen[offset] = !seen[offset] && (status[1:0] & status[3:2]) != 2'b00;
+      if (reads_done_seen[offset]) begin
+        reads_done_count++;
+        reads_done_offset = offset;
+      end
     end
     for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
-      race_trial(1'b1, offset, kept[offset]);
+      race_trial(1'b1, offset, kept[offset], status);
     end
     for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
-      $display("race offset %0d: STATUS read %s the free, region_done %0d after the write of one", offset,
-               seen[offset] ? "saw" : "came before", kept[offset]);
+      reads_done_note = reads_done_seen[offset] ? " with reads_done set" : "";
+      $display("race offset %0d: STATUS read %s the free%s, region_done %0d after the write of one", offset,
+               seen[offset] ? "saw" : "came before", reads_done_note, kept[offset]);
       if (kept[offset] == seen[offset]) begin
         error($sformatf("EVENTS write of one with the free released %0d cycles after its hclk edge: region_done %0d",
                         offset, kept[offset]));
@@ -2538,6 +2647,10 @@
     if (seen_count == 0 || seen_count == RACE_OFFSETS) begin
       error("the race sweep did not cross the cycle in which the transfer reaches the core");
     end
+    if (reads_done_count != 1 || reads_done_offset < 1 || !seen[reads_done_offset - 1]) begin
+      error($sformatf("the STATUS read saw the slot valid with reads_done at %0d offsets, the last %0d, expected one, next to those that saw the free",
+                      reads_done_count, reads_done_offset));
+    end
   endtask
 
   // A STATUS read and the first offer of a new region start a swept number of cycles apart, from
@@ -2665,8 +2778,8 @@
   // Two regions of one LM block each are followed by a region of one pass-through block, whose start
   // is swept over the cycles around the last east beat of the second region. The reads of the first
   // region are still running at the grant of the second, and at one offset the end of the second
-  // region's reads meets the grant of the third. With the third region held at east, STATUS must show
-  // reads_done for its slot alone.
+  // region's reads meets the grant of the third. Each region is freed at its reads_done event, so
+  // with the third region held at east, STATUS must show every slot free.
   localparam int MEET_FIRST = -16;
   localparam int MEET_OFFSETS = 12;
 
@@ -2701,7 +2814,7 @@
       end
       wait_cycles(40);
       read_status(status);
-      if (status[1:0] != 2'b01 && status[1:0] != 2'b10 || status[3:2] != status[1:0]) begin
+      if (status[3:0] != 4'h0) begin
         error($sformatf("one-block region started %0d cycles from the last east beat of the region before it: STATUS 0x%08h",
                         offset, status));
       end
@@ -2852,6 +2965,353 @@
     case_idle_free();
   endtask
 
+  // RESPIN: FREE AT THE LAST CCLM READ
+  // The top-left region of the trailing case ends with an 8x8 LM block and two pass-through blocks.
+  // The last beat of the LM block is held at the east port, and the last descriptor at the west
+  // port until the bottom-left region waits at rec_luma for the slot. Once that descriptor is
+  // granted the region's reads are done while the LM quad and both pass-through blocks are still in
+  // flight. The slot must be freed then, and the waiting region must take it at once.
+  localparam int EARLY_FREE_LIMIT = 40;   // cycles from the last descriptor's release to the new region
+  task automatic case_early_free();
+    int          region, first_desc, blocks, gate, freed;
+    logic [31:0] status;
+    longint      start;
+
+    read_status(status);
+    freed = status[15:8];
+    at_negedge();
+    region = stim.regions_loaded;
+    gate = stim.chroma_list.size();
+    first_desc = stim.desc_list.size();
+    stim.load_case("trailing");
+    blocks = 0;
+    while (blocks < 5) begin
+      blocks += stim.chroma_list[gate].first;
+      gate++;
+    end
+    gate -= 2;
+    if (stim.desc_list[first_desc + 3].desc.mode == MODE_OTHER || !stim.desc_list[first_desc + 5].desc.last) begin
+      error("early free: the trailing case no longer ends its first region with LM, other, other");
+    end
+    east_gate = gate;
+    east_release = NEVER;
+    desc_limit = first_desc + 5;
+
+    start = cycle;
+    while (!region_started.exists(region + 2) && cycle - start < 20000) begin
+      @(posedge clk);
+    end
+    wait_cycles(50);
+    read_status(status);
+    if (!region_started.exists(region + 2) || luma_region_first.exists(region + 2) || chroma_next != gate ||
+        status[15:8] != 8'(freed)) begin
+      error($sformatf("early free: STATUS 0x%08h, expected region %0d waiting for the slot and east held at beat %0d",
+                      status, region + 2, gate));
+    end
+
+    at_negedge();
+    desc_limit = NEVER;
+    start = cycle;
+    while (!luma_region_first.exists(region + 2) && cycle - start < EARLY_FREE_LIMIT) begin
+      @(posedge clk);
+    end
+    if (!luma_region_first.exists(region + 2)) begin
+      error($sformatf("early free: region %0d did not take the slot within %0d cycles of the last descriptor",
+                      region + 2, EARLY_FREE_LIMIT));
+    end else if (chroma_next != gate || blocks_done > first_desc + 3) begin
+      error($sformatf("early free: region %0d took the slot only after the held beats left east", region + 2));
+    end else begin
+      $display("early free: region %0d took the slot %0d cycles after the last descriptor's release, %0d blocks of region %0d in flight",
+               region + 2, luma_region_first[region + 2] - start, first_desc + 6 - blocks_done, region);
+    end
+    read_status(status);
+    if (status[15:8] != 8'(freed + 1) || chroma_next != gate) begin
+      error($sformatf("early free: STATUS 0x%08h with east held at beat %0d of %0d, expected %0d regions freed",
+                      status, chroma_next, gate, freed + 1));
+    end
+
+    at_negedge();
+    east_gate = NEVER;
+    wait_idle("slot freed at the last CCLM read");
+  endtask
+
+  // RESPIN: ORDERING-ERROR FLAG
+  // A descriptor held because its region has not started sets EVENTS[1], which stays set, drives
+  // irq with CONFIG[0] low and clears on a write of 1 to EVENTS[1] alone.
+  task automatic hold_unstarted(output int region, output int index);
+    region = stim.regions_loaded;
+    index = stim.desc_list.size();
+    at_negedge();
+    luma_hold = region;
+    desc_hold = region;
+    stim.add_synthetic_region(0, 1'b1, 1);
+    while (luma_next < stim.luma_list.size() && stim.luma_list[luma_next].region < region || desc_next < index ||
+           blocks_done < index) begin
+      @(posedge clk);
+    end
+    at_negedge();
+    desc_hold = NEVER;
+    wait_cycles(30);
+  endtask
+
+  task automatic expect_order_flag(input logic value, input string what);
+    logic [31:0] data;
+    int          waits;
+    ahb_read(ADDR_EVENTS, data, waits);
+    if (data[31:2] != 30'd0 || data[1] !== value) begin
+      error($sformatf("%s: EVENTS 0x%08h, expected EVENTS[1] = %0d", what, data, value));
+    end
+    order_flag = value;
+    order_known = 1'b1;
+  endtask
+
+  task automatic case_order_flag();
+    int          region, index, waits, transfers;
+    logic [31:0] status;
+
+    write_reg(ADDR_CONFIG, 32'h0);
+    write_reg(ADDR_EVENTS, 32'h3);
+    expect_order_flag(1'b0, "before the case");
+    expect_irq(1'b0, "nothing pending");
+
+    // set by a descriptor of a region not started
+    hold_unstarted(region, index);
+    read_status(status);
+    if (status[4] != 1'b1 || desc_next != index + 1) begin
+      error($sformatf("order flag: STATUS 0x%08h, descriptor of the unstarted region not held inside", status));
+    end
+    expect_order_flag(1'b1, "descriptor held unstarted");
+    expect_irq(1'b1, "EVENTS[1] with CONFIG[0] low");
+
+    // a clear served while held_unstarted is set: the set wins
+    write_reg(ADDR_EVENTS, 32'h2);
+    expect_order_flag(1'b1, "clear in the cycles of a set");
+
+    // sticky once the region starts and the next descriptor is taken
+    at_negedge();
+    luma_hold = NEVER;
+    wait (desc_next > index + 1);
+    wait_cycles(20);
+    read_status(status);
+    if (status[4] != 1'b0) begin
+      error($sformatf("order flag: STATUS 0x%08h still shows held_unstarted", status));
+    end
+    expect_order_flag(1'b1, "after the descriptor is taken");
+    write_reg(ADDR_EVENTS, 32'h1);
+    expect_order_flag(1'b1, "after a write of 1 to EVENTS[0]");
+    expect_irq(1'b1, "EVENTS[1] kept by a write to EVENTS[0]");
+    write_reg(ADDR_EVENTS, 32'h2);
+    expect_order_flag(1'b0, "after a write of 1 to EVENTS[1]");
+    expect_irq(1'b0, "EVENTS[1] cleared");
+    wait_idle("ordering-error flag");
+
+    // AHB reset alone in mid-traffic: the core keeps the flag and irq returns after the reset
+    hold_unstarted(region, index);
+    expect_order_flag(1'b1, "set again before the AHB reset");
+    at_negedge();
+    luma_hold = NEVER;
+    set_backpressure(10, 80, 80);
+    stim.add_synthetic_tile(3, 1, 1);
+    wait (chroma_next > stim.chroma_list.size() - 400);
+    transfers = luma_beats_checked + chroma_beats_checked;
+    @(posedge hclk);
+    #(0.3);
+    hresetn = 1'b0;
+    repeat (4) @(posedge hclk);
+    if (irq !== 1'b0) begin
+      error("order flag: irq high in AHB reset");
+    end
+    ahb_write_word(ADDR_EVENTS, 32'h2, waits);
+    @(posedge hclk);
+    #(0.2);
+    hresetn = 1'b1;
+    if (luma_beats_checked + chroma_beats_checked == transfers) begin
+      error("order flag: traffic stopped during the AHB reset");
+    end
+    expect_irq(1'b1, "EVENTS[1] kept over AHB reset");
+    expect_order_flag(1'b1, "after the AHB reset and a write in it");
+    wait_idle("ordering-error flag over an AHB reset");
+
+    // core reset alone in mid-traffic: the flag clears
+    set_backpressure(10, 80, 80);
+    stim.add_synthetic_tile(3, 1, 2);
+    wait (chroma_next > stim.chroma_list.size() - 400);
+    expect_order_flag(1'b1, "before the core reset");
+    core_reset_pulse_start();
+    repeat (4) @(posedge hclk);
+    ahb_read(ADDR_EVENTS, status, waits);
+    if (waits != 0 || status != STATUS_IN_RESET) begin
+      error($sformatf("order flag: EVENTS in core reset 0x%08h after %0d wait states", status, waits));
+    end
+    at_negedge();
+    flush_streams();
+    core_reset_release();
+    ahb_read(ADDR_EVENTS, status, waits);
+    if (status != STATUS_IN_RESET && status[1] != 1'b0) begin
+      error($sformatf("order flag: EVENTS 0x%08h in the first access after the core reset", status));
+    end
+    expect_order_flag(1'b0, "after the core reset");
+    expect_irq(1'b0, "EVENTS[1] cleared by the core reset");
+    set_backpressure(0, 100, 100);
+    stim.add_synthetic_region(0, 1'b1, 3);
+    wait_idle("traffic after the core reset");
+  endtask
+
+  // The descriptor of a region is first offered one cycle before the region's first luma block,
+  // then in the same cycle. Both are taken at their first offer, but only the early one is an
+  // ordering error.
+  task automatic case_order_with_luma();
+    int region, index;
+
+    write_reg(ADDR_CONFIG, 32'h0);
+    for (int lead = 1; lead >= 0; lead--) begin
+      write_reg(ADDR_EVENTS, 32'h3);
+      expect_order_flag(1'b0, $sformatf("descriptor %0d cycles ahead of its luma, before the offers", lead));
+      region = stim.regions_loaded;
+      index = stim.desc_list.size();
+      at_negedge();
+      luma_hold = region;
+      desc_hold = region;
+      stim.add_synthetic_region(1, 1'b1, 2);
+      while (luma_next < stim.luma_list.size() && stim.luma_list[luma_next].region < region || desc_next < index ||
+             blocks_done < index) begin
+        @(posedge clk);
+      end
+      wait_cycles(10);
+
+      at_negedge();
+      desc_hold = NEVER;
+      if (lead > 0) begin
+        wait_cycles(lead);
+        at_negedge();
+      end
+      luma_hold = NEVER;
+      while (desc_next <= index || !region_started.exists(region)) begin
+        @(posedge clk);
+      end
+      wait_cycles(1);
+      if (!desc_offered.exists(index) || desc_offered[index] != region_started[region] - lead) begin
+        error($sformatf("order flag: descriptor offered in cycle %0d, its region's first luma block in cycle %0d, expected %0d apart",
+                        desc_offered.exists(index) ? desc_offered[index] : -1,
+                        region_started.exists(region) ? region_started[region] : -1, lead));
+      end else if (desc_time[index] != desc_offered[index]) begin
+        error($sformatf("order flag: descriptor %0d cycles ahead of its luma accepted in cycle %0d, first luma offer in cycle %0d",
+                        lead, desc_time[index], region_started[region]));
+      end
+      wait_cycles(10);
+      expect_order_flag(lead > 0, $sformatf("descriptor first offered %0d cycles ahead of its region's first luma block",
+                                            lead));
+      expect_irq(lead > 0, $sformatf("EVENTS[1] after a descriptor %0d cycles ahead of its luma", lead));
+      wait_idle($sformatf("descriptor %0d cycles ahead of its luma", lead));
+    end
+  endtask
+
+  // A descriptor offered one cycle before its region's first luma block holds held_unstarted for
+  // exactly one cycle. Its release is swept over the cycles after the hclk edge that starts an AHB
+  // transfer, with hclk locked to clk. A STATUS read sweep finds the one offset at which that cycle
+  // is the one in which the transfer reaches the core. From that offset on, a write of 1 to
+  // EVENTS[1] must leave the flag set, and before it the write must clear it.
+  localparam int ORDER_RACE_OFFSETS = 12;
+
+  task automatic order_race_trial(input bit write, input int offset, output bit outcome);
+    int          region, index, waits;
+    logic [31:0] data;
+    longint      base;
+
+    region = stim.regions_loaded;
+    index = stim.desc_list.size();
+    at_negedge();
+    luma_hold = region;
+    desc_hold = region;
+    stim.add_synthetic_region(0, 1'b1, 0);
+    wait_cycles(20);
+
+    @(posedge hclk);
+    base = cycle;
+    fork
+      begin
+        while (cycle < base + offset) begin
+          @(posedge clk);
+        end
+        at_negedge();
+        desc_hold = NEVER;
+        @(posedge clk);
+        at_negedge();
+        luma_hold = NEVER;
+      end
+    join_none
+    if (write) begin
+      ahb_write_word(ADDR_EVENTS, 32'h2, waits);
+    end else begin
+      ahb_read(ADDR_STATUS, data, waits);
+    end
+    while (!streams_idle()) begin
+      @(posedge clk);
+    end
+    wait_cycles(20);
+    if (!region_started.exists(region) || !desc_offered.exists(index) ||
+        desc_offered[index] != region_started[region] - 1) begin
+      error($sformatf("set against clear at offset %0d: descriptor not offered one cycle before its region's first luma block",
+                      offset));
+    end
+
+    if (write) begin
+      ahb_read(ADDR_EVENTS, data, waits);
+      outcome = data[1];
+    end else begin
+      outcome = data[4];
+    end
+    write_reg(ADDR_EVENTS, 32'h2);
+  endtask
+
+  task automatic case_order_race();
+    bit seen[ORDER_RACE_OFFSETS];
+    bit kept[ORDER_RACE_OFFSETS];
+    int seen_count, first_seen;
+
+    write_reg(ADDR_CONFIG, 32'h0);
+    write_reg(ADDR_EVENTS, 32'h3);
+    expect_order_flag(1'b0, "before the set against clear sweep");
+    hclk_locked = 1'b1;
+    repeat (4) @(posedge hclk);
+    seen_count = 0;
+    first_seen = -1;
+    for (int offset = 0; offset < ORDER_RACE_OFFSETS; offset++) begin
+      order_race_trial(1'b0, offset, seen[offset]);
+      seen_count += seen[offset];
+      if (seen[offset] && first_seen < 0) begin
+        first_seen = offset;
+      end
+    end
+    for (int offset = 0; offset < ORDER_RACE_OFFSETS; offset++) begin
+      order_race_trial(1'b1, offset, kept[offset]);
+    end
+    hclk_locked = 1'b0;
+    repeat (4) @(posedge hclk);
+
+    if (seen_count != 1 || first_seen < 1) begin
+      error($sformatf("set against clear: the STATUS read saw held_unstarted at %0d offsets, the first %0d, expected one after offset 0",
+                      seen_count, first_seen));
+    end
+    for (int offset = 0; offset < ORDER_RACE_OFFSETS; offset++) begin
+      $display("order race offset %0d: STATUS read %s held_unstarted, EVENTS[1] %0d after the write of one", offset,
+               seen[offset] ? "saw" : "missed", kept[offset]);
+      if (first_seen >= 0 && kept[offset] != (offset >= first_seen)) begin
+        error($sformatf("EVENTS[1] write of one with the set released %0d cycles after its hclk edge: EVENTS[1] %0d",
+                        offset, kept[offset]));
+      end
+    end
+    wait_idle("set against clear of EVENTS[1]");
+  endtask
+
+  task automatic test_respin();
+    case_early_free();
+    case_order_with_luma();
+    case_order_race();
+    case_order_flag();
+    $display("order flag: set in %0d cycles by a descriptor held unstarted", order_sets);
+  endtask
+
   // MAIN
   initial begin
     int timeout_us;
@@ -2886,6 +3346,7 @@
       "order_violation": test_order_violation();
       "review": test_review();
       "protocol": test_protocol();
+      "respin": test_respin();
       "resets": begin
         irq_enabled = 1'b1;
         test_resets();
