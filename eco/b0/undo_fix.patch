--- a/rtl/lite_regs.v
+++ b/rtl/lite_regs.v
@@ -174,7 +174,7 @@
     // no reset, like the count: a lite reset must not open the mask while a phy reset's return to 0 crosses
     sync_2ff #(.RESET_VALUE(1'b0)) u_want_sync (
         .clk(lite_clk),
-        .reset_n(1'b1),
+        .reset_n(lite_reset_n),
         .d(cfg_want),
         .q(want_seen)
     );
