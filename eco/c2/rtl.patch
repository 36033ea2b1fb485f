--- a/rtl/csi_ingest.v
+++ b/rtl/csi_ingest.v
@@ -131,7 +131,13 @@
             group_index <= 11'd0;
             finish_pending <= 1'b0;
         end else if (!core_active) begin
-            state <= IDLE;
+            // a core reset alone ends no run: the beats stay away from the datapath, a sounding being received
+            // is lost, and the run in progress, or one whose sop comes now, is ignored through its eop
+            if (pin_valid & pin_eop) begin
+                state <= IDLE;
+            end else if ((state != IDLE) | (pin_valid & pin_sop)) begin
+                state <= SKIP;
+            end
             if (desc_finish) begin
                 finish_pending <= 1'b0;
             end
--- a/rtl/lite_regs.v
+++ b/rtl/lite_regs.v
@@ -286,7 +286,7 @@
 
     always @(*) begin
         case (ar_address)
-            ADDRESS_ID: read_value = 32'hC5C1_0003;
+            ADDRESS_ID: read_value = 32'hC5C1_0004;
             ADDRESS_CONFIG: read_value = {25'd0, config_b_psi, 3'd0, config_group16};
             ADDRESS_STATUS: read_value = {27'd0, sounding_busy, half_full, banks_owned, cfg_synced};
             ADDRESS_EVENTS: read_value = {29'd0, events};
