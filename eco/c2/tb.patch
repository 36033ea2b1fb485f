--- a/tb/cahir_csir_tb.sv
+++ b/tb/cahir_csir_tb.sv
@@ -1538,7 +1538,7 @@
     int trial;
     int release_edge;
 
-    expect_register(ID, 32'hffff_ffff, 32'hc5c1_0003, "ID");
+    expect_register(ID, 32'hffff_ffff, 32'hc5c1_0004, "ID");
     expect_register(CONFIG, 32'hffff_ffff, 32'h0000_0070, "CONFIG after reset");
     expect_register(STATUS, 32'h1f, 32'h01, "STATUS after reset");
     expect_register(EVENTS, 32'h7, 32'h0, "EVENTS after reset");
@@ -1553,7 +1553,7 @@
     expect_register(12'hffc, 32'hffff_ffff, 32'h0, "unmapped address");
     write_register(12'h100, 32'hffff_ffff);
     write_register(ID, 32'h1234_5678);
-    expect_register(ID, 32'hffff_ffff, 32'hc5c1_0003, "ID after a write");
+    expect_register(ID, 32'hffff_ffff, 32'hc5c1_0004, "ID after a write");
     write_register(CONFIG, 32'hffff_ffff);
     expect_register(CONFIG, 32'hffff_ffff, 32'h71, "CONFIG after writing ones");
     write_register(CONFIG + 12'd3, 32'h0000_0010);
@@ -2060,6 +2060,12 @@
     size = sounding.beats.size();
     core_reset_in_reception(sounding, other, plain, '{1, 2, size / 4, size / 2, 3 * size / 4, size - 4, size - 3,
                                                      size - 2, size});
+
+    // run state through a core reset, run here since sign-off takes twelve runs at most. Its
+    // failure lines keep the name of its own run, so that one pattern finds them in both.
+    test_name = "core_reset_run";
+    test_core_reset_run();
+    test_name = "core_reset";
   endtask
 
   // The core reset comes within the phy_clk cycle after the given number of beats has been
@@ -2377,7 +2383,7 @@
       value = {25'd0, 3'(2 + random_below(6)), 3'd0, 1'(random_below(2))};
       write_register(CONFIG, value);
       expect_register(CONFIG, 32'hffff_ffff, value, "CONFIG written in the first lite cycle");
-      expect_register(ID, 32'hffff_ffff, 32'hc5c1_0003, "ID after the resets");
+      expect_register(ID, 32'hffff_ffff, 32'hc5c1_0004, "ID after the resets");
       lite_random = 1;
       use_config(sounding);
       send_expected(sounding, 0);
@@ -2587,6 +2593,146 @@
                      sop_phy_edge, placed_edge, sop_time, placed));
   endtask
 
+  // PHY side's run state through a core reset alone
+  localparam int RUN_PHASES = 8;
+
+  task automatic test_core_reset_run();
+    csi_sounding source;
+    csi_sounding plain;
+    csi_sounding run;
+    int phase;
+    int tail;
+    source = load_case(medium_case, medium_case);
+    plain = small_with(0, 7);
+    set_config(0, 7);
+
+    // sop while the PHY side sees the core in reset, a second sop after the release
+    run = marked_run(source, 80, '{0, 60}, '{79}, "run_from_reset");
+    for (phase = 0; phase < RUN_PHASES; phase++)
+      run_through_core_reset($sformatf("case a phase %0d", phase), run, 4 + phase % 4, 0, 60, 0, phase, plain);
+
+    // sop refused while the banks are owned, right behind an accepted sounding
+    run = marked_run(source, 520, '{0, 400, 500}, '{399, 519}, "refused_run");
+    for (phase = 0; phase < RUN_PHASES; phase++)
+      run_through_core_reset($sformatf("case b phase %0d", phase), run, 0, 430, 500, 1, phase, plain);
+
+    // sounding discarded by a second sop
+    run = marked_run(source, 120, '{0, 10, 100}, '{119}, "discarded_run");
+    for (phase = 0; phase < RUN_PHASES; phase++)
+      run_through_core_reset($sformatf("case c phase %0d", phase), run, 0, 30, 100, 1, phase, plain);
+
+    // sounding in reception, its tail from the last sop well-formed or with a remainder of 3
+    for (phase = 0; phase < RUN_PHASES; phase++) begin
+      tail = phase % 2 ? 23 : 20;
+      run = marked_run(source, 100 + tail, '{0, 100}, '{99 + tail}, "received_run");
+      run_through_core_reset($sformatf("case d phase %0d", phase), run, 0, 20 + 4 * phase, 100, 0, phase, plain);
+    end
+  endtask
+
+  function automatic csi_sounding marked_run(csi_sounding source, int length, int sops[$], int eops[$], string name);
+    csi_sounding run;
+    run = cut_sounding(source, length, name);
+    foreach (sops[index])
+      run.beats[sops[index]][193] = 1'b1;
+    foreach (eops[index])
+      run.beats[eops[index]][192] = 1'b1;
+    return run;
+  endfunction
+
+  // The core reset falls (phase + 0.5) / RUN_PHASES of a phy_clk cycle after an edge, either lead
+  // cycles before the edge that samples the first beat or, with no lead, the edge that samples beat
+  // reset_beat. From beat first_ignored on nothing of the run may reach the stream or a register,
+  // and the run counts the given number of discards, all before the reset.
+  task automatic run_through_core_reset(input string where, input csi_sounding run, input int lead,
+                                        input int reset_beat, input int first_ignored, input int counted,
+                                        input int phase, input csi_sounding plain);
+    logic [31:0] at_release[5];
+    logic [31:0] at_end[5];
+    logic [31:0] data;
+    int discards;
+    int fall_edge;
+    int index;
+    bit late;
+    string names[5] = '{"REPORTS", "EVENTS", "PEAK", "LANE_CYCLES", "DISCARDS"};
+    logic [31:0] masks[5] = '{32'hffff, 32'h7, 32'h3fff, 32'h1ff, 32'hff};
+    read_register(DISCARDS, data);
+    discards = data[7:0];
+    place_phy_phase(phase * phy_period / RUN_PHASES);
+    capture_reports = 1'b1;
+    fork
+      begin
+        if (lead > 0) begin
+          wait (!core_rst_n);
+          fall_edge = phy_edges;
+          phy_cycles(lead - 2);
+        end
+        send_sounding(run, null, 0, 1'b0);
+      end
+      begin
+        if (lead == 0)
+          wait_beats(reset_beat + 1);
+        #(phy_period * (phase + 0.5) / RUN_PHASES);
+        reset_core_now(phase % 2);
+        read_run_registers(at_release);
+        late = beats_sent > first_ignored;
+      end
+    join
+    if (lead > 0 && sop_phy_edge - fall_edge != lead)
+      fail($sformatf("%s: sop sampled on phy edge %0d after the core reset, wanted %0d", where,
+                     sop_phy_edge - fall_edge, lead));
+    if (late)
+      fail($sformatf("%s: registers read after beat %0d was sent", where, first_ignored));
+    if (8'(at_release[4]) != 8'(discards + counted))
+      fail($sformatf("%s: DISCARDS reads %0d after the release, expected %0d", where, at_release[4][7:0],
+                     8'(discards + counted)));
+
+    // time for a report of the ignored beats to leave the stream
+    phy_cycles(40);
+    wait_status(32'h1e, 32'h0, 20000, where);
+    core_cycles(64);
+    if (captured.size() != 0)
+      fail($sformatf("%s: report of %0d words from the ignored beats, header %s", where, captured.size(),
+                     describe_header(captured[0][63:0])));
+    if (received.size() != 0)
+      fail($sformatf("%s: %0d words on the stream from the ignored beats", where, received.size()));
+    captured.delete();
+    capture_reports = 1'b0;
+    read_run_registers(at_end);
+    for (index = 0; index < 5; index++)
+      if ((at_end[index] & masks[index]) !== (at_release[index] & masks[index]))
+        fail($sformatf("%s: %s reads 0x%0h after the ignored beats, 0x%0h before them", where, names[index],
+                       at_end[index] & masks[index], at_release[index] & masks[index]));
+    discards_low = at_end[4][7:0];
+    discards_high = at_end[4][7:0];
+    discards_known = 1'b1;
+
+    // the block takes the next sounding
+    wait_config_synced();
+    send_expected(plain, 0);
+    wait_quiet(where);
+  endtask
+
+  task automatic read_run_registers(output logic [31:0] values[5]);
+    read_register(REPORTS, values[0]);
+    read_register(EVENTS, values[1]);
+    read_register(PEAK, values[2]);
+    read_register(LANE_CYCLES, values[3]);
+    read_register(DISCARDS, values[4]);
+  endtask
+
+  // one longer low phase of phy_clk puts an edge offset after a lite_clk edge, which sets the phase
+  // of every later phy_clk edge against core_clk
+  task automatic place_phy_phase(input realtime offset);
+    realtime target;
+    int cycles;
+    @(posedge lite_clk);
+    target = $realtime + 3 * phy_period + offset;
+    @(posedge phy_clk);
+    cycles = int'($floor((target - $realtime) / phy_period));
+    phy_delay = target - $realtime - cycles * phy_period;
+    repeat (cycles) @(posedge phy_clk);
+  endtask
+
   initial begin
     $timeformat(-9, 3, " ns", 12);
     void'($value$plusargs("test=%s", test_name));
@@ -2637,6 +2783,7 @@
       "reset_edges": test_reset_edges();
       "random": test_random();
       "peak_event": test_peak_event();
+      "core_reset_run": test_core_reset_run();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
