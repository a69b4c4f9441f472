diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index 7317f60..57627c6 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -63,7 +63,7 @@ module apb_regs (
   assign word = apb_paddr[11:2];
   assign id_sel = word == 10'h000;
   assign bridge_sel = word == 10'h001;
-  assign core_sel = word[9:4] == 6'h04 && word[3:0] <= 4'd9;
+  assign core_sel = word[9:4] == 6'h04 && word[3:0] <= 4'd10;
   assign unmapped = !id_sel && !bridge_sel && !core_sel;
 
   // Register the answer from the first cycle with psel, because the 5 ns input and output budgets
diff --git a/rtl/posting_input.sv b/rtl/posting_input.sv
index 94ab57a..8740d79 100644
--- a/rtl/posting_input.sv
+++ b/rtl/posting_input.sv
@@ -29,6 +29,7 @@ module posting_input
   output logic [2:0]                      ev_postings,
   output logic                            ev_drop_beat,
   output logic [2:0]                      ev_drop_ids,
+  output logic                            ev_stall,
 
   // Operation to the crossbar
   output logic                            op_valid,
@@ -187,6 +188,9 @@ module posting_input
   // Force the port low from the first cycle of reset, one edge before the flop clears
   assign post_ready = ready_q && !rst;
 
+  // Flag a stalled offer from the ready flop, not from the output port
+  assign ev_stall = post_valid && !ready_q;
+
   // Take a beat into the three-entry buffer
   // post_ready is registered and does not wait for this cycle's pop, so a third entry
   // keeps the full rate. The free entry is written in every cycle with post_ready high,
diff --git a/rtl/reg_bridge.sv b/rtl/reg_bridge.sv
index 8c6e638..274a1bc 100644
--- a/rtl/reg_bridge.sv
+++ b/rtl/reg_bridge.sv
@@ -22,6 +22,7 @@ module reg_bridge
   input  logic [2:0]  ev_postings,
   input  logic        ev_drop_beat,
   input  logic [2:0]  ev_drop_ids,
+  input  logic        ev_stall,
 
   // Status
   input  logic        st_open,
@@ -43,6 +44,7 @@ module reg_bridge
   localparam logic [3:0] ADDR_OVERFLOWS = 4'd7;
   localparam logic [3:0] ADDR_REBUILDS = 4'd8;
   localparam logic [3:0] ADDR_BANKS = 4'd9;
+  localparam logic [3:0] ADDR_STALLS = 4'd10;
 
   logic        req_sync;
   logic        armed;
@@ -57,6 +59,7 @@ module reg_bridge
   logic [2:0]  postings_event;
   logic        drop_beat_event;
   logic [2:0]  drop_ids_event;
+  logic        stall_event;
 
   logic        status_open;
   logic        status_sweep;
@@ -70,6 +73,7 @@ module reg_bridge
   logic [31:0] drop_ids;
   logic [31:0] overflows;
   logic [31:0] rebuilds;
+  logic [31:0] stalls;
 
   // Send the reset flag to the APB side
   // The flop is kept apart from any copy of the reset elsewhere, so that the synchroniser has one source.
@@ -110,6 +114,7 @@ module reg_bridge
       postings_event <= '0;
       drop_beat_event <= 1'b0;
       drop_ids_event <= '0;
+      stall_event <= 1'b0;
     end else begin
       query_end_event <= ev_query_end;
       overflow_event <= ev_overflow;
@@ -117,6 +122,7 @@ module reg_bridge
       postings_event <= ev_postings;
       drop_beat_event <= ev_drop_beat;
       drop_ids_event <= ev_drop_ids;
+      stall_event <= ev_stall;
     end
   end
 
@@ -137,6 +143,7 @@ module reg_bridge
       drop_ids <= '0;
       overflows <= '0;
       rebuilds <= '0;
+      stalls <= '0;
     end else begin
       queries <= queries + 32'(query_end_event);
       postings <= postings + 32'(postings_event);
@@ -144,6 +151,7 @@ module reg_bridge
       drop_ids <= drop_ids + 32'(drop_ids_event);
       overflows <= overflows + 32'(overflow_event);
       rebuilds <= rebuilds + 32'(rebuild_event);
+      stalls <= stalls + 32'(stall_event);
     end
   end
 
@@ -170,6 +178,7 @@ module reg_bridge
       ADDR_OVERFLOWS: read_value = overflows;
       ADDR_REBUILDS: read_value = rebuilds;
       ADDR_BANKS: read_value = 32'(BANKS);
+      ADDR_STALLS: read_value = stalls;
       default: read_value = '0;
     endcase
   end
diff --git a/rtl/saat_slice.sv b/rtl/saat_slice.sv
index 328400a..7774154 100644
--- a/rtl/saat_slice.sv
+++ b/rtl/saat_slice.sv
@@ -158,6 +158,7 @@ module saat_slice
   logic [2:0]                                  ev_postings;
   logic                                        ev_drop_beat;
   logic [2:0]                                  ev_drop_ids;
+  logic                                        ev_stall;
   logic                                        st_open;
   logic                                        st_sweep;
   logic                                        st_rebuild;
@@ -234,6 +235,7 @@ module saat_slice
     .ev_postings     (ev_postings),
     .ev_drop_beat    (ev_drop_beat),
     .ev_drop_ids     (ev_drop_ids),
+    .ev_stall        (ev_stall),
     .op_valid        (op_valid),
     .op_mark         (op_mark),
     .op_bank_lanes   (op_bank_lanes),
@@ -469,6 +471,7 @@ module saat_slice
     .ev_postings   (ev_postings),
     .ev_drop_beat  (ev_drop_beat),
     .ev_drop_ids   (ev_drop_ids),
+    .ev_stall      (ev_stall),
     .st_open       (st_open),
     .st_sweep      (st_sweep),
     .st_rebuild    (st_rebuild),
diff --git a/tb/saat_model.sv b/tb/saat_model.sv
index b1b2fca..1b37b31 100644
--- a/tb/saat_model.sv
+++ b/tb/saat_model.sv
@@ -105,6 +105,55 @@ package saat_model;
     endfunction
   endclass
 
+  // STALLS counter
+  // The testbench cannot see the core cycle in which a CONTROL clear acts, so from the start
+  // of a clear until its access ends the count is kept as a range, low to high.
+  class stall_counter;
+    bit        stall_event;
+    bit        clearing;
+    bit [31:0] low;
+    bit [31:0] high;
+    bit [31:0] since_clear;
+    longint    stalled_cycles;
+
+    // Advance one clk edge with the port as sampled at that edge
+    function void step(bit in_reset, bit valid, bit ready);
+      if (in_reset) begin
+        low = 0;
+        high = 0;
+        since_clear = 0;
+      end else begin
+        low = clearing ? 32'h0 : low + 32'(stall_event);
+        high = high + 32'(stall_event);
+        since_clear = since_clear + 32'(stall_event);
+      end
+      stall_event = !in_reset && valid && !ready;
+      if (stall_event) stalled_cycles++;
+    endfunction
+
+    // Open the range at the start of a clear, close it when the access ends
+    function void clear_start();
+      clearing = 1;
+      low = 0;
+      since_clear = 0;
+    endfunction
+
+    function void clear_end(bit done);
+      clearing = 0;
+      if (done) high = since_clear;
+    endfunction
+
+    function bit exact();
+      return !clearing && low == high;
+    endfunction
+
+    // Take a value read while nothing counted as the count
+    function void settle(bit [31:0] value);
+      low = value;
+      high = value;
+    endfunction
+  endclass
+
   // One query as seen at the ports
   class saat_query;
     int        index;
diff --git a/tb/saat_tb.sv b/tb/saat_tb.sv
index eecb0b7..16f03be 100644
--- a/tb/saat_tb.sv
+++ b/tb/saat_tb.sv
@@ -19,6 +19,7 @@ module saat_tb;
   localparam bit [11:0] AddrOverflows = 12'h11C;
   localparam bit [11:0] AddrRebuilds  = 12'h120;
   localparam bit [11:0] AddrBanks     = 12'h124;
+  localparam bit [11:0] AddrStalls    = 12'h128;
   localparam bit [31:0] IdValue       = 32'h5AA7_0001;
 
   // Result ready modes
@@ -189,6 +190,7 @@ module saat_tb;
   longint     expect_drop_max = 0;
   longint     expect_overflows = 0;
   longint     expect_rebuilds = 0;
+  stall_counter stall_model = new();
 
   // Register state known to the bench
   int         shift_value = 0;
@@ -259,8 +261,8 @@ module saat_tb;
   function automatic void finish_run();
     if (finished) return;
     finished = 1;
-    $display("[%0.3f ns] %0d clk cycles, %0d queries checked, %0d result beats, %0d ring beats, %0d APB transfers",
-             $realtime, cycle, total_checked, result_beats, ring_beats, apb_accesses);
+    $display("[%0.3f ns] %0d clk cycles, %0d queries checked, %0d result beats, %0d ring beats, %0d APB transfers, %0d stalled cycles",
+             $realtime, cycle, total_checked, result_beats, ring_beats, apb_accesses, stall_model.stalled_cycles);
     $display("[%0.3f ns] queries ended by stream %0d, budget %0d, bound %0d; %0d empty, %0d rebuilt, %0d with overflow; %0d checks predicted exactly",
              $realtime, ended_by[0], ended_by[1], ended_by[2], empty_queries, rebuilt_queries, overflow_queries, exact_checks);
     if (errors == 0) $display("BENCH PASS");
@@ -536,6 +538,9 @@ module saat_tb;
     core_port_before = rst_n;
     if (!rst_n) core_low_seen = 1;
 
+    // Count a refused offer as the register bridge does
+    stall_model.step(in_reset, post_valid, post_ready);
+
     // Outputs forced low by the reset
     if (held_low) begin
       if (post_ready) fail("post_ready high while the core is in reset");
@@ -640,7 +645,11 @@ module saat_tb;
   // APB domain: reset model and master
 
   function automatic bit is_core_register(bit [11:0] addr);
-    return addr[11:2] >= AddrControl[11:2] && addr[11:2] <= AddrBanks[11:2];
+    return addr[11:2] >= AddrControl[11:2] && addr[11:2] <= AddrStalls[11:2];
+  endfunction
+
+  function automatic bit is_clear(apb_request r);
+    return r.write && r.addr[11:2] == AddrControl[11:2] && r.wdata[0];
   endfunction
 
   function automatic bit is_shift(bit [11:0] addr);
@@ -678,6 +687,11 @@ module saat_tb;
       fail($sformatf("read of 0x%03h ended with pslverr and data 0x%08h", r.addr, r.rdata));
     if (is_core_register(r.addr)) last_core_error = r.slverr;
 
+    // Close the clear range
+    // An aborted clear may still reach the core, so its range stays open until a later
+    // core access ends.
+    if (stall_model.clearing && is_core_register(r.addr)) stall_model.clear_end(is_clear(r) && !r.slverr);
+
     // Follow the SHIFT register
     if (is_shift(r.addr)) begin
       if (r.write) begin
@@ -739,6 +753,7 @@ module saat_tb;
             next.start_cycle = apb_cycle;
             next.start_resets = core_resets;
             if (next.write && is_shift(next.addr)) shift_busy = 1;
+            if (is_clear(next)) stall_model.clear_start();
             apb_psel <= 1'b1;
             apb_penable <= 1'b0;
             apb_pwrite <= next.write;
@@ -1013,9 +1028,30 @@ module saat_tb;
     if (slverr) fail($sformatf("read of 0x%03h kept ending with pslverr", addr));
   endtask
 
+  // Read STALLS and compare it with the model
+  // While the input stalls or a clear is open, the value must lie between the model's low
+  // count at the start of the read and its high count at the end. A read during which the
+  // model stood still becomes the model's count.
+  task automatic read_stalls(input string where, output bit [31:0] value, input bit [11:0] addr = AddrStalls);
+    bit [31:0] low_before = stall_model.low;
+    bit [31:0] high_before = stall_model.high;
+    bit        clearing_before = stall_model.clearing;
+    bit [31:0] low;
+    bit [31:0] high;
+    read_core(addr, value);
+    low = (stall_model.low < low_before) ? stall_model.low : low_before;
+    high = (stall_model.high > high_before) ? stall_model.high : high_before;
+    if (value < low || value > high)
+      fail($sformatf("%s: STALLS %0d, expected %0d to %0d", where, value, low, high));
+    else if (!clearing_before && !stall_model.clearing && low_before == stall_model.low
+             && high_before == stall_model.high)
+      stall_model.settle(value);
+  endtask
+
   // Compare every counter with the traffic sent, at a quiet time
   task automatic check_counters(string where);
     bit [31:0] value;
+    bit [31:0] stalls;
     read_core(AddrQueries, value);
     if (value != 32'(expect_queries)) fail($sformatf("%s: QUERIES %0d, expected %0d", where, value, expect_queries));
     read_core(AddrPostings, value);
@@ -1030,11 +1066,23 @@ module saat_tb;
     if (value != 32'(expect_overflows)) fail($sformatf("%s: OVERFLOWS %0d, expected %0d", where, value, expect_overflows));
     read_core(AddrRebuilds, value);
     if (value != 32'(expect_rebuilds)) fail($sformatf("%s: REBUILDS %0d, expected %0d", where, value, expect_rebuilds));
-    note($sformatf("%s: counters match (%0d queries, %0d postings, %0d to %0d dropped beats, %0d overflows, %0d rebuilds)",
+    read_stalls(where, stalls);
+    note($sformatf("%s: counters match (%0d queries, %0d postings, %0d to %0d dropped beats, %0d overflows, %0d rebuilds, %0d stalls)",
                    where, expect_queries, expect_postings, drop_outside + expect_drop_min,
-                   drop_outside + expect_drop_max, expect_overflows, expect_rebuilds));
+                   drop_outside + expect_drop_max, expect_overflows, expect_rebuilds, stalls));
   endtask
 
+  // Expected counters after a clear at a quiet time
+  function automatic void counters_cleared();
+    drop_outside = 0;
+    expect_queries = 0;
+    expect_postings = 0;
+    expect_drop_min = 0;
+    expect_drop_max = 0;
+    expect_overflows = 0;
+    expect_rebuilds = 0;
+  endfunction
+
   // STATUS at a quiet time: idle, with the last tag
   task automatic check_status_idle(string where);
     bit [31:0] value;
@@ -1060,6 +1108,7 @@ module saat_tb;
     end
     read_core(AddrBanks, value);
     if (value != 8) fail($sformatf("%s: BANKS %0d", where, value));
+    read_stalls(where, value);
   endtask
 
   // Poll a STATUS bit until it shows the wanted value
@@ -1301,7 +1350,7 @@ module saat_tb;
     while (!background_stop) begin
       repeat (rng_apb.range(2, 30)) @(posedge apb_clk);
       if (background_stop) break;
-      case (rng_apb.below(10))
+      case (rng_apb.below(11))
         0: read_expect(AddrId, IdValue);
         1: begin
           apb_read(AddrBanks, value, slverr);
@@ -1338,6 +1387,7 @@ module saat_tb;
           if (stream_open) write_expect(AddrShift, rng_apb.below(16));
         end
         8: write_expect(AddrId, 32'hFFFF_FFFF);
+        9: read_stalls("background", value);
         default: read_expect(AddrDropIds, 32'h0);
       endcase
     end
@@ -1845,6 +1895,10 @@ module saat_tb;
                      setup_ns - end_ns, access.slverr, access.rdata));
       if (setup_ns - end_ns < -10.0 * variant || setup_ns - end_ns >= 10.0 * (1 - variant))
         fail("resets: SHIFT read not placed in the intended APB cycle");
+
+      // Read STALLS while the sweep refuses the first header
+      read_stalls("first core access without error after the core reset", value);
+      note($sformatf("resets: STALLS %0d in the first core access without error after the core reset", value));
       wait_quiet();
       read_core(AddrShift, value);
       if (value != 0) fail($sformatf("SHIFT %0d after the core reset", value));
@@ -2002,8 +2056,11 @@ module saat_tb;
     bit seen;
     int ids[$];
     saat_query q;
-    bit [11:0] unmapped[$] = '{12'h008, 12'h00C, 12'h010, 12'h0FC, 12'h128, 12'h12C, 12'h1FC, 12'h200,
-                                12'h400, 12'h800, 12'h904, 12'hFFC};
+    bit [31:0] before_clear;
+    bit [31:0] after_clear;
+    bit [31:0] later;
+    bit [11:0] unmapped[$] = '{12'h008, 12'h00C, 12'h010, 12'h0FC, 12'h12C, 12'h130, 12'h134, 12'h138,
+                                12'h13C, 12'h1FC, 12'h200, 12'h400, 12'h800, 12'h904, 12'hFFC};
 
     start_up();
     note("apb: reset values");
@@ -2028,6 +2085,7 @@ module saat_tb;
     read_expect(12'h104, 9);
     read_expect(12'h107, 9);
     read_expect(12'h126, 8);
+    read_expect(12'h12B, 0);
 
     note("apb: writes to read-only registers are ignored");
     write_expect(AddrId, 32'hFFFF_FFFF);
@@ -2035,11 +2093,13 @@ module saat_tb;
     write_expect(AddrStatus, 32'hFFFF_FFFF);
     for (bit [11:0] addr = AddrQueries; addr <= AddrRebuilds; addr += 4) write_expect(addr, 32'hFFFF_FFFF);
     write_expect(AddrBanks, 32'h0000_0003);
+    write_expect(AddrStalls, 32'hFFFF_FFFF);
     read_expect(AddrId, IdValue);
     read_expect(AddrBridge, 0);
     read_expect(AddrStatus, 0);
     for (bit [11:0] addr = AddrQueries; addr <= AddrRebuilds; addr += 4) read_expect(addr, 0);
     read_expect(AddrBanks, 8);
+    read_expect(AddrStalls, 0);
 
     note("apb: unmapped addresses end with pslverr, read 0 and change nothing");
     foreach (unmapped[i]) begin
@@ -2083,15 +2143,34 @@ module saat_tb;
     check_counters("apb after CONTROL write of 0");
     write_expect(AddrControl, 32'hFFFF_FFFF);
     read_expect(AddrControl, 0);
-    drop_outside = 0;
-    expect_queries = 0;
-    expect_postings = 0;
-    expect_drop_min = 0;
-    expect_drop_max = 0;
-    expect_overflows = 0;
-    expect_rebuilds = 0;
+    counters_cleared();
     check_counters("apb after clear");
 
+    // Hold the input with a drain held by result_ready and the next query ended behind it,
+    // so that only STALLS counts while the clear runs
+    note("apb: STALLS with the input held, cleared in mid-count");
+    ready_mode = ReadyLow;
+    first_header(4, 0, 32767);
+    posting(30, 700, 701, 702, 703, 4'b1111, 1);
+    first_header(4, 0, 32767);
+    posting(30, 710, 711, 712, 713, 4'b1111, 1);
+    posting(10, 1, 2, 3, 4);
+    while (!(offer_active && !post_ready && post_items.size() == 0 && cycle - offer_start > 100)) @(posedge clk);
+    read_stalls("apb before a clear in mid-count", before_clear);
+    write_expect(AddrControl, 1);
+    read_stalls("apb after a clear in mid-count", after_clear);
+    wait_cycles(100);
+    read_stalls("apb after a clear in mid-count", later);
+    note($sformatf("apb: STALLS %0d before the clear, %0d after it, %0d later", before_clear, after_clear, later));
+    if (before_clear < 100 || later <= after_clear)
+      fail("apb: STALLS did not count while the input was held");
+    ready_mode = ReadyHigh;
+    wait_quiet();
+    read_stalls("apb after the held input", later);
+    write_expect(AddrControl, 1);
+    counters_cleared();
+    check_counters("apb after a second clear");
+
     note("apb: STATUS query open and draining");
     first_header(4, 0, 32767);
     posting(30, 500, 501, 502, 503);
@@ -2125,7 +2204,11 @@ module saat_tb;
       fail("apb: SHIFT written during a query was not applied from the next query");
 
     note("apb: BRIDGE bits and core accesses during a core reset");
+    read_stalls("apb before the core reset", value);
+    if (value == 0) fail("apb: no stalled cycle before the core reset");
     core_hold = 600;
+    while (!core_in_reset) @(posedge clk);
+    posting(10, 5, 6, 7, 8);
     seen = 0;
     for (int i = 0; i < 20 && !seen; i++) begin
       apb_read(AddrBridge, value, slverr);
@@ -2142,6 +2225,8 @@ module saat_tb;
       if (!value[0]) seen = 1;
     end
     if (!seen) fail("BRIDGE bit 0 still set after the core reset");
+    read_stalls("apb, first core access after the core reset", value);
+    note($sformatf("apb: STALLS %0d in the first core access after the core reset", value));
     poll_status(1, 1, 10, seen);
     if (!seen) fail("STATUS sweep bit not seen after a core reset");
     read_core(AddrShift, value);
@@ -2396,6 +2481,7 @@ module saat_tb;
     repeat (100) @(posedge ring_clk);
     note($sformatf("ring: %0d beats checked, %0d dropped by resets", ring_beats, ring_dropped));
     if (ring_beats < 1000) fail("ring: too few beats checked");
+    check_counters("ring");
   endtask
 
   // Outputs that must hold: ring tag and data between beats, post_ready through a rebuild
@@ -2405,6 +2491,8 @@ module saat_tb;
     int last_scored;
     longint end_cycle;
     longint waited;
+    bit [31:0] first_stalls;
+    bit [31:0] second_stalls;
     saat_query q;
 
     start_up();
@@ -2439,6 +2527,15 @@ module saat_tb;
     posting(50, ids[4], ids[5], ids[6], ids[7], 4'b1111, 0, 700);
     posting(50, ids[8], ids[9], ids[10], ids[11], 4'b1111, 0, 20);
     posting(50, ids[12], ids[13], ids[14], ids[15], 4'b1111, 1, 20);
+
+    // Read STALLS twice while the first dropped beat waits
+    while (!(offer_active && !post_ready && cycle - offer_start > 200 && post_items.size() == 3)) @(posedge clk);
+    read_stalls("holds, input stopped by the rebuild", first_stalls);
+    wait_cycles(300);
+    read_stalls("holds, input stopped by the rebuild", second_stalls);
+    note($sformatf("holds: STALLS reads %0d and %0d while a beat waits for the rebuild", first_stalls, second_stalls));
+    if (second_stalls < first_stalls + 300)
+      fail($sformatf("holds: STALLS rose by %0d over 300 stalled cycles", second_stalls - first_stalls));
     wait_quiet(30000);
 
     q = queries[queries.size() - 1];
