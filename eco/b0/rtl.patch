--- a/rtl/lite_regs.v
+++ b/rtl/lite_regs.v
@@ -171,9 +171,10 @@
         end
     endgenerate
 
+    // no reset, like the count: a lite reset must not open the mask while a phy reset's return to 0 crosses
     sync_2ff #(.RESET_VALUE(1'b0)) u_want_sync (
         .clk(lite_clk),
-        .reset_n(lite_reset_n),
+        .reset_n(1'b1),
         .d(cfg_want),
         .q(want_seen)
     );
@@ -285,7 +286,7 @@
 
     always @(*) begin
         case (ar_address)
-            ADDRESS_ID: read_value = 32'hC5C1_0001;
+            ADDRESS_ID: read_value = 32'hC5C1_0002;
             ADDRESS_CONFIG: read_value = {25'd0, config_b_psi, 3'd0, config_group16};
             ADDRESS_STATUS: read_value = {27'd0, sounding_busy, half_full, banks_owned, cfg_synced};
             ADDRESS_EVENTS: read_value = {29'd0, events};
