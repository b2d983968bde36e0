  // sustained clean sectors with a host update in every cycle
  task automatic test_workload();
    k_snoop = 1024;
    k_snoop_hit = 1;
    k_pg_min = 40;
    k_pg_max = 100;
    k_map_lat_min = 3;
    k_map_lat_max = 8;
    bitmap_clear(0, 32);
    for (int i = 0; i < 6; i++) bitmap_set(0, 125 + i);
    bitmap_set(0, 0);
    bitmap_set(0, 2047);
    bitmap_random(0, 18);
    load_bitmap(0, 32);
    simple_run(1, 1'b1, 2, 30000);
    check_banks_taken();
  endtask

  // the rotation puts every page-buffer bank into service
  task automatic check_banks_taken();
    string counts;
    counts = "";
    if (!pb_sync) fail("page-buffer bank numbering lost in a run with only clean sectors");
    for (int b = 0; b < 8; b++) begin
      counts = {counts, $sformatf(" %0d", pb_run_taken[b])};
      if (pb_run_taken[b] == 0) fail($sformatf("page-buffer bank %0d took no sector in the run", b));
    end
    $display("page-buffer sectors per bank:%s, at most %0d banks held at once", counts, pb_held_max);
  endtask

  // eight clean primaries fill the eight banks in rotation from bank 0, a decode-failed primary
  // takes bank 0 again and is rebuilt, and the next eight each have sixteen beats written with
  // scan_mode high, which must leave the bank's earlier beats there. Stripe members go to the
  // accumulators, so the rebuild must not touch a page-buffer bank either.
  task automatic test_mode_probe();
    k_probe_from = 9;
    k_serial_from = 9;
    plan_seq = '{0, 0, 0, 0, 0, 0, 0, 0, 1};
    bitmap_clear(0, 32);
    for (int i = 0; i < 17; i++) bitmap_set(0, 7 + 120 * i);
    load_bitmap(0, 32);
    simple_run(1, 1'b1, 1, 40000);
    if (probe_count != 8) fail($sformatf("test-mode probe: %0d primaries probed, not 8", probe_count));
    for (int b = 0; b < 8; b++)
      if (probe_banks[b] != 1) fail($sformatf("test-mode probe: page-buffer bank %0d probed %0d times", b, probe_banks[b]));
    k_probe_from = NEVER;
    k_serial_from = NEVER;
    plan_seq.delete();
  endtask

  // decode and crc failures, four rebuilds at once and a fifth waiting, two unrecoverable stripes
  task automatic test_rebuild();
    k_snoop = 200;
    k_snoop_garbage = 400;
    k_snoop_rebuild = 40;
    k_rsp_min = 8;
    k_rsp_max = 16;
    // eight rebuilds, so that every accumulator is taken twice
    plan_seq = '{1, 2, 0, 3, 1, 11, 0, 2, 22, 3, 0};
    bitmap_clear(0, 32);
    for (int i = 0; i < 11; i++) bitmap_set(0, 40 + 67 * i);
    load_bitmap(0, 32);
    simple_run(1, 1'b0, 1, 90000);

    // a clean primary right behind the last member goes first, and the rebuilt sector follows
    // with in_ quiet
    plan_seq = '{1, 1000};
    bitmap_clear(0, 32);
    bitmap_set(0, 300);
    bitmap_set(0, 900);
    load_bitmap(0, 32);
    simple_run(1, 1'b0, 1, 30000);

    member_answer_withheld(1'b0);
    member_answer_withheld(1'b1);
  endtask

  // the last member answer of a rebuild is withheld for thousands of cycles while clean sectors
  // pass: nothing is sent or logged for the entry until it arrives, and a drain waits for it
  task automatic member_answer_withheld(input bit abort);
    int failed_sid;
    int sent;
    int start;
    logic [31:0] status;
    k_rsp_min = 8;
    k_rsp_max = 16;
    plan_seq = '{2, 1000, 1000, 1000, 1000, 1000, 1000, 1000, 1000, 1000, 1000};
    bitmap_clear(0, 32);
    for (int i = 0; i < plan_seq.size(); i++) bitmap_set(0, 50 + 180 * i);
    load_bitmap(0, 32);
    k_member_last_hold = 1'b1;
    write_config(1, 1'b1, 3'b001);
    push_spare(0);
    start_run();
    failed_sid = run_first_sid;
    start = cyc;
    while (s_rb_arrived[failed_sid] < member_k.size() - 1 && cyc - start < 20000) core_wait(16);
    if (s_rb_arrived[failed_sid] != member_k.size() - 1)
      fail($sformatf("withheld answer: %0d member answers arrived, not %0d", s_rb_arrived[failed_sid], member_k.size() - 1));
    if (abort) abort_run();

    start = cyc;
    while (cyc - start < 3000) drain_events();
    if (s_eg_shown[failed_sid] >= 0) fail($sformatf("rebuilt sector %h shown on out_ with a member answer missing", s_src[failed_sid]));
    if (s_record[failed_sid] != 0) fail($sformatf("record type %0d for %h with a member answer missing", s_record[failed_sid], s_src[failed_sid]));
    if (abort) begin
      apb_read(A_STATUS, status);
      if (!(status[ST_BUSY] && status[ST_DRAINING])) fail($sformatf("drain ended with a member answer missing, status %h", status));
    end else begin
      sent = 0;
      for (int sid = failed_sid + 1; sid < n_sectors; sid++) if (s_eg_end[sid] >= start) sent = sent + 1;
      if (sent < 8) fail($sformatf("withheld answer: only %0d clean sectors sent meanwhile", sent));
    end

    k_member_last_hold = 1'b0;
    if (abort) begin
      wait_run_end(20000);
      check_run_aborted(1'b1);
    end else begin
      wait_run_end(20000);
      check_run_normal();
    end
    if (!abort && s_eg_end[failed_sid] < 0) fail($sformatf("rebuilt sector %h never sent after its last answer", s_src[failed_sid]));
  endtask

  // random traffic: failures, program failures, stalls on every port, reordered answers
  task automatic test_mixed();
    k_decode_fail = 24;
    k_crc_fail = 24;
    k_unrec = 300;
    k_pg_fail = 80;
    k_out_stall = 40;
    k_out_stall_max = 6;
    k_rd_ready = 900;
    k_map_ready = 800;
    k_pg_shuffle = 1'b1;
    k_rsp_shuffle = 1'b1;
    k_in_gap = 24;
    k_snoop = 400;
    k_snoop_hit = 30;
    k_snoop_garbage = 30;
    k_snoop_rebuild = 10;
    k_snoop_keep = 8;
    plan_seq = '{0, 0, 3, 0, 0, 100, 0};
    bitmap_clear(0, 64);
    bitmap_set(0, 2046);
    bitmap_set(0, 2047);
    bitmap_set(1, 0);
    bitmap_random(0, 12);
    bitmap_random(1, 13);
    load_bitmap(0, 64);
    simple_run(2, 1'b1, 1, 90000);

    in_fail_with_matching_guard();
    stripe_count_run(14);
    stripe_count_run(16);
    set_stripe(8'h05, 6);
  endtask

  // decode-failed primaries whose payloads match their guards are rebuilt, and only the rebuilt
  // sector goes out; their garbage in_lba shows if a primary is sent from its bank instead
  task automatic in_fail_with_matching_guard();
    int matching;
    knobs_default();
    k_rsp_min = 4;
    k_rsp_max = 8;
    plan_seq = '{4, 0, 4, 4, 4, 0, 4, 4, 4, 4, 0, 4};
    bitmap_clear(0, 64);
    for (int i = 0; i < plan_seq.size(); i++) bitmap_set(0, 30 + 160 * i);
    load_bitmap(0, 32);
    simple_run(1, 1'b1, 1, 120000);
    matching = 0;
    for (int sid = run_first_sid; sid < n_sectors; sid++) begin
      if (s_plan[sid] == 4) matching = matching + 1;
      if (s_plan[sid] == 4 && !(s_eg_start[sid] > s_rb_end[sid] && s_rb_end[sid] >= 0))
        fail($sformatf("decode-failed %h with a matching guard: sent in %0d, rebuilt in %0d", s_src[sid], s_eg_start[sid], s_rb_end[sid]));
    end
    if (matching < 9) fail($sformatf("bench: %0d decode-failed primaries with matching guards, not 9 or more", matching));
    if (run_eg_count != n_sectors - run_first_sid)
      fail($sformatf("%0d sectors started on out_ for %0d primaries", run_eg_count, n_sectors - run_first_sid));
  endtask

  // a stripe of fourteen or sixteen members: one read per stripe die in ascending order, every
  // answer awaited, then an unrecoverable record and nothing on out_
  task automatic stripe_count_run(input int members);
    int failed;
    knobs_default();
    k_rsp_min = 4;
    k_rsp_max = 8;
    set_stripe(8'h05, 6);
    if (members == 14) reg_stripe[12] = reg_retire;
    if (members == 16) reg_stripe[6] = 8'h10 + 8'(6 * 3);
    if (members == 14) plan_seq = '{1, 0, 3, 0};
    else plan_seq = '{2, 0, 4, 0};
    bitmap_clear(0, 32);
    for (int i = 0; i < plan_seq.size(); i++) bitmap_set(0, 60 + 400 * i);
    load_bitmap(0, 32);
    simple_run(1, 1'b1, 1, 60000);
    if (member_k.size() != members) fail($sformatf("bench: %0d stripe members configured, not %0d", member_k.size(), members));
    failed = 0;
    for (int sid = run_first_sid; sid < n_sectors; sid++) begin
      if (!s_failed[sid]) continue;
      failed = failed + 1;
      if (s_rb_issued[sid] != members || s_rb_arrived[sid] != members)
        fail($sformatf("%0d-member stripe of %h: %0d member reads, %0d answers", members, s_src[sid], s_rb_issued[sid], s_rb_arrived[sid]));
      if (s_eg_shown[sid] >= 0) fail($sformatf("%0d-member stripe of %h shown on out_", members, s_src[sid]));
      if (s_record[sid] != EV_UNRECOVERABLE)
        fail($sformatf("%0d-member stripe of %h logged as type %0d", members, s_src[sid], s_record[sid]));
    end
    if (failed != 2) fail($sformatf("bench: %0d failed primaries with %0d stripe members, not 2", failed, members));
  endtask

  // snoop against commit: outcomes of the scripted sectors
  task automatic check_race_outcomes();
    int ri;
    int t;
    int p;
    string where;
    for (int sid = run_first_sid; sid < n_sectors; sid++) begin
      ri = s_race[sid];
      if (ri < 0) continue;
      t = s_race_t[sid];
      p = s_race_p[sid];
      where = $sformatf("race %0d (snoop %s offset %0d, ready low R+%0d to %s offset %0d)", ri,
                        race_tb[ri] == 0 ? "R" : "P", race_d[ri], race_lo[ri],
                        race_hb[ri] == 0 ? "R" : race_hb[ri] == 1 ? "P" : "T", race_hi[ri]);
      case (race_kind[ri])
        1: begin
          if (s_written[sid] < 0) fail("race calibration: write not accepted");
          if (race_dp < 2) fail($sformatf("race calibration: write presented %0d cycles after the read response", race_dp));
          $display("race: write presented %0d cycles after the map read response", race_dp);
        end
        2: begin
          if (s_race_stands[sid] && s_written[sid] != s_race_c[sid])
            fail($sformatf("%s: write accepted in P%s%0d, expected P+%0d", where, s_written[sid] >= p ? "+" : "", s_written[sid] - p, s_race_c[sid] - p));
          if (!s_race_stands[sid] && s_written[sid] >= 0)
            fail($sformatf("%s: write accepted in P+%0d, after the snoop in P%s%0d", where, s_written[sid] - p, t >= p ? "+" : "", t - p));
          if (!s_race_stands[sid] && t + 1 >= p && (s_wr_first[sid] != p || s_wr_last[sid] != t + 1))
            fail($sformatf("%s: write presented from P+%0d to P+%0d, expected P to P+%0d", where, s_wr_first[sid] - p, s_wr_last[sid] - p, t + 1 - p));
          if (!s_race_stands[sid] && t + 1 < p && s_wr_first[sid] >= 0)
            fail($sformatf("%s: write presented after the snoop", where));
        end
        3: begin
          if (s_written[sid] >= 0)
            fail($sformatf("race: snoop %0d cycles from the last ingress beat, write accepted", t - s_in_last[sid]));
        end
        default: begin
          if (s_written[sid] < 0) fail($sformatf("read-credit group: sector %h not written", s_src[sid]));
        end
      endcase
    end
  endtask

  task automatic race_add(input int kind, input int tb, input int d, input int lo, input int hb, input int hi);
    race_kind.push_back(kind);
    race_tb.push_back(tb);
    race_d.push_back(d);
    race_lo.push_back(lo);
    race_hb.push_back(hb);
    race_hi.push_back(hi);
  endtask

  task automatic test_races();
    int n;
    int first_credit;
    int waited;
    bit ready;
    k_race = 1'b1;
    k_snoop = 512;
    k_pg_min = 20;
    k_pg_max = 30;
    race_kind.delete();
    race_tb.delete();
    race_d.delete();
    race_lo.delete();
    race_hb.delete();
    race_hi.delete();

    race_add(1, 0, 0, 0, 0, 12);
    // S1: snoop from R-2 to R+6, map_req_ready high or low from R until P+1 to P+3
    for (int d = -2; d <= 6; d++)
      for (int hold = 0; hold <= 3; hold++) race_add(2, 0, d, 0, 1, hold);
    // S2: write held on map_req, snoop at P-2 to P+3, ready rising from T-2 to T+2
    for (int d = -2; d <= 3; d++)
      for (int e = -2; e <= 2; e++) race_add(2, 1, d, 0, 2, e);
    // S3: snoop from 4 cycles before to 12 after the last ingress beat
    for (int d = -4; d <= 12; d++) race_add(3, 0, d, 0, 0, 0);
    // S4: six programmed sectors behind a held write
    first_credit = race_kind.size();
    for (int i = 0; i < 6; i++) race_add(4, 0, 0, 0, 0, 0);
    n = race_kind.size();

    bitmap_clear(0, 32);
    for (int i = 0; i < n; i++) bitmap_set(0, 3 + 2040 / n * i);
    load_bitmap(0, 32);
    write_config(1, 1'b1, 3'b001);
    push_spare(0);
    start_run();

    // read credit: hold the map port until the group is programmed, then hold its first write
    // the event log is read all along, so that a full log never holds a commit back
    waited = cyc;
    while (!(n_sectors - run_first_sid == n && s_mrsp[run_first_sid + first_credit - 1] >= 0) && cyc - waited < 60000)
      drain_events();
    k_map_force = 1;
    k_credit_check = 1'b1;
    waited = cyc;
    do begin
      drain_events();
      ready = 1'b1;
      for (int i = first_credit; i < n; i++) if (s_pg[run_first_sid + i] != 1) ready = 1'b0;
    end while (!ready && cyc - waited < 20000);
    if (!ready) fail("read-credit group never programmed");
    k_map_force = 2;
    waited = 0;
    while (!(map_req_valid && map_req_write) && waited < 2000) begin
      core_wait(1);
      waited = waited + 1;
    end
    k_map_force = 1;
    core_wait(40);
    k_map_force = 0;

    wait_run_end(20000);
    if (!irq) fail("irq low after a run end with RUN_END enabled");
    check_run_normal();
    check_race_outcomes();
    k_credit_check = 1'b0;
  endtask

  // abort in mid-rebuild with a read waiting on rd_ready, then a full run
  task automatic test_abort();
    logic [31:0] status;
    int waited;
    bit found;
    k_pg_fail = 200;
    k_out_stall = 30;
    k_rsp_min = 8;
    k_rsp_max = 20;
    k_rsp_shuffle = 1'b1;
    k_map_ready = 700;
    k_snoop = 300;
    k_snoop_hit = 30;
    plan_seq = '{0, 1, 0, 2, 100, 0, 0, 0, 0, 0, 0, 0};
    bitmap_clear(0, 64);
    bitmap_random(0, 12);
    bitmap_random(1, 10);
    load_bitmap(0, 64);
    write_config(2, 1'b0, 3'b001);
    for (int i = 0; i < 3; i++) push_spare(0);
    k_map_force = 1;
    start_run();

    // hold rd_ready while a rebuild still has member reads to issue, so that one waits
    waited = 0;
    found = 1'b0;
    while (!found && waited < 40000) begin
      core_wait(1);
      waited = waited + 1;
      for (int a = 0; a < 4; a++) begin
        if (acc_sid[a] >= 0 && s_rb_issued[acc_sid[a]] >= 3 && s_rb_issued[acc_sid[a]] < member_k.size()) found = 1'b1;
      end
    end
    if (!found) fail("abort: no rebuild reached the middle");
    k_rd_hold = 1'b1;
    waited = 0;
    while (!(rd_valid && !rd_ready) && waited < 4000) begin
      core_wait(1);
      waited = waited + 1;
    end
    core_wait(20);
    if (!rd_valid) fail("abort: no read waiting on rd_ready");
    abort_run();
    apb_read(A_STATUS, status);
    if (!status[ST_BUSY]) fail("BUSY low right after the abort");
    core_wait(400);
    k_rd_hold = 1'b0;
    k_map_force = 0;
    apb_read(A_STATUS, status);
    if (!(status[ST_BUSY] && status[ST_DRAINING])) fail($sformatf("status %h while draining", status));
    wait_run_end(60000);
    check_run_aborted(1'b1);

    // a run after the drain starts on a fresh spare block and completes
    k_rsp_shuffle = 1'b0;
    plan_seq = '{0, 100, 0, 0, 2, 0};
    push_spare(0);
    simple_run(1, 1'b1, 0, 60000);

    // abort with the run's first read waiting on rd_ready: it is withdrawn
    write_config(1, 1'b0, 3'b001);
    push_spare(0);
    k_rd_hold = 1'b1;
    start_run();
    waited = 0;
    while (!rd_valid && waited < 3000) begin
      core_wait(1);
      waited = waited + 1;
    end
    if (!rd_valid) fail("abort: the first read never waited on rd_ready");
    abort_run();
    core_wait(40);
    k_rd_hold = 1'b0;
    wait_run_end(20000);
    check_run_aborted(1'b1);

    // rd_ready rises in a different cycle around the abort each time, so that one read is taken
    // in its last cycle before the withdrawal; an accepted read is awaited by the drain
    k_rsp_min = 300;
    k_rsp_max = 320;
    for (int offset = -1; offset < 11; offset++) begin
      write_config(1, 1'b0, 3'b001);
      push_spare(0);
      k_rd_hold = 1'b1;
      start_run();
      waited = 0;
      while (!rd_valid && waited < 3000) begin
        core_wait(1);
        waited = waited + 1;
      end
      if (!rd_valid) fail("abort: the first read never waited on rd_ready");
      fork
        abort_run();
        begin
          wait (apb_psel && apb_penable && apb_pwrite && apb_paddr == A_CTRL);
          @(posedge apb_clk);
          k_rd_release = cyc + offset;
        end
      join
      core_wait(40);
      k_rd_hold = 1'b0;
      k_rd_release = NEVER;
      wait_run_end(20000);
      check_run_aborted(1'b1);
    end

    drain_with_out_stalled();
  endtask

  // out_ready low from the run start, and an abort while the first sector arrives with every
  // read accepted. The sectors then arrive in the drain and are dropped at their ingress
  // results, which returns their banks, so the drain ends with out_ready still low. A sector
  // already shown on out_ would instead be held there until out_ready rises.
  task automatic drain_with_out_stalled();
    int first;
    int waited;
    int arrived;
    knobs_default();
    k_rsp_min = 4;
    k_rsp_max = 8;
    k_out_hold = 1'b1;
    k_drain_in_ready = 1'b1;
    bitmap_clear(0, 32);
    for (int i = 0; i < 14; i++) bitmap_set(0, 11 + 140 * i);
    load_bitmap(0, 32);
    write_config(1, 1'b0, 3'b001);
    push_spare(0);
    start_run();
    first = run_first_sid;
    waited = cyc;
    while (!(n_sectors - first == 14 && s_in_first[first] >= 0 && cyc > s_in_first[first] + 64) && cyc - waited < 4000) core_wait(4);
    if (n_sectors - first != 14 || s_in_first[first] < 0)
      fail($sformatf("abort with out_ready low: %0d reads, first sector started in %0d", n_sectors - first, s_in_first[first]));
    abort_run();
    wait_run_end(20000);
    arrived = 0;
    for (int sid = first; sid < n_sectors; sid++) if (s_in_first[sid] >= abort_obs_from) arrived = arrived + 1;
    if (arrived <= 8) fail($sformatf("abort with out_ready low: %0d primaries arrived in the drain, not more than 8", arrived));
    if (out_ready) fail("bench: out_ready high in the drain");
    check_run_aborted(1'b1);
    k_out_hold = 1'b0;
    k_drain_in_ready = 1'b0;
  endtask

  // core reset in mid-traffic, checks during and right after it, then a full run
  task automatic test_core_reset();
    logic [31:0] data;
    bit err;
    logic [63:0] value;
    int start;
    k_decode_fail = 60;
    k_pg_fail = 60;
    k_out_stall = 20;
    k_snoop = 300;
    k_snoop_hit = 20;
    bitmap_clear(0, 32);
    bitmap_random(0, 180);
    load_bitmap(0, 32);
    write_config(1, 1'b1, 3'b001);
    push_spare(0);
    push_spare(0);
    start_run();
    start = cyc;
    core_wait(3000 + apb_rand(2000));
    $display("core reset with %0d reads issued in run %0d", n_sectors - run_first_sid, run_id);
    if (n_sectors - run_first_sid < 32) fail($sformatf("only %0d reads before the reset", n_sectors - run_first_sid));

    @(posedge apb_clk);
    #(1.3);
    fork
      begin
        core_rst_n = 1'b0;
        #(RESET_NS);
        core_rst_n = 1'b1;
      end
      begin
        note_core_reset();
        apb_idle(3);
        apb_access(1'b0, A_STATUS, 32'd0, data, err);
        if (err || !data[ST_CORE_RESET]) fail($sformatf("STATUS %h (pslverr %0d) four edges into the core reset", data, err));
        push_spare(1);
        apb_write(A_CTRL, 32'd1, 1);
        apb_write(A_CORE_CMD, 32'd1, 1);
        apb_idle(2);
        apb_expect(A_EVENT_LEVEL, 0, 32'h1F, "event level in core reset");
        apb_expect(A_SPARE_LEVEL, 0, 32'hF, "spare level in core reset");
        apb_expect(A_RUN_BLOCKS, 1, 32'h3F, "RUN_BLOCKS kept over the core reset");
      end
    join
    spare_q.delete();

    // a core-bound access starting on the sixth apb edge after the release
    repeat (6) @(posedge apb_clk);
    push_spare(0);
    apb_expect(A_STATUS, 0, 32'h3F, "status after the core reset");
    apb_expect(A_IRQ_STATUS, 1 << IRQ_RUN_END, 32'h1, "RUN_END after a core reset in a run");
    apb_write(A_IRQ_STATUS, 32'h7, 0);
    for (int n = 0; n < 5; n++) begin
      core_read(12'h800 + n, value);
      if (value != 0) fail($sformatf("counter %0d is %0d after the core reset", n, value));
    end

    // the bitmap survived; a full run on new contents follows
    for (int w = 0; w < 32; w += 5) begin
      core_read(w, value);
      if (value != bitmap[w]) fail($sformatf("bitmap word %0d is %h after the core reset, written %h", w, value, bitmap[w]));
    end
    knobs_default();
    k_decode_fail = 60;
    k_snoop = 300;
    k_snoop_hit = 20;
    bitmap_clear(0, 32);
    bitmap_random(0, 12);
    load_bitmap(0, 32);
    simple_run(1, 1'b1, 1, 60000);
  endtask

  // apb reset alone in mid-traffic: the core drains, the apb side restarts from reset values
  task automatic check_apb_reset_values(input bit core_quiet_now);
    apb_expect(A_STATUS, 0, 32'h04, "STATUS.CORE_RESET after the apb reset");
    if (core_quiet_now) apb_expect(A_IRQ_STATUS, 0, 32'h7, "IRQ_STATUS reset value");
    apb_expect(A_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
    apb_expect(A_RUN_BLOCKS, 32'h20, 32'hFFFF_FFFF, "RUN_BLOCKS reset value");
    apb_expect(A_RETIRE_DIE, 0, 32'hFFFF_FFFF, "RETIRE_DIE reset value");
    apb_expect(A_OPTIONS, 0, 32'hFFFF_FFFF, "OPTIONS reset value");
    apb_expect(A_SPARE_LEVEL, 0, 32'hFFFF_FFFF, "SPARE_LEVEL reset value");
    apb_expect(A_EVENT_LEVEL, 0, 32'hFFFF_FFFF, "EVENT_LEVEL reset value");
    apb_expect(A_CORE_CMD, 0, 32'hFFFF_FFFF, "CORE_CMD reset value");
    for (int r = 0; r < 4; r++) apb_expect(A_STRIPE_DIE0 + 12'(4 * r), 0, 32'hFFFF_FFFF, "STRIPE_DIE reset value");
    for (int s = 0; s < 32; s += 7) apb_expect(A_BLOCK_TABLE + 12'(4 * s), 0, 32'hFFFF_FFFF, "BLOCK_TABLE reset value");
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] status;
    bit err;
    int polls;
    int expected [5];
    k_decode_fail = 40;
    k_pg_fail = 80;
    k_out_stall = 20;
    k_snoop = 300;
    k_snoop_hit = 20;
    bitmap_clear(0, 64);
    bitmap_random(0, 12);
    bitmap_random(1, 12);
    load_bitmap(0, 64);
    write_config(2, 1'b1, 3'b011);
    push_spare(0);
    start_run();
    core_wait(2500 + apb_rand(2500));

    @(posedge apb_clk);
    #(0.9);
    fork
      begin
        apb_rst_n = 1'b0;
        #(RESET_NS);
        apb_rst_n = 1'b1;
      end
      begin
        abort_write_cyc = cyc;
        abort_obs_from = cyc + 12;
        run_state = 2;
        apb_reset_abort = 1'b1;
        note_apb_reset();
        apb_idle(2);
        apb_access(1'b0, A_STATUS, 32'd0, data, err);
        if (!err || data != 0) fail($sformatf("read in apb reset: data %h pslverr %0d", data, err));
        apb_access(1'b1, A_RUN_BLOCKS, 32'd3, data, err);
        if (!err) fail("write in apb reset not refused");
      end
    join

    // first access on the second edge that samples the pin high
    @(posedge apb_clk);
    @(posedge apb_clk);
    apb_write(A_IRQ_ENABLE, 32'h1, 0);
    apb_expect(A_IRQ_ENABLE, 32'h1, 32'hFFFF_FFFF, "first access after the apb reset");
    apb_write(A_IRQ_ENABLE, 32'h0, 0);
    check_apb_reset_values(1'b0);

    // the drain ends on its own and shows ABORTED
    polls = 0;
    do begin
      drain_events();
      apb_read(A_STATUS, status);
      polls = polls + 1;
    end while (!(status[ST_ABORTED] && !status[ST_BUSY] && !status[ST_DRAINING]) && polls < 3000);
    if (!status[ST_ABORTED]) fail($sformatf("drain after the apb reset never ended, status %h", status));
    apb_idle(8);
    drain_events();
    run_state = 0;
    for (int n = 0; n < 5; n++) expected[n] = -1;
    expected[0] = run_written;
    check_counters(expected);

    // reconfigure; the bitmap survived
    knobs_default();
    k_snoop = 300;
    k_snoop_hit = 20;
    set_stripe(8'h07, 11);
    simple_run(2, 1'b1, 1, 60000);

    // an access that starts on the first edge that samples the pin high is refused
    @(posedge apb_clk);
    #(1.7);
    apb_rst_n = 1'b0;
    note_apb_reset();
    #(RESET_NS);
    apb_rst_n = 1'b1;
    @(posedge apb_clk);
    apb_access(1'b0, A_RUN_BLOCKS, 32'd0, data, err);
    if (!err) fail("access that started one edge after the apb reset was not refused");
    apb_expect(A_RUN_BLOCKS, 32'h20, 32'hFFFF_FFFF, "RUN_BLOCKS after the second apb reset");
  endtask

  // both resets from a random state and in each cycle of the crossing transfers
  task automatic reset_both_at(input int core_cycles);
    core_wait(core_cycles);
    #(0.05);
    reset_both(RESET_NS);
    apb_idle(3);
    wait_core_seen_out_of_reset();
  endtask

  task automatic check_idle_after_reset();
    apb_expect(A_STATUS, 0, 32'h3F, "status after both resets");
    apb_expect(A_SPARE_LEVEL, 0, 32'hF, "spare level after both resets");
    apb_expect(A_EVENT_LEVEL, 0, 32'h1F, "event level after both resets");
  endtask

  task automatic test_both_reset();
    logic [31:0] data;
    logic [31:0] status;
    logic [63:0] word;
    logic [63:0] old_word;
    logic [63:0] read_word;
    bit err;
    int expected [5];
    int offsets[$];

    // random traffic, then both resets at the minimum length
    k_decode_fail = 60;
    k_pg_fail = 60;
    k_out_stall = 30;
    k_snoop = 300;
    k_snoop_hit = 20;
    k_rsp_shuffle = 1'b1;
    bitmap_clear(0, 64);
    bitmap_set(0, 100);
    bitmap_set(0, 1900);
    bitmap_random(1, 16);
    load_bitmap(0, 64);
    write_config(2, 1'b1, 3'b001);
    push_spare(0);
    start_run();
    reset_both_at(500 + apb_rand(6000));
    check_idle_after_reset();
    check_apb_reset_values(1'b1);
    for (int n = 0; n < 5; n++) expected[n] = 0;
    check_counters(expected);

    // the first start needs a spare block pushed again
    knobs_default();
    write_config(1, 1'b1, 3'b101);
    start_run();
    core_wait(1500);
    if (n_sectors != run_first_sid) fail("read issued after both resets with no spare pushed");
    apb_expect(A_IRQ_STATUS, 1 << IRQ_SPARE_LOW, 32'h4, "SPARE_LOW with no spare block");
    push_spare(0);
    wait_run_end(40000);
    check_run_normal();
    apb_write(A_IRQ_STATUS, 32'h7, 0);

    // spare push into a starved run
    offsets = '{0, 1, 2, 3, 4, 5, 6, 7, 9, 12, 15, 18, 21, 24, 27};
    foreach (offsets[i]) begin
      write_config(1, 1'b0, 3'b001);
      start_run();
      core_wait(30);
      push_spare(0);
      reset_both_at(offsets[i]);
      check_idle_after_reset();
      write_config(1, 1'b0, 3'b001);
      run_small(1);
    end

    // bitmap write caught by the reset
    bitmap_write(96 + 5, 64'd0);
    offsets = '{0, 2, 4, 6, 8, 10, 12, 14, 16, 18, 20, 22, 24};
    foreach (offsets[i]) begin
      old_word = bitmap[96 + 5];
      word = apb_rand64();
      apb_write(A_CORE_ADDR, 96 + 5, 0);
      apb_write(A_CORE_DATA_LO, word[31:0], 0);
      apb_write(A_CORE_DATA_HI, word[63:32], 0);
      apb_write(A_CORE_CMD, 32'd2, 0);
      reset_both_at(offsets[i]);
      core_read(96 + 5, read_word);
      if (read_word != old_word && read_word != word) fail($sformatf("bitmap word half written: %h, old %h, new %h", read_word, old_word, word));
      bitmap[96 + 5] = read_word;
    end
    bitmap_write(96 + 5, 64'd0);

    // event pop caught by the reset; stale records would show up in the next round
    offsets = '{0, 2, 4, 7, 10, 14, 18, 22};
    foreach (offsets[i]) begin
      write_config(1, 1'b1, 3'b001);
      run_small(0);
      apb_expect(A_EVENT_LEVEL, 2, 32'h1F, "two done records waiting");
      apb_read(A_EVENT_LO, status);
      apb_access(1'b0, A_EVENT_HI, 32'd0, data, err);
      if (err) fail("EVENT_HI refused with records waiting");
      take_record({data, status});
      reset_both_at(offsets[i]);
      check_idle_after_reset();
      apb_access(1'b0, A_EVENT_HI, 32'd0, data, err);
      if (!err || data != 0) fail($sformatf("EVENT_HI after both resets: %h pslverr %0d", data, err));
    end

    // start caught by the reset
    offsets = '{0, 1, 2, 3, 4, 5, 6, 8, 10, 12};
    foreach (offsets[i]) begin
      write_config(1, 1'b0, 3'b001);
      push_spare(0);
      start_run();
      reset_both_at(offsets[i]);
      check_idle_after_reset();
    end
    write_config(1, 1'b1, 3'b001);
    run_small(1);
  endtask

  // the two sectors of slot 0
  task automatic run_small(input bit drain);
    push_spare(0);
    start_run();
    wait_run_end_nodrain(40000, drain);
    if (drain) check_run_normal();
  endtask

  task automatic wait_run_end_nodrain(input int timeout_cycles, input bit drain);
    logic [31:0] status;
    int start;
    if (drain) begin
      wait_run_end(timeout_cycles);
      return;
    end
    start = cyc;
    do begin
      apb_read(A_STATUS, status);
    end while (status[ST_BUSY] && cyc - start < timeout_cycles);
    if (status[ST_BUSY]) fail("run did not end");
    apb_idle(8);
    run_state = 0;
  endtask

  // register file, bitmap access while the scanner runs, event log full, interrupt
  task automatic test_apb();
    int issued;
    int last_issued;
    logic [31:0] data;
    logic [31:0] pattern;
    logic [63:0] word;
    logic [63:0] back;
    logic [31:0] level;
    bit err;
    int waited;
    logic [11:0] reserved [9];

    check_apb_reset_values(1'b1);
    apb_expect(A_STATUS, 0, 32'hFFFF_FFFF, "STATUS after reset");
    apb_expect(A_CTRL, 0, 32'hFFFF_FFFF, "CTRL reads 0");
    apb_expect(A_SPARE_PUSH, 0, 32'hFFFF_FFFF, "SPARE_PUSH reads 0");
    apb_expect(A_EVENT_LO, 0, 32'hFFFF_FFFF, "EVENT_LO when empty");
    apb_access(1'b0, A_EVENT_HI, 32'd0, data, err);
    if (!err || data != 0) fail($sformatf("EVENT_HI when empty: %h pslverr %0d", data, err));

    // read/write registers keep only their own bits
    apb_write(A_RUN_BLOCKS, 32'hFFFF_FFFF, 0);
    apb_expect(A_RUN_BLOCKS, 32'h3F, 32'hFFFF_FFFF, "RUN_BLOCKS width");
    apb_write(A_RETIRE_DIE, 32'hFFFF_FFFF, 0);
    apb_expect(A_RETIRE_DIE, 32'hFF, 32'hFFFF_FFFF, "RETIRE_DIE width");
    apb_write(A_OPTIONS, 32'hFFFF_FFFF, 0);
    apb_expect(A_OPTIONS, 32'h1, 32'hFFFF_FFFF, "OPTIONS width");
    apb_write(A_IRQ_ENABLE, 32'hFFFF_FFFF, 0);
    apb_expect(A_IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE width");
    apb_write(A_IRQ_ENABLE, 32'h0, 0);
    apb_write(A_CORE_ADDR, 32'hFFFF_FFFF, 0);
    apb_expect(A_CORE_ADDR, 32'hFFF, 32'hFFFF_FFFF, "CORE_ADDR width");
    for (int r = 0; r < 4; r++) begin
      pattern = apb_rand64();
      apb_write(A_STRIPE_DIE0 + 12'(4 * r), pattern, 0);
      apb_expect(A_STRIPE_DIE0 + 12'(4 * r), pattern, 32'hFFFF_FFFF, "STRIPE_DIE read-back");
    end
    for (int s = 0; s < 32; s++) begin
      pattern = apb_rand64();
      apb_write(A_BLOCK_TABLE + 12'(4 * s), pattern, 0);
      apb_expect(A_BLOCK_TABLE + 12'(4 * s), pattern & 32'h1F_FFFF, 32'hFFFF_FFFF, "BLOCK_TABLE read-back");
    end
    pattern = apb_rand64();
    apb_write(A_CORE_DATA_LO, pattern, 0);
    apb_expect(A_CORE_DATA_LO, pattern, 32'hFFFF_FFFF, "CORE_DATA_LO read-back");
    apb_write(A_CORE_DATA_HI, ~pattern, 0);
    apb_expect(A_CORE_DATA_HI, ~pattern, 32'hFFFF_FFFF, "CORE_DATA_HI read-back");
    core_data_known = 1'b0;
    reserved = '{12'h01C, 12'h034, 12'h050, 12'h07C, 12'h090, 12'h0FC, 12'h180, 12'h800, 12'hFFC};
    foreach (reserved[i]) begin
      apb_write(reserved[i], 32'hFFFF_FFFF, 0);
      apb_expect(reserved[i], 0, 32'hFFFF_FFFF, "reserved address");
    end

    // start refusals and an idle abort
    apb_write(A_RUN_BLOCKS, 0, 0);
    apb_write(A_CTRL, 32'd1, 1);
    apb_write(A_RUN_BLOCKS, 33, 0);
    apb_write(A_CTRL, 32'd1, 1);
    apb_write(A_CTRL, 32'd2, 0);
    apb_expect(A_STATUS, 0, 32'h3F, "status after refused starts and an idle abort");

    // core access rules
    apb_write(A_CORE_ADDR, 12'h400, 0);
    apb_write(A_CORE_CMD, 32'd2, 1);
    apb_write(A_CORE_ADDR, 12'h805, 0);
    apb_write(A_CORE_CMD, 32'd1, 0);
    apb_write(A_CORE_ADDR, 12'h000, 1);
    core_cmd_wait("counter read");
    apb_expect(A_CORE_ADDR, 12'h805, 32'hFFF, "CORE_ADDR kept over a refused write");
    apb_expect(A_CORE_DATA_LO, 0, 32'hFFFF_FFFF, "unused counter low");
    apb_expect(A_CORE_DATA_HI, 0, 32'hFFFF_FFFF, "unused counter high");
    apb_write(A_CORE_CMD, 32'd7, 0);
    apb_expect(A_CORE_CMD, 0, 32'h1, "CORE_CMD ignores other values");
    core_data_known = 1'b0;

    // test mode holds every memory chip enable low, so a bitmap write in it is lost
    word = apb_rand64();
    bitmap_write(300, word);
    scan_mode = 1'b1;
    apb_idle(2);
    apb_write(A_CORE_ADDR, 300, 0);
    apb_write(A_CORE_DATA_LO, ~word[31:0], 0);
    apb_write(A_CORE_DATA_HI, ~word[63:32], 0);
    apb_write(A_CORE_CMD, 32'd2, 0);
    core_cmd_wait("bitmap write in test mode");
    scan_mode = 1'b0;
    apb_idle(2);
    core_read(300, back);
    if (back != word) fail($sformatf("bitmap word 300 reads %h after a write in test mode, held %h", back, word));

    // spare fifo fills at eight
    for (int i = 0; i < 8; i++) push_spare(0);
    apb_idle(4);
    apb_expect(A_SPARE_LEVEL, 8, 32'hFFFF_FFFF, "spare level full");
    push_spare(1);

    // bitmap write and read-back of whole words while the scanner waits on rd_ready
    set_stripe(8'h09, 2);
    bitmap_clear(0, 192);
    bitmap_random(0, 3);
    bitmap_random(1, 14);
    load_bitmap(0, 64);
    k_rd_hold = 1'b1;
    k_snoop = 200;
    write_config(2, 1'b1, 3'b011);
    start_run();
    waited = 0;
    while (!rd_valid && waited < 3000) begin
      core_wait(1);
      waited = waited + 1;
    end
    if (!rd_valid) fail("no read waiting before the bitmap accesses");
    for (int i = 0; i < 8; i++) begin
      word = apb_rand64();
      bitmap_write(160 + 3 * i + 256 * (i % 4), word);
      core_read(160 + 3 * i + 256 * (i % 4), back);
      if (back != word) fail($sformatf("bitmap word %0d reads %h, written %h", 160 + 3 * i + 256 * (i % 4), back, word));
    end
    word = bitmap[32 + 20] | 64'h8000_0000_0000_0101;
    bitmap_write(32 + 20, word);
    core_read(32 + 20, back);
    if (back != word) fail($sformatf("bitmap word 52 reads %h, written %h", back, word));
    k_rd_hold = 1'b0;

    // event log fills to sixteen and holds the run until it is read
    waited = 0;
    do begin
      apb_read(A_EVENT_LEVEL, level);
      waited = waited + 1;
    end while (level < 16 && waited < 4000);
    if (level != 16) fail($sformatf("event level reached %0d, not 16", level));
    apb_expect(A_IRQ_STATUS, 1 << IRQ_EVENT, 32'h2, "EVENT interrupt with records waiting");
    if (!irq) fail("irq low with EVENT enabled and records waiting");
    core_wait(1500);
    apb_expect(A_EVENT_LEVEL, 16, 32'h1F, "event level held at 16");
    apb_expect(A_STATUS, 1 << ST_BUSY, 32'h1, "run held by the full event log");
    wait_run_end(40000);
    check_run_normal();
    apb_write(A_IRQ_STATUS, 32'h7, 0);
    apb_idle(3);
    if (irq) fail("irq high after every status bit was cleared");

    // start with abort set while idle starts a run
    apb_write(A_RUN_BLOCKS, 1, 0);
    reg_run_blocks = 1;
    reg_log_done = 1'b1;
    for (int s = 0; s < 32; s++) begin
      reg_block[s] = {10'(run_id + 1), 5'(s), 6'h0D};
    end
    apb_write(A_BLOCK_TABLE, reg_block[0], 0);
    start_run_both_bits();
    wait_run_end(40000);
    check_run_normal();

    // every slot of the block table and every window entry in one run
    k_snoop = 300;
    k_snoop_hit = 20;
    k_pg_fail = 40;
    k_out_stall = 20;
    bitmap_clear(0, 1024);
    for (int slot = 0; slot < 32; slot++) begin
      bitmap_set(slot, (slot * 37) % 64);
      if (slot % 8 == 3) begin
        bitmap_set(slot, 2047);
        bitmap_set(slot + 1, 0);
      end
      bitmap_random(slot, (slot % 8 == 3) ? 3 : 5);
    end
    load_bitmap(0, 1024);

    // commits wait until the window is full, so that every entry carries a sector
    write_config(32, 1'b1, 3'b001);
    push_spare(0);
    k_map_force = 1;
    start_run();
    issued = 0;
    do begin
      last_issued = issued;
      core_wait(600);
      issued = n_sectors - run_first_sid;
    end while (issued != last_issued || issued == 0);
    $display("window filled with %0d sectors", issued);
    k_map_force = 0;
    wait_run_end(120000);
    check_run_normal();
  endtask

  task automatic start_run_both_bits();
    logic [31:0] rdata;
    bit err;
    start_run_model();
    apb_access(1'b1, A_CTRL, 32'd3, rdata, err);
    if (err) begin
      fail("START with ABORT set while idle refused");
      run_state = 0;
    end
  endtask

  // spare starvation, block ownership at run ends, fifo full
  task automatic test_spare();
    logic [31:0] data;
    bit err;
    bitmap_clear(0, 32);
    bitmap_random(0, 4);
    load_bitmap(0, 32);

    // no spare: the scanner issues nothing and SPARE_LOW holds
    write_config(1, 1'b0, 3'b101);
    start_run();
    core_wait(1500);
    if (n_sectors != run_first_sid) fail("read issued with no spare block");
    apb_expect(A_IRQ_STATUS, 1 << IRQ_SPARE_LOW, 32'h4, "SPARE_LOW while starved");
    if (!irq) fail("irq low with SPARE_LOW enabled while starved");
    apb_write(A_IRQ_STATUS, 1 << IRQ_SPARE_LOW, 0);
    apb_expect(A_IRQ_STATUS, 1 << IRQ_SPARE_LOW, 32'h4, "SPARE_LOW set again while starved");
    apb_expect(A_STATUS, 1 << ST_BUSY, 32'h3F, "status while starved");
    push_spare(0);
    wait_run_end(30000);
    check_run_normal();
    apb_write(A_IRQ_STATUS, 32'h7, 0);

    // three blocks: the run takes two, discards both, leaves one
    for (int i = 0; i < 3; i++) push_spare(0);
    apb_idle(4);
    apb_expect(A_SPARE_LEVEL, 3, 32'hF, "three blocks pushed while idle");
    simple_run(1, 1'b0, 0, 30000);
    apb_expect(A_SPARE_LEVEL, 1, 32'hF, "one block left after a run");

    // a block pushed in a run belongs to it; an abort discards both
    write_config(1, 1'b0, 3'b001);
    k_rd_hold = 1'b1;
    start_run();
    core_wait(200);
    push_spare(0);
    apb_idle(4);
    apb_expect(A_SPARE_LEVEL, 0, 32'hF, "block pushed in a run popped at once");
    abort_run();
    core_wait(40);
    k_rd_hold = 1'b0;
    wait_run_end(30000);
    check_run_aborted(1'b1);
    simple_run(1, 1'b0, 1, 30000);

    // fifo full
    for (int i = 0; i < 8; i++) push_spare(0);
    apb_idle(4);
    apb_expect(A_SPARE_LEVEL, 8, 32'hF, "eight blocks pushed");
    push_spare(1);
    simple_run(1, 1'b1, 0, 30000);
    apb_expect(A_SPARE_LEVEL, 6, 32'hF, "six blocks after a run");
  endtask

  // out_ready stalls in back-to-back clean traffic and behind rebuilt sectors
  task automatic test_stalls();
    int waited;
    bit programmed;
    k_out_stall = 40;
    k_out_stall_max = 5;
    k_snoop = 200;
    bitmap_clear(0, 64);
    bitmap_random(0, 24);
    load_bitmap(0, 32);

    // map_req_ready stays low until every sector is programmed, so the map-update queue holds 24
    k_map_force = 1;
    write_config(1, 1'b0, 3'b001);
    push_spare(0);
    start_run();

    // out_ready held low for a while fills all eight page-buffer banks
    waited = cyc;
    while (!(run_first_sid + 3 < n_sectors && s_in_last[run_first_sid + 3] >= 0) && cyc - waited < 20000) core_wait(16);
    k_out_hold = 1'b1;
    core_wait(2600);
    k_out_hold = 1'b0;

    waited = cyc;
    do begin
      core_wait(64);
      programmed = n_sectors - run_first_sid == 24;
      for (int sid = run_first_sid; sid < n_sectors; sid++) if (s_pg[sid] == 0) programmed = 1'b0;
    end while (!programmed && cyc - waited < 40000);
    if (!programmed) fail("stalls: the burst was never programmed");
    k_map_force = 0;
    wait_run_end(20000);
    check_run_normal();

    knobs_default();
    k_out_stall = 40;
    k_out_stall_max = 5;
    k_rsp_shuffle = 1'b1;
    k_rsp_min = 4;
    k_rsp_max = 8;
    plan_seq = '{0, 1, 0, 0, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    bitmap_random(1, 14);
    for (int w = 0; w < 32; w++) bitmap[w] = bitmap[32 + w];
    load_bitmap(0, 32);
    simple_run(1, 1'b0, 1, 60000);

    // last, so that the map-update queue addresses of the runs above stay where they were
    knobs_default();
    test_mode_probe();
    four_banks_held();
  endtask

  // a clean sector waits behind a stalled egress while a decode-failed primary arrives in full,
  // since the stall rule does not hold it, and the next primary starts: four banks hold a sector
  // until the failed one's ingress result, and never more
  task automatic four_banks_held();
    int first;
    int waited;
    knobs_default();
    k_rsp_min = 4;
    k_rsp_max = 6;
    plan_seq = '{0, 0, 1, 0, 0, 0};
    bitmap_clear(0, 32);
    for (int i = 0; i < plan_seq.size(); i++) bitmap_set(0, 20 + 90 * i);
    load_bitmap(0, 32);
    write_config(1, 1'b1, 3'b001);
    push_spare(0);
    start_run();
    first = run_first_sid;
    pb_held_max = 0;

    // out_ready falls once the second sector is in, with the first still on out_
    waited = cyc;
    while (!(n_sectors - first > 1 && s_in_last[first + 1] >= 0) && cyc - waited < 4000) core_wait(1);
    k_out_hold = 1'b1;
    waited = cyc;
    while (!(n_sectors - first > 3 && s_in_first[first + 3] >= 0) && cyc - waited < 2000) core_wait(1);
    core_wait(16);
    if (!(s_eg_start[first] >= 0 && s_eg_end[first] < 0 && s_eg_shown[first + 1] < 0 && s_in_last[first + 2] >= 0 && s_in_first[first + 3] >= 0))
      fail("four banks: the first sector not stalled on out_ while the failed primary arrived and the next started");
    core_wait(300);
    k_out_hold = 1'b0;
    wait_run_end(40000);
    check_run_normal();
    if (pb_held_max != pb_bound) fail($sformatf("four banks: at most %0d page-buffer banks held, expected %0d", pb_held_max, pb_bound));
  endtask

  // every window entry taken, failed primaries waiting for an accumulator in almost all of them,
  // a rebuilt sector staged behind a stalled clean one, then an abort
  task automatic test_window();
    int clean_sid;
    int clean_entry;
    int staged_entry;
    int staged_sid;
    int last_sid;
    int waited;
    k_rsp_min = 4;
    k_rsp_max = 12;
    k_rsp_script = 1'b1;
    k_member_last_hold = 1'b1;
    k_snoop = 100;
    plan_seq.push_back(0);
    for (int i = 1; i < ENTRY_LIMIT; i++) plan_seq.push_back(1);
    bitmap_clear(0, 32);
    bitmap_random(0, ENTRY_LIMIT);
    load_bitmap(0, 32);
    write_config(1, 1'b0, 3'b001);
    push_spare(0);
    start_run();

    // every read is accepted before any sector is answered
    waited = cyc;
    while (n_sectors - run_first_sid < ENTRY_LIMIT && cyc - waited < 4000) core_wait(8);
    if (n_sectors - run_first_sid < ENTRY_LIMIT) fail($sformatf("window: %0d reads issued, not %0d", n_sectors - run_first_sid, ENTRY_LIMIT));
    clean_sid = run_first_sid;
    clean_entry = s_entry[clean_sid];
    staged_entry = clean_entry == 65 ? 66 : 65;
    staged_sid = entry_sid[staged_entry];

    // the staged sector's rebuild first, with all its member reads taken; the next three
    // rebuilds then keep their member reads waiting on rd_ready
    rsp_script.push_back(staged_entry);
    waited = cyc;
    while (s_rb_issued[staged_sid] < member_k.size() && cyc - waited < 4000) core_wait(4);
    if (s_rb_issued[staged_sid] < member_k.size()) fail("window: member reads of the first rebuild not all issued");
    k_rd_hold = 1'b1;

    // every other primary fails and waits for an accumulator
    last_sid = -1;
    for (int e = 0; e < ENTRY_LIMIT; e++) begin
      if (e == staged_entry || e == clean_entry) continue;
      rsp_script.push_back(e);
      last_sid = entry_sid[e];
    end
    waited = cyc;
    while (s_in_last[last_sid] < 0 && cyc - waited < 60000) core_wait(64);
    if (s_in_last[last_sid] < 0) fail("window: failed primaries not all answered");

    // a clean sector stalled on out_ after its first beat keeps the rebuilt one staged
    rsp_script.push_back(clean_entry);
    waited = cyc;
    while (s_eg_start[clean_sid] < 0 && cyc - waited < 4000) core_wait(1);
    if (s_eg_start[clean_sid] < 0) fail("window: clean sector never started on out_");
    k_out_hold = 1'b1;
    k_member_last_hold = 1'b0;
    waited = cyc;
    while (s_rb_end[staged_sid] < 0 && cyc - waited < 20000) core_wait(8);
    if (s_rb_end[staged_sid] < 0) fail("window: last member of the first rebuild never arrived");
    core_wait(40);
    if (s_eg_shown[staged_sid] >= 0) fail("window: rebuilt sector started while out_ was stalled");

    abort_run();
    core_wait(40);
    k_out_hold = 1'b0;
    k_rd_hold = 1'b0;
    wait_run_end(40000);
    check_run_aborted(1'b1);

    // the window is free again
    knobs_default();
    bitmap_clear(0, 32);
    bitmap_random(0, 6);
    load_bitmap(0, 32);
    simple_run(1, 1'b1, 1, 30000);
  endtask
