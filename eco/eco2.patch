--- a/rtl/reg_bridge.sv
+++ b/rtl/reg_bridge.sv
@@ -74,6 +74,7 @@
   logic [31:0] overflows;
   logic [31:0] rebuilds;
   logic [31:0] stalls;
+  logic        stalls_full;
 
   // Send the reset flag to the APB side
   // The flop is kept apart from any copy of the reset elsewhere, so that the synchroniser has one source.
@@ -151,7 +152,18 @@
       drop_ids <= drop_ids + 32'(drop_ids_event);
       overflows <= overflows + 32'(overflow_event);
       rebuilds <= rebuilds + 32'(rebuild_event);
-      stalls <= stalls + 32'(stall_event);
+      stalls <= stalls + 32'(stall_event && !stalls_full);
+    end
+  end
+
+  // Hold STALLS at its top
+  // The flag is set at the edge at which the count reaches all ones, so the
+  // compare feeds only the flag and the increment is gated by the flag alone.
+  always_ff @(posedge clk) begin
+    if (rst || clear) begin
+      stalls_full <= 1'b0;
+    end else if (stall_event && stalls == 32'hFFFF_FFFE) begin
+      stalls_full <= 1'b1;
     end
   end
 
@@ -170,7 +182,7 @@
   always_comb begin
     case (bridge_addr)
       ADDR_SHIFT: read_value = {28'b0, shift};
-      ADDR_STATUS: read_value = {16'b0, status_tag, 4'b0, status_draining, status_rebuild, status_sweep, status_open};
+      ADDR_STATUS: read_value = {16'b0, status_tag, 3'b0, stalls_full, status_draining, status_rebuild, status_sweep, status_open};
       ADDR_QUERIES: read_value = queries;
       ADDR_POSTINGS: read_value = postings;
       ADDR_DROP_BEATS: read_value = drop_beats;
--- a/tb/saat_model.sv
+++ b/tb/saat_model.sv
@@ -110,7 +110,10 @@
   // last clear or core reset. A read that the bridge captures at edge P returns
   // total[P-2] - base, because the event flop and the counter each take one edge, and a clear
   // acting at edge C leaves the base at total[C-1]. Where the testbench cannot tell the edge
-  // of an access, it gives a range of edges, and the base becomes a range.
+  // of an access, it gives a range of edges, and the base becomes a range. The count holds at
+  // StallsTop, and STATUS bit 4 reads 1 exactly while it is there.
+  localparam longint StallsTop = 64'hFFFF_FFFF;
+
   class stall_counter;
     longint total[$];
     longint edge_ps[$];
@@ -164,7 +167,15 @@
                              output longint low, output longint high);
       low = total[first - 2] - high_base;
       if (low < 0) low = 0;
+      if (low > StallsTop) low = StallsTop;
       high = total[last - 2] - low_base;
+      if (high > StallsTop) high = StallsTop;
+    endfunction
+
+    // Range of STATUS bit 4 for a count range
+    function void full_range(longint low, longint high, output bit full_low, output bit full_high);
+      full_low = low == StallsTop;
+      full_high = high == StallsTop;
     endfunction
 
     // Open the base at the start of a clear
@@ -197,6 +208,12 @@
       base_low = base;
       base_high = base;
     endfunction
+
+    // Take the base from a count placed in the register at an edge
+    function void loaded(longint at_edge, longint count);
+      base_low = total[at_edge - 1] - count;
+      base_high = base_low;
+    endfunction
   endclass
 
   // One query as seen at the ports
--- a/tb/saat_tb.sv
+++ b/tb/saat_tb.sv
@@ -198,6 +198,9 @@
   int         stall_reads = 0;
   int         stall_exact_reads = 0;
   bit         stall_read_exact = 0;
+  bit         status_read_exact = 0;
+  longint     counted_first = 0;
+  longint     counted_last = 0;
 
   // Register state known to the bench
   int         shift_value = 0;
@@ -223,6 +226,9 @@
   bit         background_stop = 0;
   bit         background_done = 1;
 
+  // Set by an enclosing testbench at the end of its own sequence (test hosted)
+  bit         hosted_done = 0;
+
   // Ring domain model and traffic
   longint     ring_cycle = 0;
   bit [1:0]   ring_sync = 2'b11;
@@ -1078,11 +1084,12 @@
     if (slverr) fail($sformatf("read of 0x%03h kept ending with pslverr", addr));
   endtask
 
-  // Read STALLS and compare it with the model
+  // Read a register captured together with STALLS, and the count's range at the read
   // The count is exact when the read is timed to one clk edge and the base is known. A read
-  // during which the total stood still fixes the base. A core reset or an open clear during
-  // the read leaves the base anywhere between its values before and after.
-  task automatic read_stalls(input string where, output bit [31:0] value, input bit [11:0] addr = AddrStalls);
+  // during which the total stood still gives that total in still_total, else -1. A core reset
+  // or an open clear during the read leaves the base anywhere between its values before and after.
+  task automatic read_counted(input bit [11:0] addr, input int tries, output bit [31:0] value, output bit slverr,
+                              output longint low, output longint high, output longint still_total);
     apb_request r;
     longint     base_low;
     longint     base_high;
@@ -1091,11 +1098,9 @@
     bit         moved;
     longint     first;
     longint     last;
-    longint     low;
-    longint     high;
 
     // Repeat while the bridge reports the core in reset
-    for (int i = 0; i < 40; i++) begin
+    for (int i = 0; i < tries; i++) begin
       base_low = stall_model.base_low;
       base_high = stall_model.base_high;
       reset_edge = stall_model.reset_edge;
@@ -1105,13 +1110,14 @@
       apb_queue.push_back(r);
       while (!r.done) @(posedge apb_clk);
       if (!r.slverr && !r.aborted) break;
-      wait_apb_cycles(2);
+      if (i + 1 < tries) wait_apb_cycles(2);
     end
     value = r.rdata;
-    if (r.slverr || r.aborted) begin
-      fail($sformatf("read of 0x%03h kept ending with pslverr", addr));
-      return;
-    end
+    slverr = r.slverr || r.aborted;
+    low = 0;
+    high = 0;
+    still_total = -1;
+    if (slverr) return;
 
     // Bound the base over the read
     void'(access_edges(r, first, last));
@@ -1120,6 +1126,23 @@
     if (stall_model.base_high > base_high) base_high = stall_model.base_high;
     if (clearing && stall_model.total[last - 2] > base_high) base_high = stall_model.total[last - 2];
     stall_model.read_range(first, last, base_low, base_high, low, high);
+    counted_first = first;
+    counted_last = last;
+    if (!moved && stall_model.total[first - 2] == stall_model.total[last - 2]) still_total = stall_model.total[first - 2];
+  endtask
+
+  // Read STALLS and compare it with the model
+  // A saturated count says nothing of the base, so only a lower count settles it.
+  task automatic read_stalls(input string where, output bit [31:0] value, input bit [11:0] addr = AddrStalls);
+    bit     slverr;
+    longint low;
+    longint high;
+    longint still_total;
+    read_counted(addr, 40, value, slverr, low, high, still_total);
+    if (slverr) begin
+      fail($sformatf("read of 0x%03h kept ending with pslverr", addr));
+      return;
+    end
 
     // Compare
     stall_reads++;
@@ -1128,8 +1151,24 @@
     if (value < low || value > high)
       fail($sformatf("%s: STALLS %0d, expected %s", where, value,
                      stall_read_exact ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high)));
