diff -ru a/rtl/dre_regs.v b/rtl/dre_regs.v
--- a/rtl/dre_regs.v
+++ b/rtl/dre_regs.v
@@ -67,6 +67,8 @@
 reg [31:0] core_data_high;
 reg busy_last;
 reg access_allowed;
+reg run_hold;
+reg drain_hold;
 
 wire setup_phase;
 wire access_phase;
@@ -77,6 +79,12 @@
 wire [3:0] stripe_select;
 wire [31:0] table_select;
 wire status_busy;
+wire outcome_seen;
+wire shown_run_busy;
+wire shown_draining;
+wire shown_done;
+wire shown_aborted;
+wire shown_scan_done;
 wire run_blocks_valid;
 wire start_bit;
 wire abort_bit;
@@ -100,7 +108,17 @@
 assign stripe_select = 4'd1 << apb_paddr[3:2];
 assign table_select = 32'd1 << apb_paddr[6:2];
 
-assign status_busy = start_busy | run_busy;
+// STATUS shows one state of the run although its bits cross on their own.
+// While a start is pending or the core is seen in reset the outcome bits are
+// hidden. Once the run is seen busy or draining, that bit holds until an
+// outcome or a core reset is seen, and an outcome that is seen hides it.
+assign outcome_seen = (run_done | run_aborted) & ~start_busy;
+assign shown_run_busy = (run_busy | run_hold) & ~outcome_seen & ~core_in_reset;
+assign shown_draining = (run_draining | drain_hold) & ~outcome_seen & ~core_in_reset;
+assign shown_done = run_done & ~start_busy & ~core_in_reset;
+assign shown_aborted = run_aborted & ~start_busy & ~core_in_reset;
+assign shown_scan_done = run_scan_done & ~start_busy & ~core_in_reset;
+assign status_busy = start_busy | shown_run_busy;
 assign run_blocks_valid = (run_blocks != 6'd0) & (run_blocks <= 6'd32);
 assign start_bit = apb_pwdata[0];
 assign abort_bit = apb_pwdata[1];
@@ -117,7 +135,7 @@
         read_value = {11'd0, block_table_entry[apb_paddr[6:2]]};
     end else begin
         case (apb_paddr)
-            ADDR_STATUS: read_value = {26'd0, run_scan_done, run_aborted, run_done, core_in_reset, run_draining, status_busy};
+            ADDR_STATUS: read_value = {26'd0, shown_scan_done, shown_aborted, shown_done, core_in_reset, shown_draining, status_busy};
             ADDR_IRQ_STATUS: read_value = {29'd0, irq_status};
             ADDR_IRQ_ENABLE: read_value = {29'd0, irq_enable};
             ADDR_RUN_BLOCKS: read_value = {26'd0, run_blocks};
@@ -169,7 +187,7 @@
 
 // control and crossings
 assign start_request = write_access & (apb_paddr == ADDR_CTRL) & start_bit;
-assign abort_request = write_access & (apb_paddr == ADDR_CTRL) & ~start_bit & abort_bit & status_busy & ~run_draining;
+assign abort_request = write_access & (apb_paddr == ADDR_CTRL) & ~start_bit & abort_bit & status_busy & ~shown_draining;
 assign spare_push = write_access & (apb_paddr == ADDR_SPARE_PUSH);
 assign spare_push_block = apb_pwdata[28:0];
 assign event_pop = read_access & (apb_paddr == ADDR_EVENT_HI);
@@ -243,11 +261,17 @@
 
 assign core_data = {core_data_high, core_data_low};
 
+// the holds need no reset: the core reset that comes with power-up clears them
+always @(posedge apb_clk) begin
+    run_hold <= shown_run_busy;
+    drain_hold <= shown_draining;
+end
+
 // interrupts, a set wins over a clear in the same cycle
 always @(*) begin
     irq_set[0] = busy_last & ~status_busy;
     irq_set[1] = ~event_empty;
-    irq_set[2] = status_busy & ~run_draining & ~core_in_reset & (spare_level == 4'd0);
+    irq_set[2] = status_busy & ~shown_draining & ~core_in_reset & (spare_level == 4'd0);
 end
 
 assign irq_clear = (write_access & (apb_paddr == ADDR_IRQ_STATUS)) ? apb_pwdata[2:0] : 3'd0;
