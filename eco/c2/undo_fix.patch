--- a/rtl/csi_ingest.v
+++ b/rtl/csi_ingest.v
@@ -131,13 +131,7 @@
             group_index <= 11'd0;
             finish_pending <= 1'b0;
         end else if (!core_active) begin
-            // a core reset alone ends no run: the beats stay away from the datapath, a sounding being received
-            // is lost, and the run in progress, or one whose sop comes now, is ignored through its eop
-            if (pin_valid & pin_eop) begin
-                state <= IDLE;
-            end else if ((state != IDLE) | (pin_valid & pin_sop)) begin
-                state <= SKIP;
-            end
+            state <= IDLE;
             if (desc_finish) begin
                 finish_pending <= 1'b0;
             end
