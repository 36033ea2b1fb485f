--- a/tb/cahir_csir_tb.sv
+++ b/tb/cahir_csir_tb.sv
@@ -125,6 +125,7 @@
   int core_edges = 0;
   int lite_edges = 0;
   int phy_edges = 0;
+  real phy_delay = 0.0;
   int core_epoch = 0;
   int phy_epoch = 0;
   int core_cycles_out_of_reset = 0;
@@ -256,7 +257,8 @@
       phy_edges++;
       #(phy_period * 0.5);
       phy_clk = 1'b0;
-      #(phy_period * 0.5);
+      #(phy_period * 0.5 + phy_delay);
+      phy_delay = 0.0;
     end
   endtask
 
@@ -1536,7 +1538,7 @@
     int trial;
     int release_edge;
 
-    expect_register(ID, 32'hffff_ffff, 32'hc5c1_0002, "ID");
+    expect_register(ID, 32'hffff_ffff, 32'hc5c1_0003, "ID");
     expect_register(CONFIG, 32'hffff_ffff, 32'h0000_0070, "CONFIG after reset");
     expect_register(STATUS, 32'h1f, 32'h01, "STATUS after reset");
     expect_register(EVENTS, 32'h7, 32'h0, "EVENTS after reset");
@@ -1551,7 +1553,7 @@
     expect_register(12'hffc, 32'hffff_ffff, 32'h0, "unmapped address");
     write_register(12'h100, 32'hffff_ffff);
     write_register(ID, 32'h1234_5678);
-    expect_register(ID, 32'hffff_ffff, 32'hc5c1_0002, "ID after a write");
+    expect_register(ID, 32'hffff_ffff, 32'hc5c1_0003, "ID after a write");
     write_register(CONFIG, 32'hffff_ffff);
     expect_register(CONFIG, 32'hffff_ffff, 32'h71, "CONFIG after writing ones");
     write_register(CONFIG + 12'd3, 32'h0000_0010);
@@ -2282,6 +2284,9 @@
       end
     end
     wait_quiet("discard event across both resets");
+
+    // sounding event against PEAK over every sop phase, run here since sign-off takes twelve runs at most
+    test_peak_event();
   endtask
 
   // Both resets are held about as long as the minimum allows, the second asserted offset core
@@ -2372,7 +2377,7 @@
       value = {25'd0, 3'(2 + random_below(6)), 3'd0, 1'(random_below(2))};
       write_register(CONFIG, value);
       expect_register(CONFIG, 32'hffff_ffff, value, "CONFIG written in the first lite cycle");
-      expect_register(ID, 32'hffff_ffff, 32'hc5c1_0002, "ID after the resets");
+      expect_register(ID, 32'hffff_ffff, 32'hc5c1_0003, "ID after the resets");
       lite_random = 1;
       use_config(sounding);
       send_expected(sounding, 0);
@@ -2420,6 +2425,168 @@
     end
   endtask
 
+  // PEAK against EVENTS.sounding_started, a high and a low peak in turn
+  localparam int PEAK_OFFSETS = 64;
+
+  task automatic test_peak_event();
+    csi_sounding high_peak;
+    csi_sounding low_peak;
+    csi_sounding sounding;
+    logic [31:0] data;
+    int offset;
+    int trial;
+    int started;
+    int old_after_busy;
+    string where;
+    high_peak = load_case("amplitude", "amplitude");
+    low_peak = load_case("low_level", "low_level");
+    use_config(high_peak);
+    old_after_busy = 0;
+    for (offset = 0; offset < PEAK_OFFSETS; offset++) begin
+      peak_sounding(high_peak, offset, old_after_busy);
+      peak_sounding(low_peak, offset, old_after_busy);
+    end
+    $display("peak_event: %0d soundings, PEAK read the previous peak after STATUS[4] alone in %0d",
+             2 * PEAK_OFFSETS, old_after_busy);
+    wait_quiet("peak event");
+
+    // a core reset as soon as STATUS[4] reads 1 acts well before the peak load
+    for (trial = 0; trial < 4; trial++) begin
+      where = $sformatf("core reset at STATUS[4], trial %0d", trial);
+      sounding = trial % 2 ? high_peak : low_peak;
+      write_register(EVENTS, 32'h7);
+      started = core_edges;
+      fork
+        send_expected(sounding, 0);
+        begin
+          do
+            read_register(STATUS, data);
+          while (data[4] !== 1'b1 && core_edges - started < 20000);
+          if (data[4] === 1'b1)
+            reset_core_now(trial % 2);
+          else
+            fail({where, ": STATUS[4] never read 1"});
+        end
+      join
+
+      // the sounding may be taken again after the release if the phy side still requested it
+      wait_config_synced();
+      wait_banks_free();
+      wait_quiet(where);
+      read_register(EVENTS, data);
+      note($sformatf("%s: EVENTS %h, %0d reports after the release", where, data, reports_since_reset));
+      if (reports_since_reset == 0 && data[1] !== 1'b0)
+        fail($sformatf("%s: EVENTS reads 0x%0h after a sounding cut short before its peak load", where, data));
+      if (reports_since_reset != 0 && data[1] !== 1'b1)
+        fail($sformatf("%s: EVENTS reads 0x%0h after the sounding was taken again and reported", where, data));
+    end
+  endtask
+
+  // the sop is sampled a set time after a lite_clk edge, while STATUS, PEAK, STATUS, EVENTS and
+  // PEAK are read in turn from that edge on, a round of 20 lite_clk cycles. The offsets step by
+  // 21/64 of a lite_clk period, so they cover the whole round and every phase of phy_clk against
+  // lite_clk and core_clk in 1/64 of a lite period.
+  task automatic peak_sounding(input csi_sounding sounding, input int offset, inout int old_after_busy);
+    logic [13:0] previous;
+    logic [13:0] peak;
+    logic [31:0] data;
+    realtime sop_time;
+    int started;
+    bit busy;
+    bit seen;
+    bit cleared;
+    bit sent;
+    bit old_seen;
+    string where;
+    previous = reports_since_reset > 0 ? last_peak[13:0] : 14'd0;
+    peak = sounding.words[0][45:32];
+    where = $sformatf("%s at sop offset %0d", sounding.name, offset);
+    busy = 1'b0;
+    seen = 1'b0;
+    cleared = 1'b0;
+    sent = 1'b0;
+    old_seen = 1'b0;
+    write_register(EVENTS, 32'h7);
+    @(posedge lite_clk);
+    sop_time = $realtime + 4 * phy_period + offset * 42 * core_period / PEAK_OFFSETS;
+    started = core_edges;
+    fork
+      send_sop_at(sounding, sop_time, where);
+      while (!sent) begin
+        read_register(STATUS, data);
+        busy = data[4];
+        read_peak(where, previous, peak, seen, busy, old_seen);
+
+        read_register(STATUS, data);
+        busy = data[4];
+        read_register(EVENTS, data);
+        if (data[1] && cleared)
+          fail({where, ": EVENTS[1] set again after it was cleared"});
+        if (data[1] && !seen) begin
+          seen = 1'b1;
+          if (!busy)
+            fail({where, ": EVENTS[1] reads set while the STATUS read before it shows STATUS[4] clear"});
+        end
+        sent = data[0];
+        read_peak(where, previous, peak, seen, busy, old_seen);
+
+        if (seen && !cleared) begin
+          write_register(EVENTS, 32'h2);
+          cleared = 1'b1;
+        end
+        if (core_edges - started > 20000) begin
+          fail({where, ": no report_sent event after 20000 cycles"});
+          break;
+        end
+      end
+    join
+    if (sent && !seen)
+      fail({where, ": EVENTS[1] never set before report_sent"});
+    old_after_busy += old_seen;
+    wait_reports(20000, where);
+  endtask
+
+  // PEAK is valid once EVENTS[1] is set and may still be old after STATUS[4] alone
+  task automatic read_peak(input string where, input logic [13:0] previous, input logic [13:0] peak, input bit seen,
+                           input bit busy, inout bit old_seen);
+    logic [31:0] data;
+    read_register(PEAK, data);
+    if (seen && previous !== peak && data[13:0] === previous)
+      fail($sformatf("%s: stale PEAK after EVENTS[1]: reads %0d, the previous peak, expected %0d", where,
+                     data[13:0], peak));
+    else if (seen && data[13:0] !== peak)
+      fail($sformatf("%s: PEAK reads %0d after EVENTS[1], expected %0d", where, data[13:0], peak));
+    else if (!seen && data[13:0] !== previous && data[13:0] !== peak)
+      fail($sformatf("%s: PEAK reads %0d before EVENTS[1], expected %0d or %0d", where, data[13:0], previous,
+                     peak));
+    if (!seen && busy && data[13:0] === previous)
+      old_seen = 1'b1;
+  endtask
+
+  // one longer low phase of phy_clk puts an edge at sop_time, which lies three phy cycles ahead or more
+  task automatic send_sop_at(input csi_sounding sounding, input realtime sop_time, input string where);
+    realtime placed;
+    int placed_edge;
+    int cycles;
+    @(posedge phy_clk);
+    cycles = int'($floor((sop_time - $realtime) / phy_period));
+    phy_delay = sop_time - $realtime - cycles * phy_period;
+    if (phy_delay < 0.0)
+      phy_delay = 0.0;
+    repeat (cycles - 2) @(posedge phy_clk);
+    fork
+      send_expected(sounding, 0);
+      begin
+        repeat (2) @(posedge phy_clk);
+        placed = $realtime;
+        placed_edge = phy_edges;
+      end
+    join
+    if (sop_phy_edge != placed_edge || placed - sop_time > 0.001 || sop_time - placed > 0.001)
+      fail($sformatf("%s: sop sampled on phy edge %0d, expected edge %0d at %t, placed at %t", where,
+                     sop_phy_edge, placed_edge, sop_time, placed));
+  endtask
+
   initial begin
     $timeformat(-9, 3, " ns", 12);
     void'($value$plusargs("test=%s", test_name));
@@ -2469,6 +2636,7 @@
       "lite_phase": test_lite_phase();
       "reset_edges": test_reset_edges();
       "random": test_random();
+      "peak_event": test_peak_event();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