-    else if (!moved && stall_model.total[first - 2] == stall_model.total[last - 2])
-      stall_model.settle(stall_model.total[first - 2] - value);
+    else if (still_total >= 0 && longint'(value) != StallsTop)
+      stall_model.settle(still_total - value);
+  endtask
+
+  // Read STATUS and compare bit 4 with the STALLS count at the read
+  task automatic read_status(input string where, output bit [31:0] value, output bit slverr, input int tries = 40);
+    longint low;
+    longint high;
+    longint still_total;
+    bit     full_low;
+    bit     full_high;
+    read_counted(AddrStatus, tries, value, slverr, low, high, still_total);
+    if (slverr) return;
+    stall_model.full_range(low, high, full_low, full_high);
+    status_read_exact = full_low == full_high;
+    if (value[4] < full_low || value[4] > full_high)
+      fail($sformatf("%s: STATUS bit 4 is %0d with STALLS %s", where, value[4],
+                     low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high)));
   endtask
 
   // Compare every counter with the traffic sent, at a quiet time
@@ -1170,22 +1209,26 @@
   // STATUS at a quiet time: idle, with the last tag
   task automatic check_status_idle(string where);
     bit [31:0] value;
-    read_core(AddrStatus, value);
-    if (value != {16'h0, 8'(last_tag), 8'h0})
-      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", where, value, {16'h0, 8'(last_tag), 8'h0}));
+    bit slverr;
+    read_status(where, value, slverr);
+    if (slverr) fail($sformatf("read of 0x%03h kept ending with pslverr", AddrStatus));
+    else if ((value & ~32'h10) != {16'h0, 8'(last_tag), 8'h0})
+      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h apart from bit 4", where, value, {16'h0, 8'(last_tag), 8'h0}));
   endtask
 
   // Every register at its reset value
   task automatic check_reset_values(string where);
     bit [31:0] value;
+    bit slverr;
     read_expect(AddrId, IdValue);
     read_expect(AddrBridge, {30'h0, last_core_error, 1'b0}, 0, "BRIDGE ");
     read_core(AddrControl, value);
     if (value != 0) fail($sformatf("%s: CONTROL 0x%08h after reset", where, value));
     read_core(AddrShift, value);
     if (value != 0) fail($sformatf("%s: SHIFT 0x%08h after reset", where, value));
-    read_core(AddrStatus, value);
-    if (value != 0) fail($sformatf("%s: STATUS 0x%08h after reset", where, value));
+    read_status(where, value, slverr);
+    if (slverr) fail($sformatf("read of 0x%03h kept ending with pslverr", AddrStatus));
+    else if ((value & ~32'h10) != 0) fail($sformatf("%s: STATUS 0x%08h after reset", where, value));
     for (bit [11:0] addr = AddrQueries; addr <= AddrRebuilds; addr += 4) begin
       read_core(addr, value);
       if (value != 0) fail($sformatf("%s: counter 0x%03h reads %0d after reset", where, addr, value));
@@ -1441,8 +1484,8 @@
           if (slverr || value != 8) fail($sformatf("BANKS reads %0d pslverr %0d", value, slverr));
         end
         2: begin
-          apb_read(AddrStatus, value, slverr);
-          if (slverr || value[31:16] != 0 || value[7:4] != 0)
+          read_status("background", value, slverr, 1);
+          if (slverr || value[31:16] != 0 || value[7:5] != 0)
             fail($sformatf("STATUS reads 0x%08h pslverr %0d", value, slverr));
         end
         3: begin
@@ -2170,7 +2213,7 @@
     read_expect(12'h104, 9);
     read_expect(12'h107, 9);
     read_expect(12'h126, 8);
-    read_expect(12'h12B, 0);
+    read_stalls("apb, address bits 1:0 of STALLS", value, 12'h12B);
 
     note("apb: writes to read-only registers are ignored");
     write_expect(AddrId, 32'hFFFF_FFFF);
@@ -2181,10 +2224,12 @@
     write_expect(AddrStalls, 32'hFFFF_FFFF);
     read_expect(AddrId, IdValue);
     read_expect(AddrBridge, 0);
-    read_expect(AddrStatus, 0);
+    read_status("apb after writes to read-only registers", value, slverr, 1);
+    if (slverr || (value & ~32'h10) != 0)
+      fail($sformatf("apb: STATUS 0x%08h pslverr %0d after writes to read-only registers", value, slverr));
     for (bit [11:0] addr = AddrQueries; addr <= AddrRebuilds; addr += 4) read_expect(addr, 0);
     read_expect(AddrBanks, 8);
-    read_expect(AddrStalls, 0);
+    read_stalls("apb after writes to read-only registers", value);
 
     note("apb: unmapped addresses end with pslverr, read 0 and change nothing");
     foreach (unmapped[i]) begin
@@ -2685,6 +2730,7 @@
       "endings": limit_ns = 150000;
       "ring": limit_ns = 30000;
       "holds": limit_ns = 40000;
+      "hosted": limit_ns = 200000;
       default: limit_ns = 1000;
     endcase
     fork
@@ -2703,6 +2749,7 @@
       "endings": test_endings();
       "ring": test_ring();
       "holds": test_holds();
+      "hosted": wait (hosted_done);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);
