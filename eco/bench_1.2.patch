diff -ru a/tb/feale_dre_tb.sv b/tb/feale_dre_tb.sv
--- a/tb/feale_dre_tb.sv
+++ b/tb/feale_dre_tb.sv
@@ -308,6 +308,8 @@
   int run_rebuilds;
   int abort_write_cyc;
   int abort_obs_from;
+  int abort_port_from;
+  int abort_member_from;
   bit apb_reset_abort;
 
   function automatic bit abort_window();
@@ -318,6 +320,15 @@
     return run_state == 2 && cyc >= abort_obs_from;
   endfunction
 
+  // rd_ and map_ show the abort before out_ does
+  function automatic bit abort_port_active();
+    return run_state == 2 && cyc >= abort_port_from;
+  endfunction
+
+  function automatic bit abort_member_active();
+    return run_state == 2 && cyc >= abort_member_from;
+  endfunction
+
   // sector scoreboard
   int n_sectors;
   int s_run [MAX_SECTORS];
@@ -896,9 +907,9 @@
         fail($sformatf("read changed from %h/%h to %h/%h while waiting", prev_rd_ppa, prev_rd_tag, rd_ppa, rd_tag));
       end
     end
-    if (rd_valid && abort_active() && !(prev_rd_valid && !prev_rd_ready))
+    if (rd_valid && (rd_tag[8] ? abort_member_active() : abort_port_active()) && !(prev_rd_valid && !prev_rd_ready))
       fail($sformatf("read %h tag %h presented after the abort took effect", rd_ppa, rd_tag));
-    if (rd_valid && !rd_tag[8] && abort_active() && prev_rd_valid && !prev_rd_ready && cyc == abort_obs_from)
+    if (rd_valid && !rd_tag[8] && abort_port_active() && prev_rd_valid && !prev_rd_ready && cyc == abort_port_from)
       fail($sformatf("primary read %h still presented %0d cycles after the abort was written", rd_ppa, cyc - abort_write_cyc));
     if (rd_valid && rd_ready) accept_read();
     prev_rd_valid = rd_valid;
@@ -1528,8 +1539,8 @@
     if (map_req_valid && !core_quiet) begin
       sid = entry_sid[map_req_tag];
       if (fresh) m_shown_cyc = cyc;
-      if (fresh && abort_active()) fail($sformatf("map request for entry %0d presented after the abort took effect", map_req_tag));
-      if (map_req_valid && abort_active() && map_req_write) fail("map write presented after the abort took effect");
+      if (fresh && abort_port_active()) fail($sformatf("map request for entry %0d presented after the abort took effect", map_req_tag));
+      if (map_req_valid && abort_port_active() && map_req_write) fail("map write presented after the abort took effect");
       if (sid < 0 || s_run[sid] != run_id) begin
         if (fresh) fail($sformatf("map request for entry %0d that holds no sector", map_req_tag));
       end else begin
@@ -2104,6 +2115,8 @@
     run_rebuilds = 0;
     abort_write_cyc = NEVER;
     abort_obs_from = NEVER;
+    abort_port_from = NEVER;
+    abort_member_from = NEVER;
     apb_reset_abort = 1'b0;
     race_dp = -1;
     race_cal_sid = -1;
