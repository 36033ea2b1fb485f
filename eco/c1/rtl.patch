--- a/rtl/amplitude_scaler.v
+++ b/rtl/amplitude_scaler.v
@@ -7,6 +7,7 @@
     input [21:0] result_sigma1,
     input [21:0] result_sigma2,
     output reg [13:0] peak,
+    output peak_load,
     output ready,
     output reg amplitude_valid,
     output reg [7:0] amplitude1,
@@ -39,6 +40,9 @@
     wire divide_fits = divide_partial >= {1'b0, peak};
     wire [13:0] divide_difference = divide_partial[13:0] - peak;
 
+    // the term that loads peak, which is also the sounding's started event
+    assign peak_load = !start & (state == ROOT) & (step == 6'd0);
+
     always @(posedge core_clk) begin
         if (!core_reset_n) begin
             state <= IDLE;
--- a/rtl/cahir_csir.v
+++ b/rtl/cahir_csir.v
@@ -309,6 +309,7 @@
     wire [6:0] field_psi32;
     wire [6:0] field_psi42;
     wire [13:0] peak;
+    wire peak_load;
     wire amplitude_valid;
     wire [7:0] amplitude1;
     wire [7:0] amplitude2;
@@ -350,6 +351,7 @@
         .result_sigma1(result_sigma1),
         .result_sigma2(result_sigma2),
         .peak(peak),
+        .peak_load(peak_load),
         /* verilator lint_off PINCONNECTEMPTY */
         .ready(),
         /* verilator lint_on PINCONNECTEMPTY */
@@ -488,7 +490,7 @@
         .cfg_want(cfg_want),
         .discard_gray(discard_gray),
         .report_sent(report_sent),
-        .sounding_started(start),
+        .sounding_started(peak_load),
         .banks_owned(banks_owned),
         .half_full(half_full),
         .sounding_busy(sounding_busy),
--- a/rtl/lite_regs.v
+++ b/rtl/lite_regs.v
@@ -286,7 +286,7 @@
 
     always @(*) begin
         case (ar_address)
-            ADDRESS_ID: read_value = 32'hC5C1_0002;
+            ADDRESS_ID: read_value = 32'hC5C1_0003;
             ADDRESS_CONFIG: read_value = {25'd0, config_b_psi, 3'd0, config_group16};
             ADDRESS_STATUS: read_value = {27'd0, sounding_busy, half_full, banks_owned, cfg_synced};
             ADDRESS_EVENTS: read_value = {29'd0, events};
