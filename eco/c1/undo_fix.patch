--- a/rtl/cahir_csir.v
+++ b/rtl/cahir_csir.v
@@ -490,7 +490,7 @@
         .cfg_want(cfg_want),
         .discard_gray(discard_gray),
         .report_sent(report_sent),
-        .sounding_started(peak_load),
+        .sounding_started(start),
         .banks_owned(banks_owned),
         .half_full(half_full),
         .sounding_busy(sounding_busy),