@@ -2136,6 +2149,8 @@
     apb_write(A_CTRL, 32'd2, 0);
     abort_write_cyc = cyc;
     abort_obs_from = cyc + 10;
+    abort_port_from = abort_obs_from;
+    abort_member_from = abort_obs_from;
     run_state = 2;
   endtask
 
@@ -2541,6 +2556,8 @@
     core_data = '0;
     abort_write_cyc = NEVER;
     abort_obs_from = NEVER;
+    abort_port_from = NEVER;
+    abort_member_from = NEVER;
     apb_reset_abort = 1'b0;
     race_dp = -1;
     race_cal_sid = -1;
diff -ru a/tb/feale_dre_tests.svh b/tb/feale_dre_tests.svh
--- a/tb/feale_dre_tests.svh
+++ b/tb/feale_dre_tests.svh
@@ -564,6 +564,8 @@
   task automatic test_apb_reset();
     logic [31:0] data;
     logic [31:0] status;
+    logic [31:0] first_status;
+    logic [31:0] previous;
     bit err;
     int polls;
     int expected [5];
@@ -592,6 +594,8 @@
       begin
         abort_write_cyc = cyc;
         abort_obs_from = cyc + 12;
+        abort_port_from = cyc + 7;
+        abort_member_from = cyc + 8;
         run_state = 2;
         apb_reset_abort = 1'b1;
         note_apb_reset();
@@ -611,14 +615,21 @@
     apb_write(A_IRQ_ENABLE, 32'h0, 0);
     check_apb_reset_values(1'b0);
 
-    // the drain ends on its own and shows ABORTED
+    // the drain ends on its own and shows ABORTED, with BUSY and DRAINING alike until it ends
     polls = 0;
+    previous = '0;
     do begin
       drain_events();
       apb_read(A_STATUS, status);
+      if (polls == 0) first_status = status;
+      if (previous[ST_BUSY] != previous[ST_DRAINING] && (status[ST_BUSY] || status[ST_DRAINING]))
+        fail($sformatf("STATUS %h in the drain after the apb reset, then %h", previous, status));
+      previous = status;
       polls = polls + 1;
     end while (!(status[ST_ABORTED] && !status[ST_BUSY] && !status[ST_DRAINING]) && polls < 3000);
     if (!status[ST_ABORTED]) fail($sformatf("drain after the apb reset never ended, status %h", status));
+    apb_read(A_IRQ_STATUS, data);
+    if (first_status[ST_BUSY] && !data[IRQ_RUN_END]) fail("no RUN_END at the end of a drain that outlasted the apb reset");
     apb_idle(8);
     drain_events();
     run_state = 0;
@@ -1226,8 +1237,15 @@
   int sweep_rd_first;
   int sweep_rd_last;
   string sweep_seen;
-  string sweep_names [6] = '{"START", "ABORT", "CORE_CMD request", "CORE_CMD acknowledge", "SPARE_PUSH", "EVENT_HI pop"};
+  string sweep_names [8] = '{"START", "ABORT", "CORE_CMD request", "CORE_CMD acknowledge", "SPARE_PUSH", "EVENT_HI pop",
+                              "STATUS at the run end", "STATUS at the drain end"};
   int sweep_failed[$];
+  real sweep_launch_at;
+  real sweep_lead;
+  bit sweep_access_err;
+  logic [31:0] sweep_first_status;
+  string sweep_outcome;
+  string sweep_outcomes[$];
   logic [31:0] sweep_event_low;
   logic [28:0] sweep_block;
 
@@ -1266,13 +1284,17 @@
     return moved;
   endfunction
 
-  task automatic note_abort(input int delay);
+  task automatic note_abort(input int delay, input int port_delay, input int member_delay);
     if (run_state == 1) begin
       run_state = 2;
       abort_write_cyc = cyc;
       abort_obs_from = cyc + delay;
-    end else if (run_state == 2 && cyc + delay < abort_obs_from) begin
-      abort_obs_from = cyc + delay;
+      abort_port_from = cyc + port_delay;
+      abort_member_from = cyc + member_delay;
+    end else if (run_state == 2) begin
+      if (cyc + delay < abort_obs_from) abort_obs_from = cyc + delay;
+      if (cyc + port_delay < abort_port_from) abort_port_from = cyc + port_delay;
+      if (cyc + member_delay < abort_member_from) abort_member_from = cyc + member_delay;
     end
   endtask
 
@@ -1284,12 +1306,17 @@
     real gap;
     real fall_at;
     real release_at;
-    wait (apb_psel && !apb_penable && apb_paddr == addr && apb_pwrite == write);
-    wait (apb_penable);
-    launch = apb_rise_time + 5.0;
+    if (sweep_launch_at > 0.0) begin
+      launch = sweep_launch_at;
+    end else begin
+      wait (apb_psel && !apb_penable && apb_paddr == addr && apb_pwrite == write);
+      wait (apb_penable);
+      launch = apb_rise_time + 5.0;
+    end
     gap = core_period - (launch - core_rise_time - core_period * $floor((launch - core_rise_time) / core_period));
     fall_at = clear_of_edges(launch + offset * core_period + (gap > 0.1 ? 0.05 : gap / 2.0));
     release_at = clear_of_edges(fall_at + RESET_NS);
+    sweep_lead = launch - fall_at;
     #(fall_at - $realtime);
     if (sweep_kind != 2) apb_rst_n = 1'b0;
     if (sweep_kind != 1) core_rst_n = 1'b0;
@@ -1297,8 +1324,10 @@
     sweep_fall_cyc = cyc;
     sweep_fallen = 1'b1;
     if (sweep_kind != 1) note_core_reset();
+    // the abort is in the engine by the fifth core_clk edge after the fall, so rd_ and map_ show it
+    // from the sixth edge's outputs, member reads from the seventh and out_ from the eleventh
     if (sweep_kind != 2) begin
-      note_abort(12);
+      note_abort(12, 7, 8);
       apb_reset_abort = 1'b1;
       note_apb_reset();
       sweep_config_lost = 1'b1;
@@ -1317,10 +1346,11 @@
   // the bench's view of the transfer once its access phase has ended
   task automatic sweep_after_access(input int transfer, input logic [31:0] data, input bit err);
     logic [39:0] source;
-    if (err) sweep_miss("the transfer's own access got apb_pslverr");
+    sweep_access_err = err;
+    if (err && !(transfer == 0 && sweep_kind == 2)) sweep_miss("the transfer's own access got apb_pslverr");
     case (transfer)
       0: if (err && run_state == 1) run_state = 0;
-      1: note_abort(10);
+      1, 7: note_abort(10, 10, 10);
       4: begin
         if (!err && !sweep_fallen) begin
           spare_q.push_back(sweep_block);
@@ -1345,6 +1375,18 @@
     logic [31:0] data;
     bit err;
     wait (sweep_fallen);
+    if (sweep_kind == 2 && $realtime < sweep_fall_edge + 20.0 - 0.1) begin
+      while ($realtime < sweep_fall_edge + 20.0 - 0.1) @(posedge apb_clk);
+      if (transfer == 2 || transfer == 3) begin
+        apb_access(1'b0, A_CORE_CMD, 32'd0, data, err);
+        if (err || data[0])
+          sweep_miss($sformatf("CORE_CMD %h pslverr %0d in the read that ends at the fifth apb_clk edge of the core reset", data, err));
+      end else begin
+        apb_access(1'b0, A_STATUS, 32'd0, data, err);
+        if (err || (data & 32'h3F) != (1 << ST_CORE_RESET))
+          sweep_miss($sformatf("STATUS %h pslverr %0d in the read that ends at the fifth apb_clk edge of the core reset", data, err));
+      end
+    end
     while ($realtime < sweep_fall_edge + 5.0 * edge_number - 0.1) @(posedge apb_clk);
     case (transfer)
       0: apb_access(1'b1, A_CTRL, 32'd1, data, err);
@@ -1380,7 +1422,7 @@
   endtask
 
   // core access after the reset: the word holds its old value or, for a write, the new one
-  task automatic sweep_core_word(input bit command_write, input logic [63:0] old_word, input logic [63:0] new_word);
+  task automatic sweep_core_word(input bit command_write, input logic [63:0] old_word, input logic [63:0] new_word, input int offset);
     logic [31:0] data;
     logic [31:0] low;
     logic [31:0] high;
@@ -1403,6 +1445,12 @@
     apb_read(A_CORE_DATA_HI, high);
     if ({high, low} !== old_word && !(command_write && {high, low} === new_word))
       sweep_miss($sformatf("bitmap word %0d reads %h, old %h, written %h", SWEEP_WORD, {high, low}, old_word, command_write ? new_word : old_word));
+    else if (command_write && sweep_kind != 1 && offset <= 3 && {high, low} !== old_word)
+      sweep_miss($sformatf("bitmap word %0d written though the core reset fell before the fourth core_clk edge", SWEEP_WORD));
+    else if (command_write && sweep_kind != 1 && offset >= 5 && {high, low} !== new_word)
+      sweep_miss($sformatf("bitmap word %0d not written though the core reset fell after the fifth core_clk edge", SWEEP_WORD));
+    else if (command_write && sweep_kind == 1 && offset >= 0 && {high, low} !== new_word)
+      sweep_miss($sformatf("bitmap word %0d not written though the apb reset fell after the access phase", SWEEP_WORD));
     bitmap[SWEEP_WORD] = {high, low};
     core_data = {high, low};
     core_data_known = 1'b1;
@@ -1417,6 +1465,7 @@
     bit read_late;
     string ending;
     apb_read(A_STATUS, status);
+    sweep_first_status = status;
     polls = 0;
     while (status[ST_BUSY] && polls < 60) begin
       apb_read(A_STATUS, status);
@@ -1440,10 +1489,70 @@
         sweep_miss($sformatf("STATUS %h before, %h after; %s", status_before, status,
                              !read_seen ? "no read" : $sformatf("rd_valid from %0d to %0d cycles after the fall",
                                                                 sweep_rd_first - sweep_fall_cyc, sweep_rd_last - sweep_fall_cyc)));
+      sweep_run_end_check(1'b1);
     end
     run_state = 0;
   endtask
 
+  // after an apb reset BUSY and DRAINING read alike while the core drains, and RUN_END is set when
+  // BUSY falls after the apb logic left reset; exact is for a first read at the boundary edge
+  task automatic sweep_run_end_check(input bit exact);
+    logic [31:0] data;
+    if (sweep_first_status[ST_BUSY] != sweep_first_status[ST_DRAINING]) begin
+      apb_read(A_STATUS, data);
+      if (data[ST_BUSY] || data[ST_DRAINING])
+        sweep_miss($sformatf("STATUS %h after the apb reset: BUSY and DRAINING differ, then %h", sweep_first_status, data));
+    end
+    apb_read(A_IRQ_STATUS, data);
+    if (exact ? data[IRQ_RUN_END] != sweep_first_status[ST_BUSY] : sweep_first_status[ST_BUSY] && !data[IRQ_RUN_END])
+      sweep_miss($sformatf("RUN_END %0d after the drain, first STATUS after the apb reset %h", data[IRQ_RUN_END], sweep_first_status));
+  endtask
+
+  // STATUS and RUN_END after a reset placed across a status bit's crossing
+  task automatic sweep_status_outcome(input int transfer);
+    logic [31:0] data;
+    logic [31:0] status;
+    int polls;
+    if (sweep_kind == 1) begin
+      apb_read(A_STATUS, status);
+      sweep_first_status = status;
+      polls = 0;
+      while (status[ST_BUSY] && polls < 60) begin
+        apb_read(A_STATUS, status);
+        polls = polls + 1;
+      end
+      if (status[ST_BUSY] || status[ST_DRAINING] || status[ST_CORE_RESET] || status[ST_DONE] == status[ST_ABORTED] ||
+          (status[ST_DONE] && !status[ST_SCAN_DONE]) || (transfer == 7 && (status[ST_DONE] || status[ST_SCAN_DONE])))
+        sweep_miss($sformatf("STATUS %h after the apb reset, %h in the first read", status, sweep_first_status));
+      sweep_outcome = status[ST_DONE] ? "DONE" : "ABORTED";
+      sweep_run_end_check(1'b1);
+    end else begin
+      apb_read(A_STATUS, status);
+      if ((status & 32'h3F) != 0) sweep_miss($sformatf("STATUS %h after the reset", status));
+      apb_read(A_IRQ_STATUS, data);
+      if (data[IRQ_RUN_END] != (sweep_kind == 2))
+        sweep_miss($sformatf("RUN_END %0d after the %s", data[IRQ_RUN_END], sweep_kind == 2 ? "core reset" : "two resets"));
+      sweep_outcome = "";
+    end
+    run_state = 0;
+    run_blk.delete();
+  endtask
+
+  function automatic string outcome_ranges(input int first);
+    string text;
+    int from;
+    text = "";
+    from = 0;
+    for (int i = 1; i <= sweep_outcomes.size(); i++) begin
+      if (i == sweep_outcomes.size() || sweep_outcomes[i] != sweep_outcomes[from]) begin
+        text = {text, text == "" ? "" : ", ", sweep_outcomes[from], " ", offset_text(first + from)};
+        if (i - 1 > from) text = {text, "..", offset_text(first + i - 1)};
+        from = i;
+      end
+    end
+    return text;
+  endfunction
+
   task automatic sweep_point(input int transfer, input int offset);
     int errors_before;
     logic [31:0] status_before;
@@ -1505,7 +1614,7 @@
           start_run();
           core_wait(apb_rand(300));
         end
-        command_write = apb_rand(2) == 0;
+        command_write = apb_rand(2) == 0 || (transfer == 2 && offset >= 0 && offset <= 5);
         old_word = bitmap[SWEEP_WORD];
         new_word = apb_rand64();
         apb_write(A_CORE_ADDR, SWEEP_WORD, 0);
@@ -1529,6 +1638,16 @@
         addr = A_SPARE_PUSH;
         wdata = sweep_block;
       end
+      6, 7: begin
+        sweep_config(1'(apb_rand(2)));
+        start_run_model();
+        if (transfer == 7) begin
+          apb_access(1'b1, A_CTRL, 32'd1, data, err);
+          if (err) sweep_miss("START refused");
+        end
+        addr = A_CTRL;
+        wdata = transfer == 6 ? 32'd1 : 32'd2;
+      end
       default: begin
         sweep_config(1'b1);
         push_spare(0);
@@ -1545,8 +1664,18 @@
     endcase
 
     sweep_watch = 1'b1;
+    sweep_launch_at = 0.0;
+    if (offset < -3) begin
+      @(posedge apb_clk);
+      #(0.2);
+      sweep_launch_at = apb_rise_time + 25.0;
+    end
     fork
       begin
+        if (sweep_launch_at > 0.0) begin
+          repeat (2) @(posedge apb_clk);
+          #(0.2);
+        end
         apb_access(write, addr, wdata, data, err);
         sweep_after_access(transfer, data, err);
         sweep_in_reset(transfer, in_reset_edge);
@@ -1570,25 +1699,40 @@
         end else begin
           apb_read(A_STATUS, data);
           if ((data & 32'h3F) != 0) sweep_miss($sformatf("STATUS %h after the reset", data));
-          if (sweep_kind == 2) apb_expect(A_IRQ_STATUS, 1 << IRQ_RUN_END, 32'h1, "RUN_END after a start met by the core reset");
+          if (sweep_kind == 2) begin
+            apb_read(A_IRQ_STATUS, data);
+            sweep_outcome = sweep_access_err ? "refused" : data[IRQ_RUN_END] ? "RUN_END" : "lost";
+            if (sweep_lead >= 20.0 && !sweep_access_err)
+              sweep_miss($sformatf("START accepted though its access phase ended %0.2f ns after core_rst_n fell", sweep_lead));
+            if (sweep_access_err && data[IRQ_RUN_END]) sweep_miss("RUN_END set by a refused START");
+            if (sweep_lead < 0.0 && !data[IRQ_RUN_END])
+              sweep_miss($sformatf("no RUN_END for a START whose access phase ended %0.2f ns before core_rst_n fell", -sweep_lead));
+            else if (sweep_lead < 5.0 && !data[IRQ_RUN_END])
+              sweep_miss($sformatf("no RUN_END for a START whose access phase ended %0.2f ns after core_rst_n fell", sweep_lead));
+          end
         end
       end
       1: begin
         wait_release_edge(boundary);
         apb_access(1'b1, A_CTRL, 32'd2, data, err);
         if (err) sweep_miss("ABORT at the first access after the reset refused");
+        if (sweep_kind == 1) apb_read(A_STATUS, sweep_first_status);
         if (sweep_kind != 1) begin
           apb_read(A_STATUS, data);
           if ((data & 32'h3F) != 0) sweep_miss($sformatf("STATUS %h after the reset", data));
           if (sweep_kind == 2) apb_expect(A_IRQ_STATUS, 1 << IRQ_RUN_END, 32'h1, "RUN_END after a run met by the core reset");
         end
       end
-      2, 3: sweep_core_word(command_write, old_word, new_word);
+      2, 3: sweep_core_word(command_write, old_word, new_word, offset);
       4: begin
         wait_release_edge(boundary);
         push_spare(0);
         apb_expect(A_SPARE_LEVEL, spare_q.size(), 32'hF, "spare level after the first push");
       end
+      6, 7: begin
+        wait_release_edge(boundary);
+        sweep_status_outcome(transfer);
+      end
       default: begin
         wait_release_edge(boundary);
         apb_access(1'b0, A_EVENT_HI, 32'd0, data, err);
@@ -1603,11 +1747,13 @@
       wait_run_end(30000);
       apb_read(A_STATUS, data);
       if ((data & 32'h1B) != (1 << ST_ABORTED)) sweep_miss($sformatf("STATUS %h after the drain", data));
+      if (transfer == 1 && sweep_kind == 1) sweep_run_end_check(1'b0);
     end
     if (sweep_kind != 1 && sweep_rd_last > sweep_release_cyc)
       sweep_miss($sformatf("rd_valid %0d cycles after the core reset", sweep_rd_last - sweep_release_cyc));
     sweep_watch = 1'b0;
     if (transfer == 0 || transfer == 4) sweep_run_one();
+    if ((transfer == 0 && sweep_kind == 2) || (transfer == 6 && sweep_kind == 1)) sweep_outcomes.push_back(sweep_outcome);
 
     if (errors != errors_before) begin
       reads = "no read";
@@ -1637,13 +1783,17 @@
   // acknowledge of a core access is launched by the core, so it is swept from the CORE_CMD write
   // out past its synchronization into CORE_DATA
   task automatic reset_sweep(input int kind);
-    int first [6];
-    int last [6];
-    logic [63:0] patterns [6];
+    int first [8];
+    int last [8];
+    logic [63:0] patterns [8];
     string failed_text;
-    first = '{-3, -3, -3, 4, -3, -3};
-    last = '{10, 10, 8, 34, 10, 10};
-    patterns = '{64'h20, 64'h100_0020_0020, 64'h100_0000_0020, 64'h100_0000_0020, 64'h20, 64'h100_0000_0020};
+    bit switched;
+
+    // START reaches back to 30 cycles before under a core reset, where the access is refused; the run
+    // of an empty slot ends 198 core_clk cycles after its START
+    first = '{kind == 2 ? -30 : -3, -3, -3, 4, -3, -3, 190, -3};
+    last = '{10, 10, 8, 34, 10, 10, 212, 23};
+    patterns = '{64'h20, 64'h100_0020_0020, 64'h100_0000_0020, 64'h100_0000_0020, 64'h20, 64'h100_0000_0020, 64'h0, 64'h0};
     sweep_kind = kind;
     sweep_name = "both_reset";
     if (kind == 1) sweep_name = "apb_reset";
@@ -1657,14 +1807,38 @@
 
     // the bitmap macros have no reset, so the core access word is written before it is read
     bitmap_write(SWEEP_WORD, apb_rand64());
-    for (int t = 0; t < 6; t++) begin
+    for (int t = 0; t < 8; t++) begin
       sweep_bitmap(patterns[t]);
       sweep_failed.delete();
+      sweep_outcomes.delete();
       for (int offset = first[t]; offset <= last[t]; offset++) sweep_point(t, offset);
       failed_text = "";
       foreach (sweep_failed[i]) failed_text = {failed_text, i == 0 ? "" : ",", offset_text(sweep_failed[i])};
-      if (sweep_failed.size() == 0) failed_text = "pass";
+
+      // an apb reset ends the run ABORTED up to some offset and finds it DONE from the next one on
+      if (t == 6 && kind == 1) begin
+        switched = 1'b0;
+        for (int i = 1; i < sweep_outcomes.size(); i++) begin
+          if (sweep_outcomes[i] != sweep_outcomes[i - 1]) begin
+            if (switched || sweep_outcomes[i] != "DONE") begin
+              errors = errors + 1;
+              $display("ERROR %0.3f ns, cycle %0d: %s %s: outcome changes back at offset %s", $realtime, cyc, sweep_name,
+                       sweep_names[t], offset_text(first[t] + i));
+              failed_text = {failed_text, failed_text == "" ? "" : ",", offset_text(first[t] + i)};
+            end
+            switched = 1'b1;
+          end
+        end
+        if (!switched || sweep_outcomes[0] != "ABORTED") begin
+          errors = errors + 1;
+          $display("ERROR %0.3f ns, cycle %0d: %s %s: the window does not hold the run end (%s)", $realtime, cyc, sweep_name,
+                   sweep_names[t], outcome_ranges(first[t]));
+          failed_text = {failed_text, failed_text == "" ? "" : ",", "window"};
+        end
+      end
+      if (sweep_failed.size() == 0 && failed_text == "") failed_text = "pass";
       else failed_text = {"fail at ", failed_text};
+      if (sweep_outcomes.size() > 0) failed_text = {failed_text, " (", outcome_ranges(first[t]), ")"};
       $display("SWEEP %s %s offsets %s..%s: %s", sweep_name, sweep_names[t], offset_text(first[t]), offset_text(last[t]), failed_text);
     end
     knobs_default();
