diff -ruN a/tb/feale_dre_tb.sv b/tb/feale_dre_tb.sv
--- a/tb/feale_dre_tb.sv
+++ b/tb/feale_dre_tb.sv
@@ -1858,6 +1858,36 @@
     end
   end
 
+  // every STATUS read shows one state of the run
+  // Reads near a core reset are not judged, because the reset clears the bits on both sides and
+  // STATUS settles on CORE_RESET alone only some edges later. An apb reset starts afresh.
+  logic [31:0] status_seen;
+  bit status_busy_seen;
+  bit status_drain_seen;
+  int status_judged_from;
+
+  always @(negedge apb_clk) begin
+    logic [5:0] s;
+    if (!core_rst_n) status_judged_from = apb_cyc + 8;
+    if (!core_rst_n || apb_hi < 2) begin
+      status_busy_seen = 1'b0;
+      status_drain_seen = 1'b0;
+    end else if (apb_checks_on && apb_psel && apb_penable && !apb_pwrite && apb_paddr == A_STATUS && !apb_pslverr) begin
+      s = apb_prdata[5:0];
+      status_seen = apb_prdata;
+      if (apb_cyc >= status_judged_from) begin
+        if ((s[ST_BUSY] || s[ST_DRAINING]) && (s[ST_DONE] || s[ST_ABORTED]))
+          fail($sformatf("STATUS %h shows a run outcome while busy or draining", s));
+        else if (status_busy_seen && !s[ST_BUSY] && !(s[ST_DONE] || s[ST_ABORTED] || s[ST_CORE_RESET]))
+          fail($sformatf("STATUS %h idle after a run without its outcome", s));
+        else if (status_drain_seen && s[ST_BUSY] && !s[ST_DRAINING])
+          fail($sformatf("STATUS %h busy without DRAINING in a drain", s));
+      end
+      status_busy_seen = s[ST_BUSY];
+      status_drain_seen = s[ST_BUSY] && (s[ST_DRAINING] || status_drain_seen);
+    end
+  end
+
   // apb master
   // one process owns the bus and drives it half a nanosecond after the rising edge, like a
   // peer with output delay, so that no sampling edge races the drive. Callers post a request
@@ -2134,14 +2164,23 @@
     spare_model_pop();
   endtask
 
+  // read STATUS in the access right after each accepted START
+  bit start_status_check;
+
   task automatic start_run_body();
     logic [31:0] rdata;
     bit err;
+    logic [31:0] status_before;
+    status_before = status_seen;
     start_run_model();
     apb_access(1'b1, A_CTRL, 32'd1, rdata, err);
     if (err) begin
       fail("START refused");
       run_state = 0;
