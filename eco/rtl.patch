diff -ru a/rtl/dre_cdc_control.v b/rtl/dre_cdc_control.v
--- a/rtl/dre_cdc_control.v
+++ b/rtl/dre_cdc_control.v
@@ -123,7 +123,8 @@
         start_pulse <= 1'b0;
         abort_pulse <= 1'b0;
     end else begin
-        start_pulse <= start_event;
+        // a start seen with the apb reset, or after it, is dropped with the apb registers
+        start_pulse <= start_event & ~core_apb_in_reset;
         abort_pulse <= abort_event | (core_apb_in_reset & ~apb_reset_seen_last);
     end
 end
