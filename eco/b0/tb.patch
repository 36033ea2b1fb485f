--- a/tb/cahir_csir_tb.sv
+++ b/tb/cahir_csir_tb.sv
@@ -1536,7 +1536,7 @@
     int trial;
     int release_edge;
 
-    expect_register(ID, 32'hffff_ffff, 32'hc5c1_0001, "ID");
+    expect_register(ID, 32'hffff_ffff, 32'hc5c1_0002, "ID");
     expect_register(CONFIG, 32'hffff_ffff, 32'h0000_0070, "CONFIG after reset");
     expect_register(STATUS, 32'h1f, 32'h01, "STATUS after reset");
     expect_register(EVENTS, 32'h7, 32'h0, "EVENTS after reset");
@@ -1551,7 +1551,7 @@
     expect_register(12'hffc, 32'hffff_ffff, 32'h0, "unmapped address");
     write_register(12'h100, 32'hffff_ffff);
     write_register(ID, 32'h1234_5678);
-    expect_register(ID, 32'hffff_ffff, 32'hc5c1_0001, "ID after a write");
+    expect_register(ID, 32'hffff_ffff, 32'hc5c1_0002, "ID after a write");
     write_register(CONFIG, 32'hffff_ffff);
     expect_register(CONFIG, 32'hffff_ffff, 32'h71, "CONFIG after writing ones");
     write_register(CONFIG + 12'd3, 32'h0000_0010);
@@ -2225,16 +2225,128 @@
     end
   endtask
 
-  // a sop refused after a phy reset, and a core reset just before the eop beat
+  // a sop refused after a phy reset, a core reset just before the eop beat, and the discard
+  // count's return to 0 at a phy reset close to a core reset
   task automatic test_reset_edges();
     csi_sounding sounding;
+    csi_sounding malformed;
+    logic [31:0] data;
     int size;
+    int phy_first;
+    int offset;
+    int phase;
+    string where;
     ready_mode = 1;
     ready_permille = 700;
     first_sop_after_reset(load_case("single", "single"), 1'b1);
     sounding = small_case(0);
     size = sounding.beats.size();
     core_reset_in_reception(sounding, small_unlike(sounding), small_with(0, 7), '{size - 1, size - 1, size - 1, size - 1});
+
+    // a remainder of 3 in groups of 4 is discarded and counted
+    sounding = small_with(0, 7);
+    malformed = cut_sounding(sounding, 3, "malformed");
+    use_config(sounding);
+    for (phy_first = 0; phy_first < 2; phy_first++) begin
+      for (offset = -6; offset <= 10; offset++) begin
+        for (phase = 0; phase < 2; phase++) begin
+          where = $sformatf("%s at %0d", phy_first ? "phy then core" : "core then phy", offset);
+          if (offset > 0)
+            where = $sformatf("%s at +%0d", phy_first ? "phy then core" : "core then phy", offset);
+          send_discarded(malformed);
+          phy_cycles(30);
+          check_counters({where, ", discard before the resets"});
+          write_register(EVENTS, 32'h7);
+          reset_pair(phy_first, offset, phase);
+
+          // no sounding was in flight, and the phy reset cleared the count
+          discards_known = 1'b1;
+          core_cycles(80);
+          read_register(EVENTS, data);
+          note($sformatf("%s, lite phase %0d: EVENTS %h after the resets", where, phase, data));
+          if (data[2] !== 1'b0)
+            fail($sformatf("%s: EVENTS reads 0x%0h, lite phase %0d", where, data, phase));
+          write_register(IRQ_ENABLE, 32'h4);
+          expect_irq(1'b0, $sformatf("%s, lite phase %0d", where, phase));
+
+          // a real discard still sets the event
+          wait_config_synced();
+          send_discarded(malformed);
+          phy_cycles(30);
+          expect_register(EVENTS, 32'h4, 32'h4, {where, ", discard after the resets"});
+          expect_irq(1'b1, {where, ", discard after the resets"});
+          check_counters({where, ", discard after the resets"});
+          write_register(EVENTS, 32'h7);
+          write_register(IRQ_ENABLE, 32'h0);
+        end
+      end
+    end
+    wait_quiet("discard event across both resets");
+  endtask
+
+  // Both resets are held about as long as the minimum allows, the second asserted offset core
+  // cycles after the first is released. phy_rst_n falls exactly then, and core_rst_n on the first
+  // falling core_clk edge from then on.
+  task automatic reset_pair(input int phy_first, input int offset, input int lite_phase);
+    realtime release_time;
+    realtime assert_time;
+    real placed;
+    off_edge();
+    if (phy_first == 0) begin
+      core_rst_n = 1'b0;
+      resets_applied++;
+      core_reset_effect();
+
+      // released 6.5 cycles after an edge of its lite phase, 16.85 to 18.15 cycles after the assertion
+      core_cycles(10);
+      do
+        @(posedge core_clk);
+      while (lite_clk != lite_phase[0]);
+      fork
+        begin
+          core_cycles(5);
+          release_core(lite_phase);
+          release_time = $realtime;
+        end
+        begin
+          core_cycles(6 + offset);
+          #(core_period * 0.5);
+          phy_rst_n = 1'b0;
+          assert_time = $realtime;
+          resets_applied++;
+          phy_reset_effect();
+          hold_reset();
+          release_phy();
+        end
+      join
+    end else begin
+      phy_rst_n = 1'b0;
+      resets_applied++;
+      phy_reset_effect();
+
+      // released 4.5 cycles after the sixth phy edge, 9.5 to 10.5 cycles after the assertion
+      phy_cycles(6);
+      fork
+        begin
+          phy_cycles(3);
+          release_phy();
+          release_time = $realtime;
+        end
+        begin
+          #(phy_period * 4.5 + core_period * offset);
+          @(negedge core_clk);
+          core_rst_n = 1'b0;
+          assert_time = $realtime;
+          resets_applied++;
+          core_reset_effect();
+          hold_reset();
+          release_core(lite_phase);
+        end
+      join
+    end
+    placed = (assert_time - release_time) / core_period;
+    if (placed < offset - 0.01 || placed > offset + (phy_first ? 1.01 : 0.01))
+      fail($sformatf("second reset placed %0.2f core cycles after the first release, wanted %0d", placed, offset));
   endtask
 
   // lite clock phase after resets released on different cycles
@@ -2260,7 +2372,7 @@
       value = {25'd0, 3'(2 + random_below(6)), 3'd0, 1'(random_below(2))};
       write_register(CONFIG, value);
       expect_register(CONFIG, 32'hffff_ffff, value, "CONFIG written in the first lite cycle");
-      expect_register(ID, 32'hffff_ffff, 32'hc5c1_0001, "ID after the resets");
+      expect_register(ID, 32'hffff_ffff, 32'hc5c1_0002, "ID after the resets");
       lite_random = 1;
       use_config(sounding);
       send_expected(sounding, 0);