+    end else if (start_status_check) begin
+      apb_read(A_STATUS, rdata);
+      if (rdata[5:0] !== 6'h01)
+        fail($sformatf("STATUS %h in the access right after an accepted START, expected 01 (last STATUS read before it %h)", rdata[5:0], status_before[5:0]));
     end
   endtask
 
@@ -2554,6 +2593,11 @@
     fig_rebuild_n = 0;
     core_data_known = 1'b0;
     core_data = '0;
+    start_status_check = 1'b0;
+    status_seen = '0;
+    status_busy_seen = 1'b0;
+    status_drain_seen = 1'b0;
+    status_judged_from = 0;
     abort_write_cyc = NEVER;
     abort_obs_from = NEVER;
     abort_port_from = NEVER;
diff -ruN a/tb/feale_dre_tests.svh b/tb/feale_dre_tests.svh
--- a/tb/feale_dre_tests.svh
+++ b/tb/feale_dre_tests.svh
@@ -329,10 +329,12 @@
   endtask
 
   // abort in mid-rebuild with a read waiting on rd_ready, then a full run
+  // every start here reads STATUS in the access after it
   task automatic test_abort();
     logic [31:0] status;
     int waited;
     bit found;
+    start_status_check = 1'b1;
     k_pg_fail = 200;
     k_out_stall = 30;
     k_rsp_min = 8;
@@ -435,6 +437,7 @@
     end
 
     drain_with_out_stalled();
+    start_status_check = 1'b0;
   endtask
 
   // out_ready low from the run start, and an abort while the first sector arrives with every
diff -ruN a/tb/status_crossing_tb.sv b/tb/status_crossing_tb.sv
--- a/tb/status_crossing_tb.sv
+++ b/tb/status_crossing_tb.sv
@@ -0,0 +1,683 @@
+`timescale 1ns/100fs
+
+module status_crossing_tb;
+  localparam real CORE_PERIOD = 0.6451;
+  localparam real APB_PERIOD = 5.0;
+  localparam logic [11:0] A_CTRL = 12'h000;
+  localparam logic [11:0] A_STATUS = 12'h004;
+  localparam int BUSY = 0;
+  localparam int DRAINING = 1;
+  localparam int CORE_RESET = 2;
+  localparam int DONE = 3;
+  localparam int ABORTED = 4;
+  localparam int SCAN_DONE = 5;
+
+  // scenarios, and the run ends where a split sampling is counted
+  localparam int NORMAL = 0;
+  localparam int ABORT = 1;
+  localparam int APB_RESET = 2;
+  localparam int CORE_RESET_DONE = 3;
+  localparam int CORE_RESET_ABORTED = 4;
+  localparam int CORE_RESET_RUN = 5;
+  localparam int RUN_END = 0;
+  localparam int DRAIN_END_ABORT = 1;
+  localparam int DRAIN_END_RESET = 2;
+  localparam int CLEAR_DONE = 3;
+  localparam int CLEAR_ABORTED = 4;
+  localparam int CLEAR_RUN = 5;
+  localparam int OTHER = 6;
+
+  // clocks
+  // The core clock alternates two half periods to keep 645.1 ps on a 100 fs grid. A stretch
+  // lengthens one low phase of apb_clk while the bits are quiet, which moves its phase.
+  logic core_clk = 1'b0;
+  logic apb_clk = 1'b0;
+  real apb_stretch = 0.0;
+
+  always begin
+    #0.3225 core_clk = 1'b1;
+    #0.3226 core_clk = 1'b0;
+  end
+
+  always begin
+    #(APB_PERIOD / 2) apb_clk = 1'b1;
+    #(APB_PERIOD / 2) apb_clk = 1'b0;
+    if (apb_stretch > 0.0) begin
+      #(apb_stretch);
+      apb_stretch = 0.0;
+    end
+  end
+
+  // reset pins and their synchronizers
+  logic core_rst_n = 1'b1;
+  logic apb_rst_n = 1'b1;
+  logic [1:0] core_rst_stages = 2'b00;
+  logic [1:0] apb_rst_stages = 2'b00;
+
+  always @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) core_rst_stages <= 2'b00;
+    else core_rst_stages <= {core_rst_stages[0], 1'b1};
+  end
+
+  always @(posedge apb_clk or negedge apb_rst_n) begin
+    if (!apb_rst_n) apb_rst_stages <= 2'b00;
+    else apb_rst_stages <= {apb_rst_stages[0], 1'b1};
+  end
+
+  wire core_rst = ~core_rst_stages[1];
+  wire apb_rst = ~apb_rst_stages[1];
+
+  // the scanner's own reset register, as in the top level
+  logic scanner_rst = 1'b1;
+
+  always @(posedge core_clk) scanner_rst <= core_rst;
+
+  // apb side and crossings, wired as in the top level
+  logic apb_psel = 1'b0;
+  logic apb_penable = 1'b0;
+  logic apb_pwrite = 1'b0;
+  logic [11:0] apb_paddr = '0;
+  logic [31:0] apb_pwdata = '0;
+  wire [31:0] apb_prdata;
+  wire apb_pslverr;
+  wire irq;
+
+  wire core_block;
+  wire core_clear;
+  wire core_apb_in_reset;
+  wire apb_block;
+  wire apb_clear;
+  wire apb_core_in_reset;
+  wire start_busy;
+  wire run_busy;
+  wire run_draining;
+  wire run_done;
+  wire run_aborted;
+  wire run_scan_done;
+  wire start_request;
+  wire abort_request;
+  wire [5:0] run_blocks;
+  wire [7:0] retire_die;
+  wire log_done;
+  wire [16*8-1:0] stripe_die;
+  wire [32*21-1:0] block_table;
+  wire start_pulse;
+  wire abort_pulse;
+
+  logic stat_busy;
+  logic stat_draining;
+  logic stat_done;
+  logic stat_aborted;
+  logic stat_scan_done;
+  logic stat_run_end;
+  logic busy_late;
+  logic draining_late;
+  logic done_late;
+  logic aborted_late;
+  logic scan_done_late;
+
+  dre_cdc_reset u_cdc_reset (
+    .core_clk(core_clk),
+    .core_rst(core_rst),
+    .apb_clk(apb_clk),
+    .apb_rst(apb_rst),
+    .core_block(core_block),
+    .core_clear(core_clear),
+    .core_apb_in_reset(core_apb_in_reset),
+    .apb_block(apb_block),
+    .apb_clear(apb_clear),
+    .apb_core_in_reset(apb_core_in_reset)
+  );
+
+  dre_regs u_regs (
+    .apb_clk(apb_clk),
+    .apb_rst(apb_rst),
+    .apb_psel(apb_psel),
+    .apb_penable(apb_penable),
+    .apb_pwrite(apb_pwrite),
+    .apb_paddr(apb_paddr),
+    .apb_pwdata(apb_pwdata),
+    .apb_prdata(apb_prdata),
+    .apb_pslverr(apb_pslverr),
+    .irq(irq),
+    .core_in_reset(apb_core_in_reset),
+    .start_busy(start_busy),
+    .run_busy(run_busy),
+    .run_draining(run_draining),
+    .run_done(run_done),
+    .run_aborted(run_aborted),
+    .run_scan_done(run_scan_done),
+    .start_request(start_request),
+    .abort_request(abort_request),
+    .run_blocks(run_blocks),
+    .retire_die(retire_die),
+    .log_done(log_done),
+    .stripe_die(stripe_die),
+    .block_table(block_table),
+    .spare_level(4'd0),
+    .spare_push(),
+    .spare_push_block(),
+    .event_level(5'd0),
+    .event_head(64'd0),
+    .event_pop(),
+    .access_busy(1'b0),
+    .access_done(1'b0),
+    .access_rdata(64'd0),
+    .access_request(),
+    .access_write(),
+    .core_address(),
+    .core_data()
+  );
+
+  dre_cdc_control u_cdc_control (
+    .apb_clk(apb_clk),
+    .apb_block(apb_block),
+    .apb_clear(apb_clear),
+    .start_request(start_request),
+    .abort_request(abort_request),
+    .apb_run_blocks(run_blocks),
+    .apb_retire_die(retire_die),
+    .apb_log_done(log_done),
+    .apb_stripe_die(stripe_die),
+    .apb_block_table(block_table),
+    .start_busy(start_busy),
+    .core_clk(core_clk),
+    .core_rst(core_rst),
+    .core_block(core_block),
+    .core_clear(core_clear),
+    .core_apb_in_reset(core_apb_in_reset),
+    .stat_busy(stat_busy),
+    .stat_run_end(stat_run_end),
+    .start_pulse(start_pulse),
+    .abort_pulse(abort_pulse),
+    .cfg_run_blocks(),
+    .cfg_retire_die(),
+    .cfg_log_done(),
+    .cfg_stripe_die(),
+    .cfg_block_table()
+  );
+
+  dre_cdc_status u_cdc_status (
+    .apb_clk(apb_clk),
+    .stat_busy(busy_late),
+    .stat_draining(draining_late),
+    .stat_done(done_late),
+    .stat_aborted(aborted_late),
+    .stat_scan_done(scan_done_late),
+    .run_busy(run_busy),
+    .run_draining(run_draining),
+    .run_done(run_done),
+    .run_aborted(run_aborted),
+    .run_scan_done(run_scan_done)
+  );
+
+  // path delays to the first synchronizer stages, each below one core period
+  real busy_delay = 0.0;
+  real draining_delay = 0.0;
+  real done_delay = 0.0;
+  real aborted_delay = 0.0;
+  real scan_done_delay = 0.0;
+
+  always @(stat_busy) busy_late <= #(busy_delay) stat_busy;
+  always @(stat_draining) draining_late <= #(draining_delay) stat_draining;
+  always @(stat_done) done_late <= #(done_delay) stat_done;
+  always @(stat_aborted) aborted_late <= #(aborted_delay) stat_aborted;
+  always @(stat_scan_done) scan_done_late <= #(scan_done_delay) stat_scan_done;
+
+  // core side: the scanner's run control, with the scan and the entries reduced to counts
+  localparam logic [1:0] IDLE = 2'd0;
+  localparam logic [1:0] RUN = 2'd1;
+  localparam logic [1:0] DRAIN = 2'd2;
+
+  logic [1:0] run_state;
+  int walk_count;
+  int drain_count;
+  int scan_cycles = 10;
+  int end_cycles = 10;
+  int drain_cycles = 10;
+  bit core_started;
+  bit scan_finished;
+  int walk_edge;
+  int scenario = NORMAL;
+
+  // In phased cases a run or drain ends only at a core edge that an apb_clk edge follows
+  // within one core period, where the delays decide what that edge samples.
+  bit phased;
+  real apb_next_rise = 0.0;
+  int apb_edges = 0;
+
+  always @(posedge apb_clk) apb_next_rise = $realtime + APB_PERIOD;
+
+  wire walk_start = (run_state == IDLE) & start_pulse;
+  wire walk_done = walk_count >= scan_cycles;
+  wire abort_accept = (run_state == RUN) & abort_pulse;
+
+  always @(posedge core_clk) begin
+    bit end_ready;
+    bit run_end;
+    bit drain_end;
+    end_ready = (!phased || apb_next_rise - $realtime < CORE_PERIOD) &&
+                ((run_state == RUN) ? walk_count >= scan_cycles + end_cycles : drain_count >= drain_cycles);
+    run_end = (run_state == RUN) & ~abort_pulse & walk_done & stat_scan_done & end_ready;
+    drain_end = run_state[1] & end_ready;
+    if (scanner_rst) begin
+      run_state <= IDLE;
+      walk_count <= 0;
+      drain_count <= 0;
+      stat_busy <= 1'b0;
+      stat_draining <= 1'b0;
+      stat_done <= 1'b0;
+      stat_aborted <= 1'b0;
+      stat_scan_done <= 1'b0;
+      stat_run_end <= 1'b0;
+    end else begin
+      walk_count <= walk_start ? 0 : walk_count + 1;
+      drain_count <= abort_accept ? 0 : drain_count + 1;
+      stat_run_end <= run_end | drain_end;
+      if (walk_start | abort_accept | run_end | drain_end) begin
+        run_state <= walk_start ? RUN : abort_accept ? DRAIN : IDLE;
+      end
+      stat_draining <= abort_accept | (stat_draining & ~drain_end);
+      stat_busy <= walk_start | (stat_busy & ~run_end & ~drain_end);
+      stat_done <= run_end | (stat_done & ~walk_start);
+      stat_aborted <= drain_end | (stat_aborted & ~walk_start);
+      stat_scan_done <= ((run_state == RUN) & walk_done) | (stat_scan_done & ~walk_start);
+    end
+    if (core_started && stat_scan_done) scan_finished = 1'b1;
+    if (walk_start) begin
+      core_started = 1'b1;
+      walk_edge = apb_edges;
+    end
+  end
+
+  // split samplings: an apb_clk edge that finds some bits of one core event crossed and
+  // others not, counted by event
+  wire [4:0] core_bits = {stat_busy, stat_draining, stat_done, stat_aborted, stat_scan_done};
+  wire [4:0] late_bits = {busy_late, draining_late, done_late, aborted_late, scan_done_late};
+  logic [4:0] bits_before = '0;
+  logic [4:0] bits_now = '0;
+  int last_event = OTHER;
+  int split [7];
+
+  // latency: the latest apb_clk edge after the core's end, counted from one, whose read still shows BUSY
+  int end_edge = -1;
+  int sample_edge = 0;
+  int busy_lag [6] = '{0, 0, 0, 0, 0, 0};
+
+  // taken just after the core edge, once every bit of the event has changed
+  always @(posedge core_clk) begin
+    #0.0001;
+    if (core_bits != bits_now) begin
+      bits_before = bits_now;
+      bits_now = core_bits;
+      if (scanner_rst) begin
+        last_event = bits_before[2] ? CLEAR_DONE : bits_before[1] ? CLEAR_ABORTED : CLEAR_RUN;
+      end else if (bits_before[4] && !bits_now[4]) begin
+        last_event = bits_now[2] ? RUN_END : (scenario == APB_RESET) ? DRAIN_END_RESET : DRAIN_END_ABORT;
+        end_edge = apb_edges;
+      end else begin
+        last_event = OTHER;
+      end
+    end
+  end
+
+  always @(posedge apb_clk) begin
+    apb_edges = apb_edges + 1;
+    if (late_bits != bits_now && late_bits != bits_before) split[last_event] = split[last_event] + 1;
+  end
+
+  // checks
+  int failures = 0;
+  int reads = 0;
+  int cases = 4096;
+  int seed = 1;
+  bit fresh;
+  bit busy_seen;
+  bit drain_seen;
+  bit ended;
+  string scenario_name [6] = '{"normal run", "run aborted by CTRL.ABORT", "run aborted by an apb reset",
+                               "core reset after DONE", "core reset after ABORTED", "core reset during a run"};
+
+  // failures by rule, the first three of each printed
+  localparam int RULES = 11;
+  int broken [RULES];
+  string rule_name [RULES] = '{"read after START", "CORE_RESET", "outcome while busy", "stale SCAN_DONE",
+                               "BUSY without DRAINING", "busy after the end", "wrong idle value", "sequence or latency",
+                               "read before CORE_RESET", "read with CORE_RESET", "read after the core reset"};
+
+  function automatic void fail(input int rule, input string what);
+    failures = failures + 1;
+    broken[rule] = broken[rule] + 1;
+    if (broken[rule] <= 3) $display("FAIL %0.3f ns, %s: %s (delays busy %0.4f draining %0.4f done %0.4f aborted %0.4f scan_done %0.4f)",
+                                     $realtime, scenario_name[scenario], what, busy_delay, draining_delay, done_delay, aborted_delay, scan_done_delay);
+  endfunction
+
+  function automatic void judge(input logic [5:0] s);
+    logic [5:0] outcome;
+    outcome = {stat_scan_done, stat_aborted, stat_done, 3'b000};
+    reads = reads + 1;
+    if (s[BUSY] && end_edge >= 0 && sample_edge - end_edge > busy_lag[scenario]) busy_lag[scenario] = sample_edge - end_edge;
+    if (s[BUSY] && end_edge >= 0 && sample_edge - end_edge > 3) fail(7, $sformatf("STATUS %h at apb_clk edge %0d after the core's end", s, sample_edge - end_edge));
+    if ($isunknown(s)) begin
+      fail(7, $sformatf("STATUS %h unknown", s));
+    end else if (fresh) begin
+      fresh = 1'b0;
+      if (s !== 6'h01) fail(0, $sformatf("STATUS %h right after an accepted START, expected 01", s));
+    end else if (s[CORE_RESET]) begin
+      fail(1, $sformatf("STATUS %h shows CORE_RESET", s));
+    end else if ((s[BUSY] || s[DRAINING]) && (s[DONE] || s[ABORTED])) begin
+      fail(2, $sformatf("STATUS %h shows an outcome while busy or draining", s));
+    end else if (s[BUSY] && s[SCAN_DONE] && !(core_started && stat_scan_done)) begin
+      fail(3, $sformatf("STATUS %h shows SCAN_DONE of the previous run", s));
+    end else if (drain_seen && s[BUSY] && !s[DRAINING]) begin
+      fail(4, $sformatf("STATUS %h busy without DRAINING after DRAINING showed", s));
+    end else if (ended && s[BUSY]) begin
+      fail(5, $sformatf("STATUS %h busy again after the run end", s));
+    end else if (!s[BUSY] && busy_seen) begin
+      if (run_state != IDLE) fail(6, $sformatf("STATUS %h idle while the core still runs", s));
+      else if (s !== outcome) fail(6, $sformatf("STATUS %h after the run end, expected %h", s, outcome));
+      ended = 1'b1;
+    end
+    busy_seen = busy_seen || s[BUSY];
+    drain_seen = drain_seen || (s[BUSY] && s[DRAINING]);
+  endfunction
+
+  // core reset phases
+  bit reset_fell;
+  bit reset_seen;
+  bit reset_released;
+  bit run_at_reset;
+  bit abort_written;
+  int fall_edge;
+  logic [5:0] status_last = '0;
+  logic [5:0] status_held;
+  int pending_reads = 0;
+  int core_reset_reads = 0;
+  int reset_values [64];
+
+  // BUSY of a pending start may read with CORE_RESET in the first such read only, because the
+  // apb side drops the start one cycle after it sees the core's reset request. A start that
+  // reached the core stays pending until its acknowledge has crossed, by the third apb_clk edge.
+  function automatic void judge_reset(input logic [5:0] s);
+    bit pending;
+    reads = reads + 1;
+    pending = run_at_reset && !reset_seen && sample_edge - fall_edge < 5 && (!core_started || sample_edge - walk_edge <= 3);
+    if ($isunknown(s)) begin
+      fail(7, $sformatf("STATUS %h unknown", s));
+    end else if (s[CORE_RESET]) begin
+      core_reset_reads = core_reset_reads + 1;
+      reset_values[s] = reset_values[s] + 1;
+      if (reset_released) fail(10, $sformatf("STATUS %h shows CORE_RESET again after it fell", s));
+      else if (s === 6'h05 && pending) pending_reads = pending_reads + 1;
+      else if (s !== 6'h04) fail(9, $sformatf("STATUS %h with CORE_RESET, expected 04", s));
+      reset_seen = 1'b1;
+    end else if (reset_seen) begin
+      reset_released = 1'b1;
+      if (s !== 6'h00) fail(10, $sformatf("STATUS %h after the core reset, expected 00", s));
+    end else if (sample_edge - fall_edge >= 5) begin
+      fail(8, $sformatf("STATUS %h without CORE_RESET at apb_clk edge %0d after the fall", s, sample_edge - fall_edge));
+    end else if (!run_at_reset) begin
+      if (s !== status_held) fail(8, $sformatf("STATUS %h before CORE_RESET showed, expected %h", s, status_held));
+    end else if (fresh) begin
+      fresh = 1'b0;
+      if (s !== 6'h01) fail(0, $sformatf("STATUS %h right after an accepted START, expected 01", s));
+    end else if (!s[BUSY] || s[DONE] || s[ABORTED] || (s[DRAINING] && !abort_written) || (s[SCAN_DONE] && !scan_finished)) begin
+      fail(8, $sformatf("STATUS %h before CORE_RESET showed, expected the run", s));
+    end
+  endfunction
+
+  // apb master, called half a nanosecond after a rising edge and returning at the same point
+  // of the cycle after the access, so that accesses follow back to back
+  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
+                            output logic [31:0] rdata, output bit error);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = write;
+    apb_paddr = address;
+    apb_pwdata = data;
+    @(posedge apb_clk);
+    #0.5;
+    sample_edge = apb_edges;
+    apb_penable = 1'b1;
+    @(negedge apb_clk);
+    rdata = apb_prdata;
+    error = apb_pslverr;
+    @(posedge apb_clk);
+    #0.5;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+  endtask
+
+  task automatic read_status();
+    logic [31:0] data;
+    bit error;
+    apb_access(1'b0, A_STATUS, 32'd0, data, error);
+    if (!error) begin
+      if (reset_fell) judge_reset(data[5:0]);
+      else judge(data[5:0]);
+      status_last = data[5:0];
+    end
+  endtask
+
+  task automatic start_run();
+    logic [31:0] data;
+    bit error;
+    core_started = 1'b0;
+    scan_finished = 1'b0;
+    end_edge = -1;
+    apb_access(1'b1, A_CTRL, 32'd1, data, error);
+    if (error) fail(7, "START refused");
+    fresh = 1'b1;
+    busy_seen = 1'b0;
+    drain_seen = 1'b0;
+    ended = 1'b0;
+  endtask
+
+  task automatic poll_to_end();
+    int after_end;
+    after_end = 0;
+    for (int n = 0; n < 200 && after_end < 4; n++) begin
+      read_status();
+      if (ended) after_end = after_end + 1;
+    end
+    if (!ended) fail(7, "no run end seen in 200 reads");
+  endtask
+
+  task automatic idle_cycles(input int count);
+    repeat (count) @(posedge apb_clk);
+    #0.5;
+  endtask
+
+  // In phased cases the scanner clears at a core edge that an apb_clk edge follows within
+  // one core period, so the delays decide which of the clearing bits that edge samples.
+  task automatic pulse_core_reset();
+    if (phased) begin
+      do @(posedge core_clk);
+      while (apb_next_rise - $realtime < 2 * CORE_PERIOD || apb_next_rise - $realtime > 3 * CORE_PERIOD);
+      #(CORE_PERIOD / 20 + pick_ns(CORE_PERIOD * 0.9));
+    end else begin
+      #(pick_ns(APB_PERIOD));
+    end
+    status_held = status_last;
+    fall_edge = apb_edges;
+    reset_fell = 1'b1;
+    core_rst_n = 1'b0;
+    repeat (32 + pick(3)) @(posedge apb_clk);
+    #(pick_ns(APB_PERIOD));
+    core_rst_n = 1'b1;
+  endtask
+
+  // reads back to back through the reset and four reads past its release
+  task automatic core_reset(input bit during_run);
+    int after_release;
+    run_at_reset = during_run;
+    reset_fell = 1'b0;
+    reset_seen = 1'b0;
+    reset_released = 1'b0;
+    after_release = 0;
+    fork
+      begin
+        repeat (pick(3)) @(posedge apb_clk);
+        pulse_core_reset();
+      end
+      for (int n = 0; n < 200 && after_release < 4; n++) begin
+        read_status();
+        if (reset_released) after_release = after_release + 1;
+      end
+    join
+    if (!reset_seen) fail(7, "no read showed CORE_RESET");
+    else if (!reset_released) fail(7, "CORE_RESET still read 1 after 200 reads");
+    reset_fell = 1'b0;
+  endtask
+
+  function automatic int pick(input int limit);
+    return $urandom_range(limit - 1, 0);
+  endfunction
+
+  function automatic real pick_ns(input real limit);
+    return real'($urandom_range(9999, 0)) * limit / 10000.0;
+  endfunction
+
+  // every 1024 cases take each combination of quarter periods for the five delays, at a random
+  // point inside each quarter and a random apb_clk phase. Odd groups of 1024 are phased.
+  task automatic set_case(input int index);
+    phased = (index >> 10) % 2;
+    busy_delay = ((index >> 0) % 4) * CORE_PERIOD / 4 + pick_ns(CORE_PERIOD / 4);
+    draining_delay = ((index >> 2) % 4) * CORE_PERIOD / 4 + pick_ns(CORE_PERIOD / 4);
+    done_delay = ((index >> 4) % 4) * CORE_PERIOD / 4 + pick_ns(CORE_PERIOD / 4);
+    aborted_delay = ((index >> 6) % 4) * CORE_PERIOD / 4 + pick_ns(CORE_PERIOD / 4);
+    scan_done_delay = ((index >> 8) % 4) * CORE_PERIOD / 4 + pick_ns(CORE_PERIOD / 4);
+    apb_stretch = pick_ns(APB_PERIOD);
+    idle_cycles(2 + pick(3));
+  endtask
+
+  initial begin
+    if ($value$plusargs("cases=%d", cases)) begin
+    end
+    if ($value$plusargs("seed=%d", seed)) begin
+    end
+    void'($urandom(seed));
+    for (int k = 0; k < 7; k++) split[k] = 0;
+    for (int value = 0; value < 64; value++) reset_values[value] = 0;
+    for (int rule = 0; rule < RULES; rule++) broken[rule] = 0;
+
+    // power-on reset; the pins fall after time zero so that the assertion is an edge
+    #0.1;
+    core_rst_n = 1'b0;
+    apb_rst_n = 1'b0;
+    #200.0;
+    core_rst_n = 1'b1;
+    apb_rst_n = 1'b1;
+    idle_cycles(20);
+
+    for (int index = 0; index < cases; index++) begin
+      set_case(index);
+
+      // normal end
+      scenario = NORMAL;
+      scan_cycles = 16 + pick(40);
+      end_cycles = pick(40);
+      start_run();
+      poll_to_end();
+
+      // start after DONE, then CTRL.ABORT and its drain
+      idle_cycles(pick(3));
+      scenario = ABORT;
+      scan_cycles = 16 + pick(80);
+      end_cycles = 1000000;
+      drain_cycles = pick(40);
+      start_run();
+      repeat (pick(6)) read_status();
+      begin
+        logic [31:0] data;
+        bit error;
+        apb_access(1'b1, A_CTRL, 32'd2, data, error);
+        if (error) fail(7, "ABORT refused");
+      end
+      poll_to_end();
+
+      // start after ABORTED, then an apb reset that outlasts the start of the drain
+      idle_cycles(pick(3));
+      scenario = APB_RESET;
+      scan_cycles = 16 + pick(80);
+      drain_cycles = 330 + pick(60);
+      start_run();
+      repeat (3 + pick(4)) read_status();
+      #(pick_ns(APB_PERIOD));
+      apb_rst_n = 1'b0;
+      busy_seen = 1'b1;
+      drain_seen = 1'b0;
+      repeat (34) @(posedge apb_clk);
+      #0.5;
+      apb_rst_n = 1'b1;
+      poll_to_end();
+      if (!drain_seen) fail(7, "no read showed the drain after the apb reset");
+
+      // core reset after ABORTED
+      idle_cycles(pick(3));
+      scenario = CORE_RESET_ABORTED;
+      core_reset(1'b0);
+
+      // a normal run from the cleared STATUS, then a core reset after DONE
+      scenario = NORMAL;
+      scan_cycles = 16 + pick(40);
+      end_cycles = pick(40);
+      start_run();
+      poll_to_end();
+      idle_cycles(pick(3));
+      scenario = CORE_RESET_DONE;
+      core_reset(1'b0);
+
+      // core reset while a start is pending, during the scan or during a drain
+      scenario = CORE_RESET_RUN;
+      scan_cycles = 16 + pick(80);
+      end_cycles = 1000000;
+      drain_cycles = 1000000;
+      abort_written = 1'b0;
+      start_run();
+      if (pick(2)) begin
+        logic [31:0] data;
+        bit error;
+        repeat (pick(6)) read_status();
+        apb_access(1'b1, A_CTRL, 32'd2, data, error);
+        if (error) fail(7, "ABORT refused");
+        abort_written = 1'b1;
+      end
+      core_reset(1'b1);
+    end
+
+    $display("split samplings: run ends %0d, drain ends after ABORT %0d, drain ends after an apb reset %0d",
+             split[RUN_END], split[DRAIN_END_ABORT], split[DRAIN_END_RESET]);
+    $display("split samplings at a core reset: after DONE %0d, after ABORTED %0d, during a run %0d",
+             split[CLEAR_DONE], split[CLEAR_ABORTED], split[CLEAR_RUN]);
+    begin
+      string values;
+      values = "";
+      for (int value = 0; value < 64; value++) if (reset_values[value] > 0) values = {values, $sformatf(" %h:%0d", value[5:0], reset_values[value])};
+      $display("reads with CORE_RESET %0d, by value%s, 05 accepted with a pending start %0d", core_reset_reads, values, pending_reads);
+    end
+    $display("BUSY read at the latest at apb_clk edge %0d after a run end, %0d after a drain end after ABORT, %0d after a drain end after an apb reset",
+             busy_lag[NORMAL], busy_lag[ABORT], busy_lag[APB_RESET]);
+    for (int rule = 0; rule < RULES; rule++) if (broken[rule] > 0) $display("failures of %s: %0d", rule_name[rule], broken[rule]);
+    if (split[RUN_END] == 0 || split[DRAIN_END_ABORT] == 0 || split[DRAIN_END_RESET] == 0 ||
+        split[CLEAR_DONE] == 0 || split[CLEAR_ABORTED] == 0) begin
+      $display("FAIL the sweep split no sampling at one kind of run end or core reset");
+      failures = failures + 1;
+    end
+    $display("summary: %0d cases of four runs and three core resets, %0d STATUS reads, %0d failures, %0.0f us simulated", cases, reads, failures, $realtime / 1000.0);
+    if (failures == 0) $display("PASS");
+    $finish;
+  end
+
+  // a hang is a failure
+  initial begin
+    int limit;
+    limit = cases;
+    if ($value$plusargs("cases=%d", limit)) begin
+    end
+    #(limit * 4000.0 + 10000.0);
+    $display("FAIL time-out at %0.0f ns", $realtime);
+    $finish;
+  end
+
+endmodule
