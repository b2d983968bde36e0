diff --git a/tb/feale_dre_tb.sv b/tb/feale_dre_tb.sv
index 0b98e55..180b597 100644
--- a/tb/feale_dre_tb.sv
+++ b/tb/feale_dre_tb.sv
@@ -2573,7 +2573,9 @@ module feale_dre_tb;
       "races": watchdog_ns = 60000.0;
       "rebuild": watchdog_ns = 100000.0;
       "mixed": watchdog_ns = 200000.0;
-      "both_reset": watchdog_ns = 150000.0;
+      "core_reset": watchdog_ns = 300000.0;
+      "apb_reset": watchdog_ns = 300000.0;
+      "both_reset": watchdog_ns = 350000.0;
       "apb": watchdog_ns = 160000.0;
       default: watchdog_ns = 100000.0;
     endcase
diff --git a/tb/feale_dre_tests.svh b/tb/feale_dre_tests.svh
index 6c3a49d..19a10c7 100644
--- a/tb/feale_dre_tests.svh
+++ b/tb/feale_dre_tests.svh
@@ -543,6 +543,7 @@
     bitmap_random(0, 12);
     load_bitmap(0, 32);
     simple_run(1, 1'b1, 1, 60000);
+    reset_sweep(2);
   endtask
 
   // apb reset alone in mid-traffic: the core drains, the apb side restarts from reset values
@@ -643,6 +644,7 @@
     apb_access(1'b0, A_RUN_BLOCKS, 32'd0, data, err);
     if (!err) fail("access that started one edge after the apb reset was not refused");
     apb_expect(A_RUN_BLOCKS, 32'h20, 32'hFFFF_FFFF, "RUN_BLOCKS after the second apb reset");
+    reset_sweep(1);
   endtask
 
   // both resets from a random state and in each cycle of the crossing transfers
@@ -760,6 +762,7 @@
     end
     write_config(1, 1'b1, 3'b001);
     run_small(1);
+    reset_sweep(3);
   endtask
 
   // the two sectors of slot 0
@@ -1206,3 +1209,463 @@
     load_bitmap(0, 32);
     simple_run(1, 1'b1, 1, 30000);
   endtask
+
+  // reset sweep: each reset kind against each crossing transfer, one core_clk cycle apart
+  localparam int SWEEP_WORD = 101;
+
+  int sweep_kind;
+  string sweep_name;
+  bit sweep_config_lost;
+  real core_rise_time;
+  bit sweep_fallen;
+  real sweep_fall_edge;
+  int sweep_fall_cyc;
+  real sweep_release_edge;
+  int sweep_release_cyc;
+  bit sweep_watch;
+  int sweep_rd_first;
+  int sweep_rd_last;
+  string sweep_seen;
+  string sweep_names [6] = '{"START", "ABORT", "CORE_CMD request", "CORE_CMD acknowledge", "SPARE_PUSH", "EVENT_HI pop"};
+  int sweep_failed[$];
+  logic [31:0] sweep_event_low;
+  logic [28:0] sweep_block;
+
+  always @(posedge core_clk) begin
+    core_rise_time = $realtime;
+    if (sweep_watch && rd_valid) begin
+      if (sweep_rd_first < 0) sweep_rd_first = cyc;
+      sweep_rd_last = cyc;
+    end
+  end
+
+  function automatic string offset_text(input int offset);
+    if (offset < 0) return $sformatf("%0d", offset);
+    return $sformatf("+%0d", offset);
+  endfunction
+
+  task automatic sweep_miss(input string what);
+    errors = errors + 1;
+    if (sweep_seen == "") sweep_seen = what;
+    else sweep_seen = {sweep_seen, "; ", what};
+  endtask
+
+  // no pin edge may share a timestep with a clock edge, where the order of sampling and drive
+  // would be up to the simulator
+  function automatic real clear_of_edges(input real at);
+    real moved;
+    real core_phase;
+    real apb_phase;
+    moved = at;
+    for (int i = 0; i < 4; i++) begin
+      core_phase = moved - core_rise_time - core_period * $floor((moved - core_rise_time) / core_period);
+      apb_phase = moved - apb_rise_time - 5.0 * $floor((moved - apb_rise_time) / 5.0);
+      if (core_phase > 0.002 && core_phase < core_period - 0.002 && apb_phase > 0.002 && apb_phase < 4.998) break;
+      moved = moved + 0.003;
+    end
+    return moved;
+  endfunction
+
+  task automatic note_abort(input int delay);
+    if (run_state == 1) begin
+      run_state = 2;
+      abort_write_cyc = cyc;
+      abort_obs_from = cyc + delay;
+    end else if (run_state == 2 && cyc + delay < abort_obs_from) begin
+      abort_obs_from = cyc + delay;
+    end
+  endtask
+
+  // the pins fall in the core_clk cycle offset cycles after the one that holds the apb_clk edge
+  // ending the transfer's access phase, and rise 160 ns later. At offset 0 they fall after that
+  // edge and before the next core_clk edge, however close the two clocks' edges are.
+  task automatic sweep_reset(input int offset, input logic [11:0] addr, input bit write);
+    real launch;
+    real gap;
+    real fall_at;
+    real release_at;
+    wait (apb_psel && !apb_penable && apb_paddr == addr && apb_pwrite == write);
+    wait (apb_penable);
+    launch = apb_rise_time + 5.0;
+    gap = core_period - (launch - core_rise_time - core_period * $floor((launch - core_rise_time) / core_period));
+    fall_at = clear_of_edges(launch + offset * core_period + (gap > 0.1 ? 0.05 : gap / 2.0));
+    release_at = clear_of_edges(fall_at + RESET_NS);
+    #(fall_at - $realtime);
+    if (sweep_kind != 2) apb_rst_n = 1'b0;
+    if (sweep_kind != 1) core_rst_n = 1'b0;
+    sweep_fall_edge = apb_rise_time;
+    sweep_fall_cyc = cyc;
+    sweep_fallen = 1'b1;
+    if (sweep_kind != 1) note_core_reset();
+    if (sweep_kind != 2) begin
+      note_abort(12);
+      apb_reset_abort = 1'b1;
+      note_apb_reset();
+      sweep_config_lost = 1'b1;
+    end
+    #(release_at - $realtime);
+    if (sweep_kind != 2) apb_rst_n = 1'b1;
+    if (sweep_kind != 1) core_rst_n = 1'b1;
+    sweep_release_edge = apb_rise_time;
+    sweep_release_cyc = cyc;
+  endtask
+
+  task automatic wait_release_edge(input int count);
+    while ($realtime < sweep_release_edge + 5.0 * count - 0.1) @(posedge apb_clk);
+  endtask
+
+  // the bench's view of the transfer once its access phase has ended
+  task automatic sweep_after_access(input int transfer, input logic [31:0] data, input bit err);
+    logic [39:0] source;
+    if (err) sweep_miss("the transfer's own access got apb_pslverr");
+    case (transfer)
+      0: if (err && run_state == 1) run_state = 0;
+      1: note_abort(10);
+      4: begin
+        if (!err && !sweep_fallen) begin
+          spare_q.push_back(sweep_block);
+          spare_model_pop();
+        end
+      end
+      5: begin
+        if (!err) begin
+          source = {data[7:0], sweep_event_low};
+          if (src_sid.exists(source) && s_run[src_sid[source]] != run_id)
+            sweep_miss($sformatf("popped record %h%h of an earlier run", data, sweep_event_low));
+          take_record({data, sweep_event_low});
+        end
+      end
+      default: begin
+      end
+    endcase
+  endtask
+
+  // a core-bound access while the logic behind it is in reset, refused with no effect
+  task automatic sweep_in_reset(input int transfer, input int edge_number);
+    logic [31:0] data;
+    bit err;
+    wait (sweep_fallen);
+    while ($realtime < sweep_fall_edge + 5.0 * edge_number - 0.1) @(posedge apb_clk);
+    case (transfer)
+      0: apb_access(1'b1, A_CTRL, 32'd1, data, err);
+      1: apb_access(1'b1, A_CTRL, 32'd2, data, err);
+      2, 3: apb_access(1'b1, A_CORE_CMD, 32'd1, data, err);
+      4: apb_access(1'b1, A_SPARE_PUSH, {8'h3C, 21'(spare_count)}, data, err);
+      default: apb_access(1'b0, A_EVENT_HI, 32'd0, data, err);
+    endcase
+    if (!err || data != 0)
+      sweep_miss($sformatf("access %0d apb_clk edges into the reset: pslverr %0d data %h", edge_number, err, data));
+  endtask
+
+  task automatic sweep_config(input bit log_done);
+    if (sweep_config_lost || reg_log_done != log_done) begin
+      write_config(1, log_done, 3'(apb_rand(8)));
+      sweep_config_lost = 1'b0;
+    end else begin
+      reg_block[0] = {10'(run_id + 1), 5'd0, 6'h0D};
+      apb_write(A_BLOCK_TABLE, reg_block[0], 0);
+    end
+  endtask
+
+  // one run through to DONE after the reset, on the blocks pushed since
+  task automatic sweep_run_one();
+    sweep_config(reg_log_done);
+    if (spare_q.size() == 0) push_spare(0);
+    k_rd_hold = 1'b0;
+    start_run();
+    wait_run_end(20000);
+    apb_expect(A_STATUS, (1 << ST_DONE) | (1 << ST_SCAN_DONE), 32'h3F, "status after the run that follows the reset");
+    apb_expect(A_SPARE_LEVEL, spare_q.size(), 32'hF, "spare level after the run that follows the reset");
+    run_blk.delete();
+  endtask
+
+  // core access after the reset: the word holds its old value or, for a write, the new one
+  task automatic sweep_core_word(input bit command_write, input logic [63:0] old_word, input logic [63:0] new_word);
+    logic [31:0] data;
+    logic [31:0] low;
+    logic [31:0] high;
+    bit err;
+    int polls;
+    if (sweep_kind != 2) begin
+      wait_release_edge(2);
+      apb_write(A_CORE_ADDR, SWEEP_WORD, 0);
+    end
+    wait_release_edge(sweep_kind == 1 ? 2 : 6);
+    apb_access(1'b1, A_CORE_CMD, 32'd1, data, err);
+    if (err) sweep_miss("first CORE_CMD after the reset refused");
+    polls = 0;
+    do begin
+      apb_read(A_CORE_CMD, data);
+      polls = polls + 1;
+    end while (data[0] && polls < 200);
+    if (data[0]) sweep_miss("CORE_CMD read after the reset never completed");
+    apb_read(A_CORE_DATA_LO, low);
+    apb_read(A_CORE_DATA_HI, high);
+    if ({high, low} !== old_word && !(command_write && {high, low} === new_word))
+      sweep_miss($sformatf("bitmap word %0d reads %h, old %h, written %h", SWEEP_WORD, {high, low}, old_word, command_write ? new_word : old_word));
+    bitmap[SWEEP_WORD] = {high, low};
+    core_data = {high, low};
+    core_data_known = 1'b1;
+  endtask
+
+  // START and apb_rst_n: either the start is lost with the apb registers and no run starts, or the
+  // run starts and the reset aborts it, so that it ends ABORTED after a drain
+  task automatic sweep_start_outcome(input logic [31:0] status_before);
+    logic [31:0] status;
+    int polls;
+    bit read_seen;
+    bit read_late;
+    string ending;
+    apb_read(A_STATUS, status);
+    polls = 0;
+    while (status[ST_BUSY] && polls < 60) begin
+      apb_read(A_STATUS, status);
+      polls = polls + 1;
+    end
+    read_late = sweep_rd_last > sweep_fall_cyc + 12;
+    if (status[ST_BUSY]) begin
+      sweep_miss($sformatf("run still busy %0d cycles after the release, rd_valid high %0d cycles after the fall",
+                           cyc - sweep_release_cyc, sweep_rd_last - sweep_fall_cyc));
+      k_rd_hold = 1'b0;
+      wait_run_end(20000);
+      apb_read(A_STATUS, status);
+      ending = "neither DONE nor ABORTED";
+      if (status[ST_DONE]) ending = "DONE";
+      else if (status[ST_ABORTED]) ending = "ABORTED";
+      sweep_miss($sformatf("with rd_ready released the run ended with STATUS %h (%s)", status, ending));
+    end else begin
+      read_seen = sweep_rd_first >= 0;
+      if (!(!read_seen && status[ST_DONE] == status_before[ST_DONE] && status[ST_ABORTED] == status_before[ST_ABORTED]) &&
+          !(status[ST_ABORTED] && !status[ST_DONE] && !read_late))
+        sweep_miss($sformatf("STATUS %h before, %h after; %s", status_before, status,
+                             !read_seen ? "no read" : $sformatf("rd_valid from %0d to %0d cycles after the fall",
+                                                                sweep_rd_first - sweep_fall_cyc, sweep_rd_last - sweep_fall_cyc)));
+    end
+    run_state = 0;
+  endtask
+
+  task automatic sweep_point(input int transfer, input int offset);
+    int errors_before;
+    logic [31:0] status_before;
+    logic [31:0] data;
+    logic [31:0] wdata;
+    logic [11:0] addr;
+    logic [63:0] old_word;
+    logic [63:0] new_word;
+    bit write;
+    bit err;
+    bit command_write;
+    bit early;
+    int in_reset_edge;
+    int boundary;
+    string reads;
+
+    errors_before = errors;
+    sweep_seen = "";
+    sweep_fallen = 1'b0;
+    sweep_rd_first = -1;
+    sweep_rd_last = -1;
+    k_rd_hold = 1'b1;
+    k_rd_ready = 1024;
+    write = 1'b1;
+    command_write = 1'b0;
+    old_word = '0;
+    new_word = '0;
+    status_before = '0;
+    early = sweep_kind == 1 && apb_rand(4) == 0;
+    in_reset_edge = (sweep_kind == 2 ? 5 : 1) + apb_rand(16);
+    boundary = sweep_kind == 1 ? 2 : 6;
+    apb_write(A_IRQ_STATUS, 32'h7, 0);
+
+    // random start state, then the transfer
+    case (transfer)
+      0: begin
+        sweep_config(1'(apb_rand(2)));
+        repeat (1 + apb_rand(2)) push_spare(0);
+        apb_read(A_STATUS, status_before);
+        start_run_model();
+        addr = A_CTRL;
+        wdata = 32'd1;
+      end
+      1: begin
+        sweep_config(1'(apb_rand(2)));
+        push_spare(0);
+        k_rd_hold = apb_rand(2) == 0;
+        k_rd_ready = 800;
+        start_run();
+        core_wait(20 + apb_rand(600));
+        addr = A_CTRL;
+        wdata = 32'd2;
+      end
+      2, 3: begin
+        sweep_config(1'(apb_rand(2)));
+        if (apb_rand(2) == 0) begin
+          push_spare(0);
+          k_rd_hold = apb_rand(2) == 0;
+          start_run();
+          core_wait(apb_rand(300));
+        end
+        command_write = apb_rand(2) == 0;
+        old_word = bitmap[SWEEP_WORD];
+        new_word = apb_rand64();
+        apb_write(A_CORE_ADDR, SWEEP_WORD, 0);
+        if (command_write) begin
+          apb_write(A_CORE_DATA_LO, new_word[31:0], 0);
+          apb_write(A_CORE_DATA_HI, new_word[63:32], 0);
+        end
+        addr = A_CORE_CMD;
+        wdata = command_write ? 32'd2 : 32'd1;
+      end
+      4: begin
+        sweep_config(1'(apb_rand(2)));
+        if (apb_rand(2) == 0) begin
+          start_run();
+          core_wait(apb_rand(100));
+        end else begin
+          repeat (apb_rand(3)) push_spare(0);
+        end
+        sweep_block = {8'h2A, 21'(21'h4000 + spare_count * 3)};
+        spare_count = spare_count + 1;
+        addr = A_SPARE_PUSH;
+        wdata = sweep_block;
+      end
+      default: begin
+        sweep_config(1'b1);
+        push_spare(0);
+        k_rd_hold = 1'b0;
+        start_run();
+        wait_run_end_nodrain(20000, 1'b0);
+        k_rd_hold = 1'b1;
+        apb_expect(A_EVENT_LEVEL, 2, 32'h1F, "two records before the pop");
+        apb_read(A_EVENT_LO, sweep_event_low);
+        addr = A_EVENT_HI;
+        write = 1'b0;
+        wdata = 32'd0;
+      end
+    endcase
+
+    sweep_watch = 1'b1;
+    fork
+      begin
+        apb_access(write, addr, wdata, data, err);
+        sweep_after_access(transfer, data, err);
+        sweep_in_reset(transfer, in_reset_edge);
+      end
+      sweep_reset(offset, addr, write);
+    join
+
+    // an access that starts one edge too early is refused
+    if (early) begin
+      wait_release_edge(1);
+      apb_access(1'b0, A_STATUS, 32'd0, data, err);
+      if (!err) sweep_miss("access starting on the first apb_clk edge after the release not refused");
+    end
+
+    // the first access at the earliest edge the reset allows, then the outcome
+    case (transfer)
+      0: begin
+        wait_release_edge(boundary);
+        if (sweep_kind == 1) begin
+          sweep_start_outcome(status_before);
+        end else begin
+          apb_read(A_STATUS, data);
+          if ((data & 32'h3F) != 0) sweep_miss($sformatf("STATUS %h after the reset", data));
+          if (sweep_kind == 2) apb_expect(A_IRQ_STATUS, 1 << IRQ_RUN_END, 32'h1, "RUN_END after a start met by the core reset");
+        end
+      end
+      1: begin
+        wait_release_edge(boundary);
+        apb_access(1'b1, A_CTRL, 32'd2, data, err);
+        if (err) sweep_miss("ABORT at the first access after the reset refused");
+        if (sweep_kind != 1) begin
+          apb_read(A_STATUS, data);
+          if ((data & 32'h3F) != 0) sweep_miss($sformatf("STATUS %h after the reset", data));
+          if (sweep_kind == 2) apb_expect(A_IRQ_STATUS, 1 << IRQ_RUN_END, 32'h1, "RUN_END after a run met by the core reset");
+        end
+      end
+      2, 3: sweep_core_word(command_write, old_word, new_word);
+      4: begin
+        wait_release_edge(boundary);
+        push_spare(0);
+        apb_expect(A_SPARE_LEVEL, spare_q.size(), 32'hF, "spare level after the first push");
+      end
+      default: begin
+        wait_release_edge(boundary);
+        apb_access(1'b0, A_EVENT_HI, 32'd0, data, err);
+        if (!err || data != 0) sweep_miss($sformatf("EVENT_HI after the reset: %h pslverr %0d", data, err));
+        apb_expect(A_EVENT_LEVEL, 0, 32'h1F, "event level after the reset");
+      end
+    endcase
+
+    // a run met by the apb reset drains and ends ABORTED; none outlives a core reset
+    if (run_state == 2) begin
+      k_rd_hold = 1'b0;
+      wait_run_end(30000);
+      apb_read(A_STATUS, data);
+      if ((data & 32'h1B) != (1 << ST_ABORTED)) sweep_miss($sformatf("STATUS %h after the drain", data));
+    end
+    if (sweep_kind != 1 && sweep_rd_last > sweep_release_cyc)
+      sweep_miss($sformatf("rd_valid %0d cycles after the core reset", sweep_rd_last - sweep_release_cyc));
+    sweep_watch = 1'b0;
+    if (transfer == 0 || transfer == 4) sweep_run_one();
+
+    if (errors != errors_before) begin
+      reads = "no read";
+      if (sweep_rd_first >= 0)
+        reads = $sformatf("rd_valid from %0d to %0d cycles after the fall", sweep_rd_first - sweep_fall_cyc, sweep_rd_last - sweep_fall_cyc);
+      sweep_failed.push_back(offset);
+      if (sweep_seen == "") sweep_seen = "see the errors above";
+      $display("ERROR %0.3f ns, cycle %0d: %s %s offset %s: %s (%s, %0d checks failed)", $realtime, cyc, sweep_name,
+               sweep_names[transfer], offset_text(offset), sweep_seen, reads, errors - errors_before);
+
+      // both resets bring the engine and the bench back to a known state
+      k_rd_hold = 1'b0;
+      reset_both(RESET_NS);
+      apb_idle(3);
+      wait_core_seen_out_of_reset();
+      run_state = 0;
+      sweep_config_lost = 1'b1;
+    end
+  endtask
+
+  task automatic sweep_bitmap(input logic [63:0] pattern);
+    for (int w = 1; w < 32; w++) if (bitmap[w] != 0) bitmap_write(w, 64'd0);
+    if (bitmap[0] != pattern) bitmap_write(0, pattern);
+  endtask
+
+  // offsets in core_clk cycles from the apb_clk edge that ends the transfer's access phase; the
+  // acknowledge of a core access is launched by the core, so it is swept from the CORE_CMD write
+  // out past its synchronization into CORE_DATA
+  task automatic reset_sweep(input int kind);
+    int first [6];
+    int last [6];
+    logic [63:0] patterns [6];
+    string failed_text;
+    first = '{-3, -3, -3, 4, -3, -3};
+    last = '{10, 10, 8, 34, 10, 10};
+    patterns = '{64'h20, 64'h100_0020_0020, 64'h100_0000_0020, 64'h100_0000_0020, 64'h20, 64'h100_0000_0020};
+    sweep_kind = kind;
+    sweep_name = "both_reset";
+    if (kind == 1) sweep_name = "apb_reset";
+    else if (kind == 2) sweep_name = "core_reset";
+    knobs_default();
+    k_rsp_min = 8;
+    k_rsp_max = 24;
+    k_pg_min = 10;
+    k_pg_max = 40;
+    sweep_config_lost = 1'b1;
+
+    // the bitmap macros have no reset, so the core access word is written before it is read
+    bitmap_write(SWEEP_WORD, apb_rand64());
+    for (int t = 0; t < 6; t++) begin
+      sweep_bitmap(patterns[t]);
+      sweep_failed.delete();
+      for (int offset = first[t]; offset <= last[t]; offset++) sweep_point(t, offset);
+      failed_text = "";
+      foreach (sweep_failed[i]) failed_text = {failed_text, i == 0 ? "" : ",", offset_text(sweep_failed[i])};
+      if (sweep_failed.size() == 0) failed_text = "pass";
+      else failed_text = {"fail at ", failed_text};
+      $display("SWEEP %s %s offsets %s..%s: %s", sweep_name, sweep_names[t], offset_text(first[t]), offset_text(last[t]), failed_text);
+    end
+    knobs_default();
+  endtask
