`timescale 1ns/1ps

module feale_dre_tb;
  import dre_ref::*;

  localparam int MAX_SECTORS = 2048;
  localparam int ENTRY_LIMIT = 192;
  localparam int NEVER = 32'h7FFF_FFFF;
  localparam real RESET_NS = 160.0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  real core_period = 0.6896;
  real apb_rise_time = 0.0;

  // ingress and read ports
  logic in_valid = 1'b0;
  wire in_ready;
  logic [127:0] in_data = '0;
  logic in_last = 1'b0;
  logic [8:0] in_tag = '0;
  logic in_fail = 1'b0;
  logic [35:0] in_lba = '0;
  logic [63:0] in_guard = '0;
  wire rd_valid;
  logic rd_ready = 1'b0;
  wire [39:0] rd_ppa;
  wire [8:0] rd_tag;

  // egress and program ports
  wire out_valid;
  logic out_ready = 1'b0;
  wire [127:0] out_data;
  wire out_last;
  wire [7:0] out_tag;
  wire [39:0] out_ppa;
  wire [35:0] out_lba;
  wire [63:0] out_guard;
  logic pg_valid = 1'b0;
  wire pg_ready;
  logic [7:0] pg_tag = '0;
  logic pg_fail = 1'b0;

  // map and snoop ports
  wire map_req_valid;
  logic map_req_ready = 1'b0;
  wire map_req_write;
  wire [7:0] map_req_tag;
  wire [35:0] map_req_lba;
  wire [95:0] map_req_entry;
  logic map_rsp_valid = 1'b0;
  logic [7:0] map_rsp_tag = '0;
  logic [95:0] map_rsp_entry = '0;
  logic snp_valid = 1'b0;
  logic [35:0] snp_lba = '0;

  // apb, interrupt and scan
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  feale_dre dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .in_tag(in_tag),
    .in_fail(in_fail),
    .in_lba(in_lba),
    .in_guard(in_guard),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_ppa(rd_ppa),
    .rd_tag(rd_tag),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .out_tag(out_tag),
    .out_ppa(out_ppa),
    .out_lba(out_lba),
    .out_guard(out_guard),
    .pg_valid(pg_valid),
    .pg_ready(pg_ready),
    .pg_tag(pg_tag),
    .pg_fail(pg_fail),
    .map_req_valid(map_req_valid),
    .map_req_ready(map_req_ready),
    .map_req_write(map_req_write),
    .map_req_tag(map_req_tag),
    .map_req_lba(map_req_lba),
    .map_req_entry(map_req_entry),
    .map_rsp_valid(map_rsp_valid),
    .map_rsp_tag(map_rsp_tag),
    .map_rsp_entry(map_rsp_entry),
    .snp_valid(snp_valid),
    .snp_lba(snp_lba),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run selection and result
  string test_name = "workload";
  int seed = 1;
  bit verbose = 1'b0;
  int errors = 0;
  int cyc = 0;
  int apb_cyc = 0;
  real watchdog_ns = 150000.0;

  function automatic void fail(input string what);
    errors = errors + 1;
    if (errors <= 60) $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cyc, what);
  endfunction

  // own generators, so both simulators draw the same sequence
  logic [63:0] core_prng = 64'h2545_F491_4F6C_DD1D;
  logic [63:0] apb_prng = 64'h9E37_79B9_7F4A_7C15;

  function automatic int core_rand(input int limit);
    core_prng = core_prng ^ (core_prng << 13);
    core_prng = core_prng ^ (core_prng >> 7);
    core_prng = core_prng ^ (core_prng << 17);
    if (limit <= 0) return 0;
    return int'({1'b0, core_prng[46:16]} % limit);
  endfunction

  function automatic logic [63:0] core_rand64();
    void'(core_rand(1));
    return core_prng;
  endfunction

  function automatic bit core_chance(input int per_1024);
    return core_rand(1024) < per_1024;
  endfunction

  function automatic int apb_rand(input int limit);
    apb_prng = apb_prng ^ (apb_prng << 13);
    apb_prng = apb_prng ^ (apb_prng >> 7);
    apb_prng = apb_prng ^ (apb_prng << 17);
    if (limit <= 0) return 0;
    return int'({1'b0, apb_prng[46:16]} % limit);
  endfunction

  function automatic logic [63:0] apb_rand64();
    void'(apb_rand(1));
    return apb_prng;
  endfunction

  // core clock, edges placed on the exact period so that rounding never accumulates
  initial begin
    real next_edge;
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + core_period / 2.0;
      #(next_edge - $realtime);
      core_clk = ~core_clk;
    end
  end

  // apb clock, 5 ns, phase set by the seed
  initial begin
    real phase;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    phase = 0.731 + 0.397 * (seed % 11);
    #(phase);
    forever begin
      apb_rise_time = $realtime;
      apb_clk = 1'b1;
      #2.5;
      apb_clk = 1'b0;
      #2.5;
    end
  end

  // test knobs
  int k_rd_ready;
  bit k_rd_hold;
  int k_out_stall;
  int k_out_stall_max;
  int k_map_ready;
  bit k_race;
  int k_pg_min;
  int k_pg_max;
  bit k_pg_shuffle;
  int k_rsp_min;
  int k_rsp_max;
  bit k_rsp_shuffle;
  int k_in_gap;
  int k_decode_fail;
  int k_crc_fail;
  int k_unrec;
  int k_pg_fail;
  int k_snoop;
  int k_snoop_hit;
  int k_snoop_garbage;
  int k_snoop_rebuild;
  int k_map_lat_min;
  int k_map_lat_max;
  bit k_pg_hold;
  bit k_out_hold;
  int k_rd_release;
  bit k_rsp_script;
  bit k_member_last_hold;
  bit k_drain_in_ready;
  int k_probe_from;
  int k_serial_from;
  int k_snoop_keep;
  int plan_seq[$];
  int rsp_script[$];

  task automatic knobs_default();
    k_rd_ready = 1024;
    k_rd_hold = 1'b0;
    k_out_stall = 0;
    k_out_stall_max = 4;
    k_map_ready = 1024;
    k_race = 1'b0;
    k_pg_min = 30;
    k_pg_max = 120;
    k_pg_shuffle = 1'b0;
    k_rsp_min = 16;
    k_rsp_max = 40;
    k_rsp_shuffle = 1'b0;
    k_in_gap = 0;
    k_decode_fail = 0;
    k_crc_fail = 0;
    k_unrec = 0;
    k_pg_fail = 0;
    k_snoop = 0;
    k_snoop_hit = 0;
    k_snoop_garbage = 0;
    k_snoop_rebuild = 0;
    k_map_lat_min = 3;
    k_map_lat_max = 10;
    k_pg_hold = 1'b0;
    k_out_hold = 1'b0;
    k_rd_release = NEVER;
    k_rsp_script = 1'b0;
    k_member_last_hold = 1'b0;
    k_drain_in_ready = 1'b0;
    k_snoop_keep = 0;
    k_probe_from = NEVER;
    k_serial_from = NEVER;
    plan_seq.delete();
    rsp_script.delete();
  endtask

  // firmware view: registers as written, run snapshot, bitmap and spare blocks
  logic [7:0] reg_retire;
  logic [7:0] reg_stripe [16];
  logic [20:0] reg_block [32];
  logic [5:0] reg_run_blocks;
  bit reg_log_done;

  logic [7:0] cfg_retire;
  logic [7:0] cfg_stripe [16];
  logic [20:0] cfg_block [32];
  int cfg_blocks;
  bit cfg_log_done;
  int member_k[$];

  logic [63:0] bitmap [1024];
  int scan_pos;

  logic [28:0] spare_q[$];
  logic [28:0] run_blk[$];
  int spare_count;

  // run state: 0 idle, 1 running, 2 draining after an abort
  int run_id;
  int run_state;
  int run_first_sid;
  int run_primaries;
  int run_eg_count;
  int run_written;
  int run_rebuilds;
  int abort_write_cyc;
  int abort_obs_from;
  bit apb_reset_abort;

  function automatic bit abort_window();
    return run_state == 2 && cyc > abort_write_cyc;
  endfunction

  function automatic bit abort_active();
    return run_state == 2 && cyc >= abort_obs_from;
  endfunction

  // sector scoreboard
  int n_sectors;
  int s_run [MAX_SECTORS];
  logic [39:0] s_src [MAX_SECTORS];
  logic [35:0] s_lba [MAX_SECTORS];
  logic [35:0] s_garbage [MAX_SECTORS];
  int s_entry [MAX_SECTORS];
  int s_rd [MAX_SECTORS];
  int s_plan [MAX_SECTORS];
  int s_unrec [MAX_SECTORS];
  bit s_pgfail [MAX_SECTORS];
  bit s_late [MAX_SECTORS];
  logic [63:0] s_guard [MAX_SECTORS];
  int s_in_first [MAX_SECTORS];
  int s_in_last [MAX_SECTORS];
  bit s_clean [MAX_SECTORS];
  bit s_failed [MAX_SECTORS];
  int s_rb_acc [MAX_SECTORS];
  int s_rb_issued [MAX_SECTORS];
  int s_rb_arrived [MAX_SECTORS];
  int s_rb_end [MAX_SECTORS];
  int s_eg_shown [MAX_SECTORS];
  int s_eg_start [MAX_SECTORS];
  int s_eg_end [MAX_SECTORS];
  logic [39:0] s_new_ppa [MAX_SECTORS];
  int s_pg [MAX_SECTORS];
  int s_mrd [MAX_SECTORS];
  int s_mrsp [MAX_SECTORS];
  logic [95:0] s_mrsp_entry [MAX_SECTORS];
  int s_wr_first [MAX_SECTORS];
  int s_wr_last [MAX_SECTORS];
  int s_written [MAX_SECTORS];
  int s_record [MAX_SECTORS];
  bit s_dropped [MAX_SECTORS];
  int s_race [MAX_SECTORS];
  int s_race_t [MAX_SECTORS];
  int s_race_p [MAX_SECTORS];
  int s_race_r [MAX_SECTORS];

  // race scripts, one per primary of the run in read order. Kinds: 0 none, 1 calibrate the
  // presentation offset P-R, 2 snoop at R+d or P+d with map_req_ready low from R+lo until
  // R+hi, P+hi or T+hi, 3 snoop around the last ingress beat, 4 read-credit group
  int race_kind[$];
  int race_tb[$];
  int race_d[$];
  int race_lo[$];
  int race_hb[$];
  int race_hi[$];
  int race_dp;
  int race_cal_sid;
  int race_low_from;
  int race_high_at;
  int k_map_force;
  bit k_credit_check;
  int s_race_c [MAX_SECTORS];
  bit s_race_stands [MAX_SECTORS];
  int s_mrd_shown [MAX_SECTORS];

  int entry_sid [256];
  int acc_sid [4];
  int src_sid [logic [39:0]];
  int clean_q[$];
  int failed_q[$];
  int rebuilt_q[$];
  int lat_q[$];
  int commit_q[$];

  // map manager's table and host update history
  logic [95:0] l2p [logic [35:0]];
  int snp_first [logic [35:0]];
  int snp_last [logic [35:0]];
  int host_count;

  // figures
  longint fig_sector_sum;
  int fig_sector_n;
  int fig_latency_max;
  int fig_latency_n;
  longint fig_rebuild_sum;
  int fig_rebuild_n;

  // page-buffer banks as the rotation hands them out, followed from the ports. A bank is held
  // surely until pb_maybe_at and free surely from pb_free_at; between the two the model cannot
  // tell, and an allocation that meets such a bank first loses the bank numbering (pb_sync)
  int pb_last;
  bit pb_sync;
  int pb_sid [8];
  int pb_maybe_at [8];
  int pb_free_at [8];
  int pb_run_taken [8];
  int pb_bound;
  int pb_clean_bound;
  int pb_held_max;
  logic [127:0] pb_data [8][256];
  bit pb_known [8][256];
  int s_bank [MAX_SECTORS];

  // stripe members as delivered on in_, summed per accumulator
  logic [127:0] rb_data [4][256];
  logic [63:0] rb_guard [4];
  logic [35:0] rb_lba [4];

  // test-mode writes: beats probe_lo to probe_hi of every primary from run index k_probe_from
  // are written with scan_mode high, and egress must show the bank's previous contents there
  int probe_lo;
  int probe_hi;
  bit probe_drive;
  int probe_scan_from;
  int probe_scan_to;
  int probe_count;
  int probe_banks [8];
  bit s_probe [MAX_SECTORS];
  logic [127:0] probe_old [int];

  // page-buffer bank model
  task automatic pb_reset();
    pb_last = 7;
    pb_sync = 1'b1;
    for (int b = 0; b < 8; b++) begin
      pb_sid[b] = -1;
      pb_maybe_at[b] = 0;
      pb_free_at[b] = 0;
      for (int i = 0; i < BEATS; i++) pb_known[b][i] = 1'b0;
    end
  endtask

  task automatic pb_release(input int sid, input int maybe_at, input int free_at);
    int b;
    b = s_bank[sid];
    if (b < 0 || pb_sid[b] != sid) return;
    if (maybe_at < pb_maybe_at[b]) pb_maybe_at[b] = maybe_at;
    pb_free_at[b] = free_at;
  endtask

  // every bank free at a run end or drain end
  task automatic pb_all_free();
    for (int b = 0; b < 8; b++) begin
      pb_sid[b] = -1;
      if (pb_maybe_at[b] > cyc) pb_maybe_at[b] = cyc;
      if (pb_free_at[b] > cyc) pb_free_at[b] = cyc;
    end
  endtask

  function automatic int pb_held();
    int held;
    held = 0;
    for (int b = 0; b < 8; b++) if (cyc < pb_maybe_at[b]) held = held + 1;
    return held;
  endfunction

  // the fourth bank is allowed only while a primary with in_fail set surely holds one
  function automatic int pb_limit();
    for (int b = 0; b < 8; b++)
      if (pb_sid[b] >= 0 && cyc < pb_maybe_at[b] && primary_in_fail(pb_sid[b])) return pb_bound;
    return pb_clean_bound;
  endfunction

  // beat 0 of a primary accepted: the first free bank after the one taken last
  task automatic pb_take(input int sid);
    int pick;
    bit unsure;
    int b;
    pick = -1;
    unsure = 1'b0;
    for (int i = 1; i <= 8 && pick < 0; i++) begin
      b = (pb_last + i) % 8;
      if (pb_free_at[b] <= cyc) pick = b;
      else if (pb_maybe_at[b] <= cyc && !unsure) begin
        unsure = 1'b1;
        pb_sync = 1'b0;
        pick = b;
      end
    end
    if (pick < 0) begin
      fail($sformatf("primary %h accepted with all eight page-buffer banks held", s_src[sid]));
      pick = (pb_last + 1) % 8;
    end
    s_bank[sid] = pick;
    pb_sid[pick] = sid;
    pb_maybe_at[pick] = NEVER;
    pb_free_at[pick] = NEVER;
    pb_last = pick;
    pb_run_taken[pick] = pb_run_taken[pick] + 1;
    if (verbose) $display("%0d bank %0d for %h%s", cyc, pick, s_src[sid], pb_sync ? "" : " (numbering lost)");

    // a probe needs the bank's earlier contents around the probed beats
    s_probe[sid] = 1'b0;
    if (run_primaries_of(sid) >= k_probe_from) begin
      if (!pb_sync) fail($sformatf("test-mode probe of %h: page-buffer bank numbering lost", s_src[sid]));
      for (int i = probe_lo - 1; i <= probe_hi + 1; i++)
        if (!pb_known[pick][i]) fail($sformatf("test-mode probe of %h: bank %0d beat %0d never written", s_src[sid], pick, i));
      for (int i = probe_lo - 1; i <= probe_hi + 1; i++) probe_old[sid * BEATS + i] = pb_data[pick][i];
      s_probe[sid] = 1'b1;
      probe_count = probe_count + 1;
      probe_banks[pick] = probe_banks[pick] + 1;
    end
  endtask

  function automatic int run_primaries_of(input int sid);
    return sid - run_first_sid;
  endfunction

  // a probed beat inside the test-mode window keeps the old contents; the beat at each edge of
  // the window may go either way
  function automatic bit probe_lost(input int sid, input int beat);
    return s_probe[sid] && beat > probe_lo && beat < probe_hi;
  endfunction

  function automatic bit probe_edge(input int sid, input int beat);
    return s_probe[sid] && (beat == probe_lo - 1 || beat == probe_lo || beat == probe_hi || beat == probe_hi + 1);
  endfunction

  function automatic bit primary_in_fail(input int sid);
    return s_plan[sid] == 1 || s_plan[sid] == 4;
  endfunction

  function automatic bit sector_live(input int sid);
    if (sid < 0) return 1'b0;
    if (s_dropped[sid]) return 1'b0;
    if (s_written[sid] >= 0) return 1'b0;
    if (s_pg[sid] == 2) return 1'b0;
    if (s_mrsp[sid] >= 0) return 1'b0;
    if (s_unrec[sid] != 0 && s_rb_arrived[sid] >= member_k.size()) return 1'b0;
    return 1'b1;
  endfunction

  // the engine frees an entry only after one of these
  function automatic bit sector_finished(input int sid);
    if (s_dropped[sid] || s_run[sid] != run_id) return 1'b1;
    if (s_written[sid] >= 0 || s_pg[sid] == 2) return 1'b1;
    if (s_mrsp[sid] >= 0 && s_mrsp[sid] < cyc) return 1'b1;
    if (s_unrec[sid] != 0 && s_rb_arrived[sid] >= member_k.size()) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit rebuild_finished(input int sid);
    if (s_dropped[sid] || s_run[sid] != run_id) return 1'b1;
    if (s_rb_arrived[sid] < member_k.size()) return 1'b0;
    return s_unrec[sid] != 0 || s_eg_end[sid] >= 0;
  endfunction

  function automatic logic [95:0] l2p_read(input logic [35:0] lba);
    if (l2p.exists(lba)) return l2p[lba];
    return {entry_attributes(lba), 40'hDE_AD00_0000};
  endfunction

  function automatic int scan_next();
    int limit;
    limit = cfg_blocks * 2048;
    for (int p = scan_pos; p < limit; p++) begin
      if (bitmap[p >> 6][p & 63]) begin
        scan_pos = p + 1;
        return p;
      end
    end
    scan_pos = limit;
    return -1;
  endfunction

  function automatic int new_sector(input logic [39:0] src, input int entry);
    int sid;
    int code;
    int r;
    if (n_sectors >= MAX_SECTORS) begin
      fail("bench sector table full");
      return MAX_SECTORS - 1;
    end
    sid = n_sectors;
    n_sectors = n_sectors + 1;
    s_run[sid] = run_id;
    s_src[sid] = src;
    s_lba[sid] = source_lba(src);
    s_garbage[sid] = {1'b1, 35'(core_rand64())};
    s_entry[sid] = entry;
    s_rd[sid] = cyc;
    s_guard[sid] = '0;
    s_in_first[sid] = -1;
    s_in_last[sid] = -1;
    s_clean[sid] = 1'b0;
    s_failed[sid] = 1'b0;
    s_rb_acc[sid] = -1;
    s_rb_issued[sid] = 0;
    s_rb_arrived[sid] = 0;
    s_rb_end[sid] = -1;
    s_eg_shown[sid] = -1;
    s_eg_start[sid] = -1;
    s_eg_end[sid] = -1;
    s_new_ppa[sid] = '0;
    s_pg[sid] = 0;
    s_mrd[sid] = -1;
    s_mrsp[sid] = -1;
    s_mrsp_entry[sid] = '0;
    s_wr_first[sid] = -1;
    s_wr_last[sid] = -1;
    s_written[sid] = -1;
    s_record[sid] = 0;
    s_dropped[sid] = 1'b0;
    s_race[sid] = (run_primaries < race_kind.size()) ? run_primaries : -1;
    s_race_t[sid] = NEVER;
    s_race_p[sid] = -1;
    s_race_r[sid] = -1;
    s_race_c[sid] = -1;
    s_race_stands[sid] = 1'b0;
    s_mrd_shown[sid] = -1;

    // fault plan: digit 0 primary (1 decode, 2 crc data, 3 crc guard, 4 decode failed with a
    // payload that matches its guard), digit 1 rebuild (1 member corrupt, 2 member decode fail,
    // 3 member count other than 15), digit 2 program failure, digit 3 answer held until every
    // member read of the rebuilds in flight is answered
    if (run_primaries < plan_seq.size()) begin
      code = plan_seq[run_primaries];
    end else begin
      code = 0;
      r = core_rand(1024);
      if (r < k_decode_fail) code = 1;
      else if (r < k_decode_fail + k_crc_fail) code = 2 + core_rand(2);
      if (code != 0 && core_chance(k_unrec)) code = code + 10 * (1 + core_rand(2));
      if (code < 10 && core_chance(k_pg_fail)) code = code + 100;
    end
    run_primaries = run_primaries + 1;
    s_plan[sid] = code % 10;
    s_unrec[sid] = (code / 10) % 10;
    s_pgfail[sid] = ((code / 100) % 10) != 0;
    s_late[sid] = ((code / 1000) % 10) != 0;
    if (s_plan[sid] != 0 && s_unrec[sid] == 0 && member_k.size() != STRIPE_DIES - 1) s_unrec[sid] = 3;
    s_bank[sid] = -1;
    s_probe[sid] = 1'b0;

    src_sid[src] = sid;
    entry_sid[entry] = sid;
    if (!l2p.exists(s_lba[sid])) l2p[s_lba[sid]] = {entry_attributes(s_lba[sid]), src};
    return sid;
  endfunction

  // core-side state
  int core_hi;
  int core_hi_prev;
  int core_lo;
  int core_lo_prev;
  bit core_quiet;
  bit core_checks_on;
  bit peers_in_reset;

  // read port
  bit prev_rd_valid;
  bit prev_rd_ready;
  logic [39:0] prev_rd_ppa;
  logic [8:0] prev_rd_tag;
  int rd_hold_left;
  bit d_rd_ready;

  // read responder
  int rq_sid[$];
  int rq_member[$];
  logic [8:0] rq_tag[$];
  logic [39:0] rq_ppa[$];
  int rq_due[$];
  bit cur_on;
  int cur_sid;
  int cur_member;
  logic [8:0] cur_tag;
  logic [39:0] cur_ppa;
  int cur_beat;
  bit cur_fail;
  int cur_bad_beat;
  logic [127:0] cur_bad_mask;
  logic [63:0] cur_crc;
  logic [63:0] cur_guard_flip;
  logic [35:0] cur_lba_send;
  bit in_gap;
  int in_wait_from;
  bit in_hold_reported;
  bit last_accept_member;
  int last_member_cyc;
  int prev_first_cyc;
  bit prev_first_clean;
  bit d_in_valid;
  logic [127:0] d_in_data;
  bit d_in_last;
  logic [8:0] d_in_tag;
  bit d_in_fail;
  logic [35:0] d_in_lba;
  logic [63:0] d_in_guard;

  // egress monitor
  bit eg_on;
  int eg_sid;
  int eg_beat;
  bit eg_stalled;
  logic [7:0] eg_tag;
  logic [39:0] eg_ppa;
  logic [35:0] eg_lba;
  logic [63:0] eg_guard;
  int eg_shown_sid;
  int eg_shown_cyc;
  bit prev_out_valid;
  bit prev_out_ready;
  logic [127:0] prev_out_data;
  logic [148:0] prev_out_side;
  int last_out_low;
  int out_stall_left;
  bit d_out_ready;
  int data_errors;

  // program reports
  int pg_sid[$];
  int pg_due[$];
  int pg_cur;
  bit d_pg_valid;
  logic [7:0] d_pg_tag;
  bit d_pg_fail;

  // map manager
  int mo_sid[$];
  int mo_due[$];
  logic [7:0] mo_tag[$];
  logic [95:0] mo_entry[$];
  int mo_last_due;
  bit prev_m_valid;
  bit prev_m_ready;
  bit prev_m_write;
  logic [7:0] prev_m_tag;
  logic [35:0] prev_m_lba;
  logic [95:0] prev_m_entry;
  int m_shown_cyc;
  bit d_map_ready;
  bit d_rsp_valid;
  logic [7:0] d_rsp_tag;
  logic [95:0] d_rsp_entry;


  // host updates
  int sched_cyc[$];
  logic [35:0] sched_lba[$];
  bit snp_ring_v [8];
  logic [35:0] snp_ring_lba [8];
  bit apply_pending;
  bit apply_keep;
  logic [35:0] apply_lba;
  bit snp_keep;
  bit d_snp_valid;
  bit d_snp_keep;
  logic [35:0] d_snp_lba;

  task automatic core_state_clear();
    rq_sid.delete();
    rq_member.delete();
    rq_tag.delete();
    rq_ppa.delete();
    rq_due.delete();
    cur_on = 1'b0;
    cur_sid = -1;
    cur_beat = 0;
    in_gap = 1'b1;
    in_wait_from = 0;
    in_hold_reported = 1'b0;
    last_accept_member = 1'b0;
    last_member_cyc = -10;
    prev_first_cyc = -1;
    prev_first_clean = 1'b0;
    d_in_valid = 1'b0;
    eg_on = 1'b0;
    eg_sid = -1;
    eg_beat = 0;
    eg_stalled = 1'b0;
    eg_shown_sid = -1;
    eg_shown_cyc = -1;
    prev_out_valid = 1'b0;
    prev_out_ready = 1'b0;
    pg_sid.delete();
    pg_due.delete();
    pg_cur = -1;
    d_pg_valid = 1'b0;
    mo_sid.delete();
    mo_due.delete();
    mo_tag.delete();
    mo_entry.delete();
    mo_last_due = 0;
    prev_m_valid = 1'b0;
    prev_m_ready = 1'b0;
    d_rsp_valid = 1'b0;
    prev_rd_valid = 1'b0;
    prev_rd_ready = 1'b0;
    apply_pending = 1'b0;
    sched_cyc.delete();
    sched_lba.delete();
    clean_q.delete();
    failed_q.delete();
    rebuilt_q.delete();
    lat_q.delete();
    commit_q.delete();
    for (int i = 0; i < 8; i++) snp_ring_v[i] = 1'b0;
    race_low_from = NEVER;
    race_high_at = NEVER;
  endtask

  // read port
  task automatic accept_read();
    int entry;
    int pos;
    int sid;
    int acc;
    int j;
    logic [39:0] expected;
    logic [39:0] src;
    if (verbose) $display("%0d rd %h tag %h", cyc, rd_ppa, rd_tag);
    if (run_state == 0) fail($sformatf("read %h tag %h with no run", rd_ppa, rd_tag));
    if (!rd_tag[8]) begin
      entry = rd_tag[7:0];
      if (entry >= ENTRY_LIMIT) fail($sformatf("read tag %0d beyond the window", entry));
      if (run_blk.size() == 0) fail($sformatf("read %h issued while the run holds no spare block", rd_ppa));
      pos = scan_next();
      if (pos < 0) begin
        fail($sformatf("read %h for no set bitmap bit", rd_ppa));
      end else begin
        expected = source_address(cfg_retire, cfg_block[pos / 2048], pos % 2048);
        if (rd_ppa != expected) fail($sformatf("read address %h, expected %h (slot %0d sector %0d)", rd_ppa, expected, pos / 2048, pos % 2048));
      end
      if (entry_sid[entry] >= 0 && !sector_finished(entry_sid[entry]))
        fail($sformatf("entry %0d reused while sector %h is in flight", entry, s_src[entry_sid[entry]]));
      sid = new_sector(rd_ppa, entry);
      rq_sid.push_back(sid);
      rq_member.push_back(-1);
      rq_tag.push_back(rd_tag);
      rq_ppa.push_back(rd_ppa);
      rq_due.push_back(cyc + k_rsp_min + core_rand(k_rsp_max - k_rsp_min + 1));
    end else begin
      if (rd_tag[7:2] != 0) fail($sformatf("member read tag %h", rd_tag));
      acc = rd_tag[1:0];
      src = member_address(cfg_retire, rd_ppa);
      if (!src_sid.exists(src)) begin
        fail($sformatf("member read %h for an unknown source", rd_ppa));
        return;
      end
      sid = src_sid[src];
      if (!s_failed[sid]) fail($sformatf("member read %h for source %h that did not fail", rd_ppa, src));
      if (acc_sid[acc] != sid) begin
        if (acc_sid[acc] >= 0 && !rebuild_finished(acc_sid[acc]))
          fail($sformatf("accumulator %0d taken while the rebuild of %h runs", acc, s_src[acc_sid[acc]]));
        if (s_rb_acc[sid] >= 0) fail($sformatf("rebuild of %h moved to accumulator %0d", src, acc));
        if (failed_q.size() == 0 || failed_q[0] != sid) fail($sformatf("rebuild of %h started out of failure order", src));
        for (int i = 0; i < failed_q.size(); i++) begin
          if (failed_q[i] == sid) begin
            failed_q.delete(i);
            break;
          end
        end
        acc_sid[acc] = sid;
        s_rb_acc[sid] = acc;
        run_rebuilds = run_rebuilds + 1;
      end
      j = s_rb_issued[sid];
      if (j >= member_k.size()) begin
        fail($sformatf("more than %0d member reads for %h", member_k.size(), src));
        j = member_k.size() - 1;
      end else if (rd_ppa[39:32] != cfg_stripe[member_k[j]]) begin
        fail($sformatf("member read die %h, expected stripe die %0d (%h)", rd_ppa[39:32], member_k[j], cfg_stripe[member_k[j]]));
        for (int i = 0; i < member_k.size(); i++) begin
          if (cfg_stripe[member_k[i]] == rd_ppa[39:32]) j = i;
        end
      end
      s_rb_issued[sid] = s_rb_issued[sid] + 1;
      rq_sid.push_back(sid);
      rq_member.push_back(j);
      rq_tag.push_back(rd_tag);
      rq_ppa.push_back(rd_ppa);
      rq_due.push_back(cyc + k_rsp_min + core_rand(k_rsp_max - k_rsp_min + 1));
    end
  endtask

  task automatic step_read_port();
    if (prev_rd_valid && !prev_rd_ready && !core_quiet) begin
      if (!rd_valid) begin
        if (!abort_window() || prev_rd_tag[8]) fail($sformatf("read %h tag %h withdrawn before rd_ready", prev_rd_ppa, prev_rd_tag));
      end else if (rd_ppa != prev_rd_ppa || rd_tag != prev_rd_tag) begin
        fail($sformatf("read changed from %h/%h to %h/%h while waiting", prev_rd_ppa, prev_rd_tag, rd_ppa, rd_tag));
      end
    end
    if (rd_valid && abort_active() && !(prev_rd_valid && !prev_rd_ready))
      fail($sformatf("read %h tag %h presented after the abort took effect", rd_ppa, rd_tag));
    if (rd_valid && !rd_tag[8] && abort_active() && prev_rd_valid && !prev_rd_ready && cyc == abort_obs_from)
      fail($sformatf("primary read %h still presented %0d cycles after the abort was written", rd_ppa, cyc - abort_write_cyc));
    if (rd_valid && rd_ready) accept_read();
    prev_rd_valid = rd_valid;
    prev_rd_ready = rd_ready;
    prev_rd_ppa = rd_ppa;
    prev_rd_tag = rd_tag;

    if (cyc + 1 >= k_rd_release) begin
      d_rd_ready = 1'b1;
    end else if (k_rd_hold) begin
      d_rd_ready = 1'b0;
    end else if (rd_hold_left > 0) begin
      rd_hold_left = rd_hold_left - 1;
      d_rd_ready = 1'b0;
    end else if (!core_chance(k_rd_ready)) begin
      rd_hold_left = core_rand(12);
      d_rd_ready = 1'b0;
    end else begin
      d_rd_ready = 1'b1;
    end
  endtask

  // read responder on in_
  function automatic logic [127:0] member_payload(input int sid, input int j, input int beat);
    logic [127:0] acc;
    int last;
    last = member_k.size() - 1;
    if (j != last) return sector_beat(member_address(cfg_stripe[member_k[j]], s_src[sid]), beat);
    acc = sector_beat(s_src[sid], beat);
    for (int i = 0; i < last; i++) acc = acc ^ sector_beat(member_address(cfg_stripe[member_k[i]], s_src[sid]), beat);
    return acc;
  endfunction

  function automatic logic [35:0] member_lba_of(input int sid, input int j);
    logic [35:0] acc;
    int last;
    last = member_k.size() - 1;
    if (j != last) return member_lba(member_address(cfg_stripe[member_k[j]], s_src[sid]));
    acc = s_lba[sid];
    for (int i = 0; i < last; i++) acc = acc ^ member_lba(member_address(cfg_stripe[member_k[i]], s_src[sid]));
    return acc;
  endfunction

  task automatic prepare_beat();
    logic [127:0] true_data;
    logic [127:0] sent;
    int b;
    b = cur_beat;
    if (cur_member < 0) true_data = sector_beat(cur_ppa, b);
    else true_data = member_payload(cur_sid, cur_member, b);
    cur_crc = crc64_beat(cur_crc, true_data);
    sent = true_data;
    if (b == cur_bad_beat) sent = sent ^ cur_bad_mask;
    in_wait_from = cyc + 1;
    in_hold_reported = 1'b0;
    d_in_valid = 1'b1;
    d_in_data = sent;
    d_in_last = (b == BEATS - 1);
    d_in_tag = cur_tag;
    d_in_fail = cur_fail;
    if (b == BEATS - 1) begin
      d_in_lba = cur_lba_send;
      d_in_guard = cur_crc ^ cur_guard_flip;
    end else begin
      d_in_lba = core_rand64();
      d_in_guard = core_rand64();
    end
  endtask

  // every failed primary has had all its member reads accepted and none is left to answer,
  // apart from answers that the bench withholds
  function automatic bit members_answered();
    for (int i = 0; i < rq_member.size(); i++)
      if (rq_member[i] >= 0 && !(k_member_last_hold && s_rb_arrived[rq_sid[i]] >= member_k.size() - 1)) return 1'b0;
    for (int sid = run_first_sid; sid < n_sectors; sid++)
      if (s_failed[sid] && !s_dropped[sid] && s_rb_issued[sid] < member_k.size()) return 1'b0;
    return 1'b1;
  endfunction

  // every earlier sector of the run committed a while ago and nothing left on out_, pg_ or map_
  function automatic bit engine_settled(input int sid);
    if (eg_on || pg_cur >= 0 || pg_sid.size() > 0 || mo_sid.size() > 0 || out_valid || map_req_valid) return 1'b0;
    for (int s = run_first_sid; s < sid; s++)
      if (s_written[s] < 0 || s_written[s] > cyc - 40) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit response_held(input int i);
    int sid;
    sid = rq_sid[i];
    if (rq_member[i] >= 0) return k_member_last_hold && s_rb_arrived[sid] >= member_k.size() - 1;
    if (run_primaries_of(sid) >= k_serial_from && !engine_settled(sid)) return 1'b1;
    if (k_rsp_script && !(rsp_script.size() > 0 && rq_tag[i][7:0] == rsp_script[0])) return 1'b1;
    return s_late[sid] && !members_answered();
  endfunction

  task automatic start_sector(input int i);
    int sid;
    sid = rq_sid[i];
    if (rq_member[i] < 0 && k_rsp_script && rsp_script.size() > 0 && rsp_script[0] == rq_tag[i][7:0])
      void'(rsp_script.pop_front());
    cur_on = 1'b1;
    cur_sid = sid;
    cur_member = rq_member[i];
    cur_tag = rq_tag[i];
    cur_ppa = rq_ppa[i];
    cur_beat = 0;
    cur_crc = '0;
    cur_fail = 1'b0;
    cur_bad_beat = -1;
    cur_bad_mask = '0;
    cur_guard_flip = '0;
    if (cur_member < 0) begin
      case (s_plan[sid])
        0: cur_lba_send = s_lba[sid];
        1: begin
          cur_fail = 1'b1;
          cur_bad_beat = core_rand(BEATS);
          cur_bad_mask = {core_rand64(), core_rand64()};
          cur_guard_flip = core_rand64();
          cur_lba_send = s_garbage[sid];
        end
        2: begin
          cur_bad_beat = core_rand(BEATS);
          cur_bad_mask = 128'd1 << core_rand(128);
          cur_lba_send = s_garbage[sid];
        end
        3: begin
          cur_guard_flip = 64'd1 << core_rand(64);
          cur_lba_send = s_garbage[sid];
        end
        default: begin
          cur_fail = 1'b1;
          cur_lba_send = s_garbage[sid];
        end
      endcase
    end else begin
      cur_lba_send = member_lba_of(sid, cur_member);
      if (s_unrec[sid] == 1 && cur_member == 0) begin
        cur_bad_beat = 77;
        cur_bad_mask = 128'd1 << 5;
      end
      if (s_unrec[sid] == 2 && cur_member == 1) cur_fail = 1'b1;
    end
    rq_sid.delete(i);
    rq_member.delete(i);
    rq_tag.delete(i);
    rq_ppa.delete(i);
    rq_due.delete(i);
    prepare_beat();
  endtask

  task automatic sector_received();
    int sid;
    sid = cur_sid;
    if (verbose) $display("%0d in done %h tag %h member %0d", cyc, cur_ppa, cur_tag, cur_member);
    if (cur_member < 0) begin
      s_in_last[sid] = cyc;
      s_guard[sid] = cur_crc;
      // a failed primary, and in a drain every primary, gives its bank back with its ingress
      // result, about five cycles on
      if (s_plan[sid] != 0) pb_release(sid, cyc + 5, cyc + 8);
      if (run_state != 1 || abort_active()) begin
        s_dropped[sid] = 1'b1;
        pb_release(sid, cyc + 5, cyc + 8);
      end else if (s_plan[sid] == 0) begin
        s_clean[sid] = 1'b1;
        clean_q.push_back(sid);
        lat_q.push_back(sid);
      end else begin
        s_failed[sid] = 1'b1;
        failed_q.push_back(sid);
      end
    end else begin
      s_rb_arrived[sid] = s_rb_arrived[sid] + 1;
      if (s_rb_arrived[sid] == member_k.size()) begin
        if (s_unrec[sid] == 0 || s_unrec[sid] == 3) rebuild_sum_check(sid, cur_tag[1:0]);
        s_rb_end[sid] = cyc;
        if (s_unrec[sid] == 0 && run_state == 1 && !abort_active()) rebuilt_q.push_back(sid);
      end
    end
  endtask

  task automatic member_collect(input int sid, input int acc, input int beat);
    bit first;
    first = s_rb_arrived[sid] == 0;
    rb_data[acc][beat] = (first ? 128'd0 : rb_data[acc][beat]) ^ in_data;
    if (beat == BEATS - 1) begin
      rb_guard[acc] = (first ? 64'd0 : rb_guard[acc]) ^ in_guard;
      rb_lba[acc] = (first ? 36'd0 : rb_lba[acc]) ^ in_lba;
    end
  endtask

  // the members as delivered sum to the source, and so do their guards and lbas, so that
  // nothing but the member count can make such a stripe unrecoverable
  task automatic rebuild_sum_check(input int sid, input int acc);
    logic [63:0] crc;
    crc = '0;
    for (int i = 0; i < BEATS; i++) begin
      crc = crc64_beat(crc, rb_data[acc][i]);
      if (rb_data[acc][i] != sector_beat(s_src[sid], i)) begin
        fail($sformatf("bench: %0d members of %h do not sum to its beat %0d", s_rb_arrived[sid], s_src[sid], i));
        break;
      end
    end
    if (crc != rb_guard[acc])
      fail($sformatf("bench: guards of the %0d members of %h sum to %h, their payloads to %h", s_rb_arrived[sid], s_src[sid], rb_guard[acc], crc));
    if (rb_lba[acc] != s_lba[sid])
      fail($sformatf("bench: lbas of the %0d members of %h sum to %h, not %h", s_rb_arrived[sid], s_src[sid], rb_lba[acc], s_lba[sid]));
  endtask

  // page-buffer banks that may still be held, with slack for the release pipeline
  function automatic int banks_maybe_held();
    int held;
    held = 0;
    for (int sid = run_first_sid; sid < n_sectors; sid++) begin
      if (s_in_first[sid] < 0) continue;
      if (s_in_last[sid] < 0) held = held + 1;
      else if (s_clean[sid] && (s_eg_end[sid] < 0 || s_eg_end[sid] >= cyc - 6)) held = held + 1;
      else if (!s_clean[sid] && s_in_last[sid] >= cyc - 12) held = held + 1;
    end
    return held;
  endfunction

  // bank contents as the ingress writes them, and the test-mode window of a probed primary
  int probe_prev_cyc;

  task automatic pb_write(input int sid, input int beat, input logic [127:0] data);
    int b;
    b = s_bank[sid];
    if (b < 0) return;
    if (probe_edge(sid, beat)) pb_known[b][beat] = 1'b0;
    else if (!probe_lost(sid, beat)) begin
      pb_data[b][beat] = data;
      pb_known[b][beat] = 1'b1;
    end
    if (!s_probe[sid]) return;

    // the write of a beat accepted in cycle c reaches the macro in c+3
    if (beat == probe_lo) begin
      probe_scan_from = cyc + 3;
      probe_scan_to = cyc + 3 + probe_hi - probe_lo;
      probe_drive = 1'b1;
    end else if (beat > probe_lo && beat <= probe_hi && cyc != probe_prev_cyc + 1) begin
      fail($sformatf("bench: probed beat %0d of %h not accepted right after the one before", beat, s_src[sid]));
    end
    probe_prev_cyc = cyc;
  endtask

  // in_ready may be low only after a member beat, at a sector boundary, or before beat 255 of a primary
  task automatic check_in_ready();
    bit rebuilt_near;
    int since;
    if (!in_valid || in_ready || !cur_on) return;
    if (abort_window() && !(k_drain_in_ready && abort_active())) return;
    if (cur_beat == 0) begin
      rebuilt_near = rebuilt_q.size() > 0 || (eg_on && eg_sid >= 0 && s_failed[eg_sid]);
      for (int sid = run_first_sid; sid < n_sectors && !rebuilt_near; sid++)
        if (s_failed[sid] && s_eg_end[sid] >= cyc - 8) rebuilt_near = 1'b1;
      if (!(last_member_cyc >= cyc - 3 || rebuilt_near || banks_maybe_held() >= 8))
        fail($sformatf("in_ready low at a sector boundary with a page-buffer bank free (%0d held)", banks_maybe_held()));
    end else if (cur_member < 0) begin
      if (cur_beat != BEATS - 1) fail($sformatf("in_ready low on beat %0d of a primary", cur_beat));

      // in a drain with out_ idle, egress is free, so the stall rule ends at once
      since = in_wait_from > abort_obs_from ? in_wait_from : abort_obs_from;
      if (cur_beat == BEATS - 1 && abort_active() && !eg_on && !out_valid && cyc - since > 16 && !in_hold_reported) begin
        fail($sformatf("beat 255 of %h held %0d cycles in a drain with out_ idle", cur_ppa, cyc - since));
        in_hold_reported = 1'b1;
      end
    end else if (!(last_accept_member && last_member_cyc == cyc - 1)) begin
      fail($sformatf("in_ready low on beat %0d of a member after a free cycle", cur_beat));
    end
  endtask

  task automatic step_ingress();
    bit accepted;
    int pick;
    accepted = in_valid && in_ready;
    if (last_accept_member && last_member_cyc == cyc - 1 && in_ready && !core_quiet)
      fail("in_ready high in the cycle after a member beat");
    check_in_ready();
    if (!in_valid) in_gap = 1'b1;
    if (accepted) begin
      if (!cur_on) begin
        fail("bench: ingress beat with no sector");
      end else begin
        if (cur_member < 0) begin
          if (cur_beat == 0) begin
            s_in_first[cur_sid] = cyc;
            if (prev_first_cyc >= 0 && prev_first_clean && !in_gap && s_plan[cur_sid] == 0) begin
              fig_sector_sum = fig_sector_sum + (cyc - prev_first_cyc);
              fig_sector_n = fig_sector_n + 1;
            end
            prev_first_cyc = cyc;
            prev_first_clean = s_plan[cur_sid] == 0;
            pb_take(cur_sid);
          end
          pb_write(cur_sid, cur_beat, in_data);
          last_accept_member = 1'b0;
        end else begin
          if (last_accept_member && !in_gap) begin
            fig_rebuild_sum = fig_rebuild_sum + (cyc - last_member_cyc);
            fig_rebuild_n = fig_rebuild_n + 1;
          end
          if (cur_beat == 0) prev_first_clean = 1'b0;
          member_collect(cur_sid, cur_tag[1:0], cur_beat);
          last_accept_member = 1'b1;
          last_member_cyc = cyc;
        end
        in_gap = 1'b0;
        if (cur_member < 0 && cur_beat == 240 && s_race[cur_sid] >= 0 && race_kind[s_race[cur_sid]] == 3) begin
          s_race_t[cur_sid] = cyc + 15 + race_d[s_race[cur_sid]];
          sched_cyc.push_back(s_race_t[cur_sid]);
          sched_lba.push_back(s_lba[cur_sid]);
        end
        if (cur_beat == BEATS - 1) begin
          sector_received();
          cur_on = 1'b0;
        end else begin
          cur_beat = cur_beat + 1;
          prepare_beat();
        end
      end
    end

    if (!cur_on) begin
      d_in_valid = 1'b0;
      pick = -1;
      if (core_rst_n && !(k_in_gap > 0 && core_chance(k_in_gap))) begin
        if (!k_rsp_shuffle) begin
          for (int i = 0; i < rq_due.size(); i++) begin
            if (response_held(i)) continue;
            if (rq_due[i] <= cyc + 1) pick = i;
            break;
          end
        end else begin
          for (int i = 0; i < rq_due.size(); i++) begin
            if (rq_due[i] <= cyc + 1 && !response_held(i)) begin
              pick = i;
              if (core_chance(512)) break;
            end
          end
        end
      end
      if (pick >= 0) start_sector(pick);
      if (!cur_on) begin
        d_in_data = {core_rand64(), core_rand64()};
        d_in_last = core_chance(512);
        d_in_tag = core_rand(512);
        d_in_fail = core_chance(512);
        d_in_lba = core_rand64();
        d_in_guard = core_rand64();
      end
    end
  endtask

  // egress monitor and write path
  task automatic release_accumulator(input int sid);
    if (s_rb_acc[sid] >= 0 && acc_sid[s_rb_acc[sid]] == sid) acc_sid[s_rb_acc[sid]] = -1;
  endtask

  task automatic egress_start();
    int sid;
    int k;
    logic [39:0] expected;
    sid = entry_sid[out_tag];
    if (verbose) $display("%0d out start tag %0d ppa %h", cyc, out_tag, out_ppa);
    eg_on = 1'b1;
    eg_beat = 0;
    eg_tag = out_tag;
    eg_ppa = out_ppa;
    eg_lba = out_lba;
    eg_guard = out_guard;
    eg_sid = -1;
    if (sid < 0 || s_run[sid] != run_id) begin
      fail($sformatf("egress of entry %0d that holds no sector", out_tag));
      return;
    end
    if (s_eg_start[sid] >= 0) fail($sformatf("sector %h sent twice", s_src[sid]));
    if (s_dropped[sid]) fail($sformatf("sector %h sent after it was dropped", s_src[sid]));
    if (s_clean[sid]) begin
      while (clean_q.size() > 0 && s_dropped[clean_q[0]]) void'(clean_q.pop_front());
      if (clean_q.size() == 0 || clean_q[0] != sid) fail($sformatf("clean sector %h sent out of ingress order", s_src[sid]));
      for (int i = 0; i < clean_q.size(); i++) begin
        if (clean_q[i] == sid) begin
          clean_q.delete(i);
          break;
        end
      end
      if (cyc < s_in_last[sid] + 8) fail($sformatf("sector %h on out_ %0d cycles after its last beat", s_src[sid], cyc - s_in_last[sid]));
      if (last_out_low < s_in_last[sid]) begin
        fig_latency_n = fig_latency_n + 1;
        if (cyc - s_in_last[sid] > fig_latency_max) fig_latency_max = cyc - s_in_last[sid];
      end
    end else if (s_failed[sid]) begin
      if (s_unrec[sid] != 0) fail($sformatf("unrecoverable sector %h sent", s_src[sid]));
      if (s_rb_arrived[sid] < member_k.size()) fail($sformatf("rebuilt sector %h sent before its members arrived", s_src[sid]));
      while (rebuilt_q.size() > 0 && s_dropped[rebuilt_q[0]]) void'(rebuilt_q.pop_front());
      if (rebuilt_q.size() == 0 || rebuilt_q[0] != sid) fail($sformatf("rebuilt sector %h sent out of rebuild order", s_src[sid]));
      for (int i = 0; i < rebuilt_q.size(); i++) begin
        if (rebuilt_q[i] == sid) begin
          rebuilt_q.delete(i);
          break;
        end
      end
    end else begin
      fail($sformatf("sector %h sent before it was received", s_src[sid]));
    end
    k = run_eg_count;
    run_eg_count = run_eg_count + 1;
    if (k / 2048 >= run_blk.size()) begin
      fail($sformatf("sector %h sent with no spare block held by the run", s_src[sid]));
    end else begin
      expected = new_address(run_blk[k / 2048], k % 2048);
      if (out_ppa != expected) fail($sformatf("out_ppa %h for sector %h, expected %h", out_ppa, s_src[sid], expected));
    end
    if (out_lba != s_lba[sid]) fail($sformatf("out_lba %h for sector %h, expected %h", out_lba, s_src[sid], s_lba[sid]));
    if (out_guard != s_guard[sid]) fail($sformatf("out_guard %h for sector %h, expected %h", out_guard, s_src[sid], s_guard[sid]));
    s_new_ppa[sid] = out_ppa;
    s_eg_start[sid] = cyc;
    eg_sid = sid;
  endtask

  task automatic step_egress();
    bit transfer;
    int sid;
    int c;
    transfer = out_valid && out_ready;

    // hold and continuity rules
    if (prev_out_valid && !prev_out_ready && !core_quiet) begin
      if (!out_valid) begin
        if (eg_on || !abort_window()) fail("out_valid dropped before the beat was taken");
      end else if (out_data != prev_out_data || {out_last, out_tag, out_ppa, out_lba, out_guard} != prev_out_side) begin
        fail("out_ payload changed while out_ready was low");
      end
    end
    if (eg_on && !out_valid && !eg_stalled && !core_quiet) fail("out_valid dropped inside a sector with out_ready high");
    if (!out_ready) last_out_low = cyc;

    // first presentation of beat 0
    if (out_valid && !eg_on) begin
      sid = entry_sid[out_tag];
      if (eg_shown_sid != sid || eg_shown_cyc < 0) begin
        eg_shown_sid = sid;
        eg_shown_cyc = cyc;
        if (abort_active()) fail($sformatf("sector of entry %0d started on out_ after the abort took effect", out_tag));
        if (sid >= 0 && s_run[sid] == run_id) begin
          if (s_eg_shown[sid] < 0) s_eg_shown[sid] = cyc;
          if (s_clean[sid] && cyc < s_in_last[sid] + 8)
            fail($sformatf("beat 0 of %h shown %0d cycles after its last ingress beat", s_src[sid], cyc - s_in_last[sid]));
          if (s_failed[sid]) begin
            if (cur_on && cur_member < 0 && s_plan[cur_sid] == 0 && s_in_first[cur_sid] >= 0 && s_in_first[cur_sid] <= cyc - 5)
              fail($sformatf("rebuilt sector %h started while primary %h was part-way in", s_src[sid], s_src[cur_sid]));
            for (int i = 0; i < clean_q.size(); i++) begin
              if (!s_dropped[clean_q[i]] && s_in_last[clean_q[i]] <= cyc - 5)
                fail($sformatf("rebuilt sector %h started ahead of clean sector %h", s_src[sid], s_src[clean_q[i]]));
            end
          end
        end
      end
      if (!out_ready) eg_stalled = 1'b1;
    end
    if (eg_on && !out_ready) eg_stalled = 1'b1;

    if (transfer) begin
      if (!eg_on) egress_start();
      if (eg_sid >= 0) begin
        if (probe_lost(eg_sid, eg_beat) || probe_edge(eg_sid, eg_beat)) begin
          if (out_data != probe_old[eg_sid * BEATS + eg_beat] && !(probe_edge(eg_sid, eg_beat) && out_data == sector_beat(s_src[eg_sid], eg_beat))) begin
            data_errors = data_errors + 1;
            if (data_errors <= 4) fail($sformatf("out_data beat %0d of %h (bank %0d) is %h, expected %h as before the write in test mode",
                                                 eg_beat, s_src[eg_sid], s_bank[eg_sid], out_data, probe_old[eg_sid * BEATS + eg_beat]));
          end
        end else if (out_data != sector_beat(s_src[eg_sid], eg_beat)) begin
          data_errors = data_errors + 1;
          if (data_errors <= 4) fail($sformatf("out_data beat %0d of %h is %h, expected %h", eg_beat, s_src[eg_sid], out_data, sector_beat(s_src[eg_sid], eg_beat)));
        end
      end
      if (out_last != (eg_beat == BEATS - 1)) fail($sformatf("out_last %0d on beat %0d", out_last, eg_beat));
      if (eg_beat > 0 && {out_tag, out_ppa, out_lba, out_guard} != {eg_tag, eg_ppa, eg_lba, eg_guard}) fail("out_ sideband changed inside a sector");
      eg_beat = eg_beat + 1;
      if (out_last || eg_beat == BEATS) begin
        eg_on = 1'b0;
        eg_stalled = 1'b0;
        eg_shown_cyc = -1;
        if (eg_sid >= 0) begin
          s_eg_end[eg_sid] = cyc;
          if (s_clean[eg_sid]) pb_release(eg_sid, cyc + 1, cyc + 2);
          release_accumulator(eg_sid);
          pg_sid.push_back(eg_sid);
          pg_due.push_back(cyc + k_pg_min + core_rand(k_pg_max - k_pg_min + 1));
        end
      end
    end

    // latency rule: with out_ready high from L, beat 0 goes in L+8 exactly
    while (lat_q.size() > 0 && s_in_last[lat_q[0]] + 8 <= cyc) begin
      sid = lat_q.pop_front();
      c = s_in_last[sid] + 8;
      if (c == cyc && last_out_low < s_in_last[sid] && run_state == 1 && !abort_window() && !s_dropped[sid]) begin
        if (!(transfer && eg_sid == sid && eg_beat == 1))
          fail($sformatf("clean sector %h not sent 8 cycles after its last beat", s_src[sid]));
      end
    end

    prev_out_valid = out_valid;
    prev_out_ready = out_ready;
    prev_out_data = out_data;
    prev_out_side = {out_last, out_tag, out_ppa, out_lba, out_guard};

    if (k_out_hold) begin
      d_out_ready = 1'b0;
    end else if (out_stall_left > 0) begin
      out_stall_left = out_stall_left - 1;
      d_out_ready = 1'b0;
    end else if (k_out_stall > 0 && core_chance(k_out_stall)) begin
      out_stall_left = core_rand(k_out_stall_max);
      d_out_ready = 1'b0;
    end else begin
      d_out_ready = 1'b1;
    end
  endtask

  task automatic step_program();
    int pick;
    int sid;
    if (pg_valid && pg_ready) begin
      if (pg_cur < 0) begin
        fail("bench: program report with none pending");
      end else begin
        sid = pg_cur;
        if (verbose) $display("%0d pg tag %0d fail %0d", cyc, pg_tag, pg_fail);
        s_pg[sid] = pg_fail ? 2 : 1;
        if (!pg_fail && run_state == 1 && !abort_window()) commit_q.push_back(sid);
        pg_cur = -1;
      end
    end
    if (pg_cur < 0 && !k_pg_hold) begin
      pick = -1;
      for (int i = 0; i < pg_due.size(); i++) begin
        if (pg_due[i] <= cyc + 1) begin
          pick = i;
          if (!k_pg_shuffle || core_chance(400)) break;
        end
      end
      if (pick >= 0) begin
        pg_cur = pg_sid[pick];
        pg_sid.delete(pick);
        pg_due.delete(pick);
      end
    end
    if (pg_cur >= 0) begin
      d_pg_valid = 1'b1;
      d_pg_tag = s_entry[pg_cur];
      d_pg_fail = s_pgfail[pg_cur];
    end else begin
      d_pg_valid = 1'b0;
      d_pg_tag = core_rand(256);
      d_pg_fail = core_chance(512);
    end
  endtask

  // map manager
  task automatic race_assign(input int sid, input int r);
    int ri;
    int t;
    int p;
    int low;
    int high;
    race_low_from = NEVER;
    race_high_at = NEVER;
    ri = s_race[sid];
    if (ri < 0) return;
    s_race_r[sid] = r;
    if (race_kind[ri] == 1) begin
      race_cal_sid = sid;
      race_low_from = r;
      race_high_at = r + 12;
    end else if (race_kind[ri] == 2) begin
      if (race_dp < 0) fail("race: no calibrated presentation offset");
      p = r + race_dp;
      t = (race_tb[ri] == 0 ? r : p) + race_d[ri];
      low = r + race_lo[ri];
      case (race_hb[ri])
        0: high = r + race_hi[ri];
        1: high = p + race_hi[ri];
        default: high = t + race_hi[ri];
      endcase
      if (verbose) $display("%0d race %0d: R %0d P %0d T %0d ready low %0d to %0d", cyc, ri, r, p, t, low, high);
      s_race_p[sid] = p;
      s_race_t[sid] = t;
      s_race_c[sid] = (p >= low && p < high) ? high : p;
      s_race_stands[sid] = s_race_c[sid] <= t + 1;
      sched_cyc.push_back(t);
      sched_lba.push_back(s_lba[sid]);
      race_low_from = low;
      race_high_at = high;
    end
  endtask

  task automatic step_map();
    bit same;
    bit fresh;
    int sid;
    int lat;
    int due;
    int prev_sid;

    same = map_req_valid && prev_m_valid && !prev_m_ready &&
           {map_req_write, map_req_tag, map_req_lba, map_req_entry} == {prev_m_write, prev_m_tag, prev_m_lba, prev_m_entry};
    fresh = map_req_valid && !same;

    // a request held with ready low stays unless a snoop or an abort withdraws a write
    if (prev_m_valid && !prev_m_ready && !same && !core_quiet) begin
      prev_sid = entry_sid[prev_m_tag];
      if (!prev_m_write) begin
        fail($sformatf("map read of entry %0d withdrawn", prev_m_tag));
      end else if (!abort_window() && !(snp_ring_v[(cyc - 2) & 7] && snp_ring_lba[(cyc - 2) & 7] == prev_m_lba)) begin
        fail($sformatf("map write of lba %h withdrawn without a snoop in the cycle before", prev_m_lba));
      end
    end

    if (verbose && (map_req_valid || snp_valid && l2p.exists(snp_lba)))
      $display("%0d map_req v %0d w %0d ready %0d tag %0d | snp %0d %h", cyc, map_req_valid, map_req_write, map_req_ready, map_req_tag, snp_valid, snp_lba);
    if (map_req_valid && !core_quiet) begin
      sid = entry_sid[map_req_tag];
      if (fresh) m_shown_cyc = cyc;
      if (fresh && abort_active()) fail($sformatf("map request for entry %0d presented after the abort took effect", map_req_tag));
      if (map_req_valid && abort_active() && map_req_write) fail("map write presented after the abort took effect");
      if (sid < 0 || s_run[sid] != run_id) begin
        if (fresh) fail($sformatf("map request for entry %0d that holds no sector", map_req_tag));
      end else begin
        if (fresh && s_pg[sid] != 1) fail($sformatf("map request for %h before a good program report", s_src[sid]));
        if (map_req_lba != s_lba[sid]) fail($sformatf("map request lba %h for %h, expected %h", map_req_lba, s_src[sid], s_lba[sid]));
        if (!map_req_write) begin
          if (map_req_entry != 0) fail("map read with a non-zero entry");
        end else begin
          if (s_mrsp[sid] < 0 || s_mrsp[sid] >= cyc) fail($sformatf("map write for %h before its read response", s_src[sid]));
          if (map_req_entry[95:40] != s_mrsp_entry[sid][95:40]) fail($sformatf("map write bits 95:40 %h, read %h", map_req_entry[95:40], s_mrsp_entry[sid][95:40]));
          if (map_req_entry[39:0] != s_new_ppa[sid]) fail($sformatf("map write address %h for %h, sent as %h", map_req_entry[39:0], s_src[sid], s_new_ppa[sid]));
          if (snp_first.exists(map_req_lba) && cyc >= snp_first[map_req_lba] + 2)
            fail($sformatf("map write for lba %h presented %0d cycles after its snoop", map_req_lba, cyc - snp_first[map_req_lba]));
          if (s_wr_first[sid] < 0) s_wr_first[sid] = cyc;
          s_wr_last[sid] = cyc;
          if (sid == race_cal_sid && race_dp < 0) race_dp = cyc - s_mrsp[sid];
        end
        if (!map_req_write && fresh && s_mrd_shown[sid] < 0) s_mrd_shown[sid] = cyc;
      end

      if (map_req_ready && verbose) $display("%0d map %s tag %0d lba %h entry %h", cyc, map_req_write ? "write" : "read", map_req_tag, map_req_lba, map_req_entry);
      if (map_req_ready && sid >= 0 && s_run[sid] == run_id) begin
        if (!map_req_write) begin
          if (run_state == 1 && !abort_window()) begin
            if (commit_q.size() == 0 || commit_q[0] != sid) fail($sformatf("map read for %h out of program report order", s_src[sid]));
          end
          for (int i = 0; i < commit_q.size(); i++) begin
            if (commit_q[i] == sid) begin
              commit_q.delete(i);
              break;
            end
          end
          if (mo_sid.size() >= 4) fail("a fifth map read outstanding");
          lat = k_race ? 8 : k_map_lat_min + core_rand(k_map_lat_max - k_map_lat_min + 1);
          due = cyc + lat;
          if (due <= mo_last_due) due = mo_last_due + 1;
          mo_last_due = due;
          mo_sid.push_back(sid);
          mo_due.push_back(due);
          mo_tag.push_back(map_req_tag);
          mo_entry.push_back(l2p_read(map_req_lba));
          s_mrd[sid] = cyc;
          if (k_race) race_assign(sid, due);
        end else begin
          if (l2p_read(map_req_lba) !== {map_req_entry[95:40], s_src[sid]})
            fail($sformatf("map write for lba %h accepted while the map holds %h, not old address %h", map_req_lba, l2p_read(map_req_lba), s_src[sid]));
          l2p[map_req_lba] = map_req_entry;
          s_written[sid] = cyc;
          run_written = run_written + 1;
        end
      end
    end

    prev_m_valid = map_req_valid;
    prev_m_ready = map_req_ready;
    prev_m_write = map_req_write;
    prev_m_tag = map_req_tag;
    prev_m_lba = map_req_lba;
    prev_m_entry = map_req_entry;

    // responses in request order
    if (mo_sid.size() > 0 && mo_due[0] <= cyc + 1 && core_rst_n) begin
      d_rsp_valid = 1'b1;
      d_rsp_tag = mo_tag[0];
      d_rsp_entry = mo_entry[0];
      s_mrsp[mo_sid[0]] = cyc + 1;
      s_mrsp_entry[mo_sid[0]] = mo_entry[0];
      void'(mo_sid.pop_front());
      void'(mo_due.pop_front());
      void'(mo_tag.pop_front());
      void'(mo_entry.pop_front());
    end else begin
      d_rsp_valid = 1'b0;
      d_rsp_tag = core_rand(256);
      d_rsp_entry = {core_rand64(), core_rand64()};
    end

    // read credit: entries between read load and write acceptance
    if (k_credit_check) begin
      int open_count;
      open_count = 0;
      for (int i = run_first_sid; i < n_sectors; i++) begin
        if (s_race[i] >= 0 && race_kind[s_race[i]] == 4 && s_mrd_shown[i] >= 0 && s_written[i] < 0) open_count = open_count + 1;
      end
      if (open_count > 4) fail($sformatf("%0d entries between map read and write", open_count));
    end

    if (k_map_force == 1) d_map_ready = 1'b0;
    else if (k_map_force == 2) d_map_ready = 1'b1;
    else if (k_race) d_map_ready = !((cyc + 1) >= race_low_from && (cyc + 1) < race_high_at);
    else d_map_ready = core_chance(k_map_ready);
  endtask

  // host updates: shown in T, applied by the map manager at the end of T+1 after that cycle's write
  function automatic int pick_live(input int kind);
    int sid;
    if (n_sectors <= run_first_sid) return -1;
    for (int tries = 0; tries < 6; tries++) begin
      sid = run_first_sid + core_rand(n_sectors - run_first_sid);
      if (sector_live(sid)) begin
        if (kind == 0) return sid;
        if (kind != 0 && s_failed[sid] && s_rb_end[sid] < 0) return sid;
      end
    end
    return -1;
  endfunction

  // a sector already on out_ whose map read is still to come, so its lba is valid in the window
  function automatic int pick_sent();
    int sid;
    if (n_sectors <= run_first_sid) return -1;
    for (int tries = 0; tries < 6; tries++) begin
      sid = run_first_sid + core_rand(n_sectors - run_first_sid);
      if (sector_live(sid) && s_eg_start[sid] >= 0 && s_mrd[sid] < 0) return sid;
    end
    return -1;
  endfunction

  task automatic step_snoop();
    int slot;
    int sid;
    int r;
    bit found;
    if (apply_pending) begin
      if (apply_keep) l2p[apply_lba] = {56'(mix64(64'(host_count))), l2p_read(apply_lba)[39:0]};
      else l2p[apply_lba] = {entry_attributes(apply_lba), host_address(host_count)};
      host_count = host_count + 1;
      apply_pending = 1'b0;
    end

    slot = cyc & 7;
    snp_ring_v[slot] = 1'b0;
    if (snp_valid && core_rst_n && !core_quiet) begin
      snp_ring_v[slot] = 1'b1;
      snp_ring_lba[slot] = snp_lba;
      if (l2p.exists(snp_lba)) begin
        if (!snp_first.exists(snp_lba)) snp_first[snp_lba] = cyc;
        snp_last[snp_lba] = cyc;
        apply_pending = 1'b1;
        apply_keep = snp_keep;
        apply_lba = snp_lba;
      end
    end

    found = 1'b0;
    d_snp_keep = 1'b0;
    for (int i = 0; i < sched_cyc.size(); i++) begin
      if (sched_cyc[i] == cyc + 1) begin
        d_snp_valid = 1'b1;
        d_snp_lba = sched_lba[i];
        sched_cyc.delete(i);
        sched_lba.delete(i);
        found = 1'b1;
        break;
      end
    end

    // an update that keeps the address can only be seen through the window's hit flag
    if (!found && k_snoop_keep > 0 && core_rst_n && core_chance(k_snoop_keep)) begin
      sid = pick_sent();
      if (sid >= 0) begin
        d_snp_valid = 1'b1;
        d_snp_lba = s_lba[sid];
        d_snp_keep = 1'b1;
        found = 1'b1;
      end
    end
    if (!found) begin
      if (core_chance(k_snoop) && core_rst_n) begin
        d_snp_valid = 1'b1;
        d_snp_lba = {1'b1, 35'(core_rand64())};
        r = core_rand(1024);
        if (r < k_snoop_hit) begin
          sid = pick_live(0);
          if (sid >= 0) d_snp_lba = s_lba[sid];
        end else if (r < k_snoop_hit + k_snoop_garbage) begin
          sid = pick_live(1);
          if (sid >= 0) d_snp_lba = s_garbage[sid];
        end else if (r < k_snoop_hit + k_snoop_garbage + k_snoop_rebuild) begin
          sid = pick_live(1);
          if (sid >= 0) d_snp_lba = s_lba[sid];
        end
      end else begin
        d_snp_valid = 1'b0;
        d_snp_lba = core_rand64();
      end
    end
  endtask

  // port hygiene on the core side
  task automatic check_core_outputs();
    if (core_quiet && (in_ready || pg_ready || rd_valid || out_valid || map_req_valid))
      fail($sformatf("core port active in reset: in_ready %0d pg_ready %0d rd %0d out %0d map %0d", in_ready, pg_ready, rd_valid, out_valid, map_req_valid));
    if (core_hi_prev == 8 && !(in_ready && pg_ready)) fail("in_ready or pg_ready not high by the eighth edge after the core reset");
    if (!rd_valid && (rd_ppa != 0 || rd_tag != 0)) fail("rd_ payload not zero with rd_valid low");
    if (!out_valid && (out_data != 0 || out_last || out_tag != 0 || out_ppa != 0 || out_lba != 0 || out_guard != 0))
      fail($sformatf("out_ payload not zero with out_valid low: data %h last %0d tag %h ppa %h lba %h guard %h",
                     out_data, out_last, out_tag, out_ppa, out_lba, out_guard));
    if (!map_req_valid && (map_req_write || map_req_tag != 0 || map_req_lba != 0 || map_req_entry != 0))
      fail("map_req payload not zero with map_req_valid low");
    if (!scan_mode && scan_out != 0) fail("scan_out not zero in functional mode");
    if ($isunknown({in_ready, rd_valid, out_valid, pg_ready, map_req_valid}))
      fail($sformatf("unknown value on a core control output: in_ready %b rd_valid %b out_valid %b pg_ready %b map_req_valid %b",
                     in_ready, rd_valid, out_valid, pg_ready, map_req_valid));
    else if ($isunknown({rd_ppa, rd_tag, out_data, out_last, out_tag, out_ppa, out_lba, out_guard,
                         map_req_write, map_req_tag, map_req_lba, map_req_entry, scan_out}))
      fail("unknown value on a core payload output");
  endtask

  always @(posedge core_clk) begin
    cyc = cyc + 1;
    core_hi_prev = core_hi;
    core_lo_prev = core_lo;
    core_hi = core_rst_n ? core_hi + 1 : 0;
    core_lo = core_rst_n ? 0 : core_lo + 1;
    // outputs seen now were set by the previous edge: low from the second low edge on, and no
    // transfer until the fourth high edge
    core_quiet = core_lo_prev >= 2 || (core_hi >= 1 && core_hi <= 3);
    if (core_lo_prev >= 2) core_checks_on = 1'b1;

    if (!core_rst_n && !peers_in_reset) begin
      core_state_clear();
      pb_reset();
      peers_in_reset = 1'b1;
    end
    if (core_rst_n) peers_in_reset = 1'b0;

    // the cycle in which the pin falls belongs to the reset, and the peers share it
    if (core_checks_on) check_core_outputs();
    if (core_checks_on && core_rst_n && !core_quiet && core_lo_prev == 0) begin
      step_read_port();
      step_ingress();
      step_egress();
      step_program();
      step_map();
      step_snoop();
    end else begin
      d_in_valid = 1'b0;
      d_pg_valid = 1'b0;
      d_rsp_valid = 1'b0;
      d_snp_valid = 1'b0;
      d_snp_keep = 1'b0;
      d_rd_ready = core_chance(512);
      d_out_ready = core_chance(512);
      d_map_ready = core_chance(512);
      prev_rd_valid = 1'b0;
      prev_out_valid = 1'b0;
      prev_m_valid = 1'b0;
      apply_pending = 1'b0;
    end
    in_valid <= d_in_valid;
    in_data <= d_in_data;
    in_last <= d_in_last;
    in_tag <= d_in_tag;
    in_fail <= d_in_fail;
    in_lba <= d_in_lba;
    in_guard <= d_in_guard;
    rd_ready <= d_rd_ready;
    out_ready <= d_out_ready;
    pg_valid <= d_pg_valid;
    pg_tag <= d_pg_tag;
    pg_fail <= d_pg_fail;
    map_req_ready <= d_map_ready;
    map_rsp_valid <= d_rsp_valid;
    map_rsp_tag <= d_rsp_tag;
    map_rsp_entry <= d_rsp_entry;
    snp_valid <= d_snp_valid;
    snp_keep <= d_snp_keep;
    snp_lba <= d_snp_lba;

    // page-buffer occupancy; an abort drops the staged sectors at a time the ports do not show
    if (run_state == 0) pb_all_free();
    if (run_state == 2) begin
      for (int b = 0; b < 8; b++)
        if (pb_sid[b] >= 0 && pb_maybe_at[b] > cyc && s_eg_start[pb_sid[b]] < 0 && s_in_last[pb_sid[b]] >= 0 &&
            s_in_last[pb_sid[b]] <= abort_obs_from)
          pb_maybe_at[b] = cyc;
    end
    if (core_checks_on && !core_quiet && run_state != 0) begin
      if (pb_held() > pb_held_max) pb_held_max = pb_held();
      if (pb_held() > pb_limit())
        fail($sformatf("%0d page-buffer banks hold a sector, more than %0d%s", pb_held(), pb_limit(),
                       pb_limit() < pb_bound ? " with no in_fail primary in flight" : ""));
    end

    // scan_mode for the test-mode window of a probed primary
    if (probe_drive) begin
      scan_mode <= cyc + 1 >= probe_scan_from && cyc + 1 <= probe_scan_to;
      if (cyc + 1 > probe_scan_to) probe_drive = 1'b0;
    end
  end

  // apb side: hygiene and reset view
  int apb_hi;
  int apb_hi_prev;
  bit apb_checks_on;

  always @(posedge apb_clk) begin
    apb_cyc = apb_cyc + 1;
    apb_hi_prev = apb_hi;
    apb_hi = apb_rst_n ? apb_hi + 1 : 0;
    if (apb_hi_prev == 0 && apb_cyc > 1) apb_checks_on = 1'b1;
  end

  // sampled mid-cycle, where the driven bus and the registered outputs are both settled
  always @(negedge apb_clk) begin
    bit access;
    if (apb_checks_on) begin
      access = apb_psel && apb_penable;
      if (access && !apb_pready) fail("apb_pready low in an access phase");
      if (!access && apb_pslverr) fail("apb_pslverr outside an access phase");
      if (!(access && !apb_pwrite) && apb_prdata != 0) fail($sformatf("apb_prdata %h outside a read access phase", apb_prdata));
      if (apb_hi < 2 && irq) fail("irq high while the apb logic is in reset");
      if ($isunknown({apb_prdata, apb_pready, apb_pslverr, irq})) fail("unknown value on an apb output");
    end
  end

  // apb master
  // one process owns the bus and drives it half a nanosecond after the rising edge, like a
  // peer with output delay, so that no sampling edge races the drive. Callers post a request
  // and wait for it. A request posted while an access ends follows it back to back.
  int apb_req_seq;
  int apb_done_seq;
  bit apb_req_write;
  int apb_req_expect;
  logic [11:0] apb_req_addr;
  logic [31:0] apb_req_wdata;
  logic [31:0] apb_rsp_data;
  bit apb_rsp_err;

  initial begin
    bit chained;
    apb_req_seq = 0;
    apb_done_seq = 0;
    chained = 1'b0;
    forever begin
      wait (apb_req_seq != apb_done_seq);
      if (!chained) begin
        if (!(apb_clk && $realtime == apb_rise_time)) @(posedge apb_clk);
        #(0.5);
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_req_write;
      apb_paddr = apb_req_addr;
      apb_pwdata = apb_req_write ? apb_req_wdata : 32'(apb_rand64());
      @(posedge apb_clk);
      #(0.5);
      apb_penable = 1'b1;
      @(negedge apb_clk);
      apb_rsp_data = apb_prdata;
      apb_rsp_err = apb_pslverr;
      if (!apb_pready) fail($sformatf("apb_pready low on access to %h", apb_req_addr));
      if (apb_req_expect != 2 && apb_rsp_err != apb_req_expect)
        fail($sformatf("apb %s %h: pslverr %0d, expected %0d", apb_req_write ? "write" : "read", apb_req_addr, apb_rsp_err, apb_req_expect));
      @(posedge apb_clk);
      #(0.5);
      if (verbose) $display("%0.3f apb %s %h %h pslverr %0d", $realtime, apb_req_write ? "write" : "read ", apb_req_addr,
                            apb_req_write ? apb_req_wdata : apb_rsp_data, apb_rsp_err);
      apb_done_seq = apb_req_seq;
      #(0.01);
      chained = apb_req_seq != apb_done_seq;
      if (!chained) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'(apb_rand(2));
        apb_paddr = 12'(apb_rand(4096));
        apb_pwdata = 32'(apb_rand64());
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    apb_req_expect = 2;
    apb_req_write = write;
    apb_req_addr = addr;
    apb_req_wdata = wdata;
    apb_req_seq = apb_req_seq + 1;
    wait (apb_done_seq == apb_req_seq);
    rdata = apb_rsp_data;
    err = apb_rsp_err;
  endtask

  // expect: 0 no error, 1 error, 2 either
  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input int expect_err);
    apb_req_expect = expect_err;
    apb_req_write = 1'b1;
    apb_req_addr = addr;
    apb_req_wdata = data;
    apb_req_seq = apb_req_seq + 1;
    wait (apb_done_seq == apb_req_seq);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    apb_req_expect = 0;
    apb_req_write = 1'b0;
    apb_req_addr = addr;
    apb_req_seq = apb_req_seq + 1;
    wait (apb_done_seq == apb_req_seq);
    data = apb_rsp_data;
  endtask

  task automatic apb_expect_body(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("%s: read %h = %h, expected %h (mask %h)", what, addr, data, expected, mask));
  endtask

  task automatic apb_idle(input int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // core access: bitmap words and counters
  bit core_data_known;
  logic [63:0] core_data;

  task automatic core_cmd_wait(input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(A_CORE_CMD, data);
      polls = polls + 1;
    end while (data[0] && polls < 200);
    if (data[0]) fail($sformatf("core access %s never completed", what));
  endtask

  task automatic bitmap_write_body(input int word, input logic [63:0] data);
    apb_write(A_CORE_ADDR, word, 0);
    if (!core_data_known || core_data[31:0] != data[31:0]) apb_write(A_CORE_DATA_LO, data[31:0], 0);
    if (!core_data_known || core_data[63:32] != data[63:32]) apb_write(A_CORE_DATA_HI, data[63:32], 0);
    core_data = data;
    core_data_known = 1'b1;
    apb_write(A_CORE_CMD, 32'd2, 0);
    core_cmd_wait("bitmap write");
    bitmap[word] = data;
  endtask

  task automatic core_read_body(input int address, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    apb_write(A_CORE_ADDR, address, 0);
    apb_write(A_CORE_CMD, 32'd1, 0);
    core_cmd_wait("read");
    apb_read(A_CORE_DATA_LO, low);
    apb_read(A_CORE_DATA_HI, high);
    data = {high, low};
    core_data = data;
    core_data_known = 1'b1;
  endtask

  task automatic load_bitmap_body(input int first_word, input int words);
    for (int w = first_word; w < first_word + words; w++) bitmap_write_body(w, bitmap[w]);
  endtask

  // events
  int rec_count [5];

  task automatic take_record(input logic [63:0] record);
    logic [3:0] kind;
    logic [39:0] src;
    int sid;
    kind = record[63:60];
    src = record[39:0];
    if (record[59:48] != 0) fail($sformatf("event record %h has non-zero bits 59:48", record));
    if (kind < 1 || kind > 4) begin
      fail($sformatf("event record %h of unknown type", record));
      return;
    end
    if (!src_sid.exists(src)) begin
      fail($sformatf("event record %h for an unknown source", record));
      return;
    end
    sid = src_sid[src];
    rec_count[kind] = rec_count[kind] + 1;
    if (s_entry[sid] != record[47:40]) fail($sformatf("event record %h names entry %0d, sector used %0d", record, record[47:40], s_entry[sid]));
    if (s_record[sid] != 0) fail($sformatf("second event record %h for %h (first type %0d)", record, src, s_record[sid]));
    s_record[sid] = kind;
    case (kind)
      EV_DONE: begin
        if (s_written[sid] < 0) fail($sformatf("sector-done record for %h, which was not written", src));
        if (!cfg_log_done) fail($sformatf("sector-done record for %h with LOG_DONE clear", src));
      end
      EV_SUPERSEDED: begin
        if (s_written[sid] >= 0) fail($sformatf("superseded record for %h, which was written", src));
        if (s_pg[sid] != 1 || s_mrsp[sid] < 0) fail($sformatf("superseded record for %h before its map read", src));
        if (s_mrsp_entry[sid][39:0] == src && (!snp_first.exists(s_lba[sid]) || snp_first[s_lba[sid]] > s_mrsp[sid] + 16))
          fail($sformatf("superseded record for %h with no host update of lba %h", src, s_lba[sid]));
      end
      EV_UNRECOVERABLE: begin
        if (s_unrec[sid] == 0) fail($sformatf("unrecoverable record for %h, whose stripe rebuilds", src));
      end
      default: begin
        if (s_pg[sid] != 2) fail($sformatf("program-failed record for %h without a failed report", src));
      end
    endcase
  endtask

  task automatic drain_events_body();
    logic [31:0] level;
    logic [31:0] low;
    logic [31:0] high;
    bit err;
    apb_read(A_EVENT_LEVEL, level);
    if (level > 16) fail($sformatf("EVENT_LEVEL %0d", level));
    for (int i = 0; i < level && i < 16; i++) begin
      apb_read(A_EVENT_LO, low);
      apb_access(1'b0, A_EVENT_HI, 32'd0, high, err);
      if (err) fail("EVENT_HI refused while EVENT_LEVEL was not zero");
      take_record({high, low});
    end
  endtask

  // run control
  task automatic set_stripe(input logic [7:0] retire, input int retire_slot);
    reg_retire = retire;
    for (int k = 0; k < 16; k++) reg_stripe[k] = (k == retire_slot) ? retire : 8'h10 + 8'(k * 3);
  endtask

  task automatic write_config_body(input int blocks, input bit log_done, input logic [2:0] irq_enable);
    reg_run_blocks = blocks;
    reg_log_done = log_done;
    apb_write(A_RUN_BLOCKS, blocks, 0);
    apb_write(A_RETIRE_DIE, reg_retire, 0);
    apb_write(A_OPTIONS, log_done, 0);
    apb_write(A_IRQ_ENABLE, irq_enable, 0);
    for (int r = 0; r < 4; r++)
      apb_write(A_STRIPE_DIE0 + 12'(4 * r), {reg_stripe[4 * r + 3], reg_stripe[4 * r + 2], reg_stripe[4 * r + 1], reg_stripe[4 * r]}, 0);
    for (int s = 0; s < blocks; s++) begin
      reg_block[s] = {10'(run_id + 1), 5'(s), 6'h0D};
      apb_write(A_BLOCK_TABLE + 12'(4 * s), reg_block[s], 0);
    end
  endtask

  task automatic spare_model_pop();
    while (run_state == 1 && run_blk.size() < 2 && spare_q.size() > 0) run_blk.push_back(spare_q.pop_front());
  endtask

  task automatic push_spare_body(input int expect_err);
    logic [28:0] block;
    bit err;
    logic [31:0] rdata;
    block = {8'h2A, 21'(21'h4000 + spare_count * 3)};
    spare_count = spare_count + 1;
    apb_access(1'b1, A_SPARE_PUSH, block, rdata, err);
    if (expect_err != 2 && err != expect_err) fail($sformatf("SPARE_PUSH pslverr %0d, expected %0d", err, expect_err));
    if (!err) begin
      spare_q.push_back(block);
      spare_model_pop();
    end
  endtask

  task automatic start_run_model();
    run_id = run_id + 1;
    cfg_retire = reg_retire;
    cfg_blocks = reg_run_blocks;
    cfg_log_done = reg_log_done;
    for (int k = 0; k < 16; k++) cfg_stripe[k] = reg_stripe[k];
    for (int s = 0; s < 32; s++) cfg_block[s] = reg_block[s];
    member_k.delete();
    for (int k = 0; k < 16; k++) if (cfg_stripe[k] != cfg_retire) member_k.push_back(k);
    scan_pos = 0;
    run_first_sid = n_sectors;
    run_primaries = 0;
    run_eg_count = 0;
    run_written = 0;
    run_rebuilds = 0;
    abort_write_cyc = NEVER;
    abort_obs_from = NEVER;
    apb_reset_abort = 1'b0;
    race_dp = -1;
    race_cal_sid = -1;
    for (int i = 0; i < 5; i++) rec_count[i] = 0;
    for (int b = 0; b < 8; b++) pb_run_taken[b] = 0;
    for (int e = 0; e < 256; e++) entry_sid[e] = -1;
    for (int a = 0; a < 4; a++) acc_sid[a] = -1;
    clean_q.delete();
    failed_q.delete();
    rebuilt_q.delete();
    lat_q.delete();
    commit_q.delete();
    run_blk.delete();
    run_state = 1;
    spare_model_pop();
  endtask

  task automatic start_run_body();
    logic [31:0] rdata;
    bit err;
    start_run_model();
    apb_access(1'b1, A_CTRL, 32'd1, rdata, err);
    if (err) begin
      fail("START refused");
      run_state = 0;
    end
  endtask

  task automatic abort_run_body();
    apb_write(A_CTRL, 32'd2, 0);
    abort_write_cyc = cyc;
    abort_obs_from = cyc + 10;
    run_state = 2;
  endtask

  // a drain ends only when every entry is free, so nothing accepted in the run may still be owed
  task automatic check_drain_complete();
    for (int i = 0; i < rq_sid.size(); i++) begin
      if (s_run[rq_sid[i]] == run_id)
        fail($sformatf("drain ended with the sector of accepted read %h tag %h still to arrive", rq_ppa[i], rq_tag[i]));
    end
    if (cur_on && s_run[cur_sid] == run_id) fail($sformatf("drain ended while sector %h was arriving on in_", cur_ppa));
    if (eg_on) fail("drain ended inside a sector on out_");
    if (pg_cur >= 0 && s_run[pg_cur] == run_id) fail($sformatf("drain ended before the program report of %h", s_src[pg_cur]));
    foreach (pg_sid[i]) begin
      if (s_run[pg_sid[i]] == run_id) fail($sformatf("drain ended before the program report of %h", s_src[pg_sid[i]]));
    end
  endtask

  // wait for BUSY to fall while draining events
  task automatic wait_run_end_body(input int timeout_cycles);
    logic [31:0] status;
    int start;
    bit ended;
    start = cyc;
    ended = 1'b0;
    while (cyc - start < timeout_cycles) begin
      drain_events_body();
      apb_read(A_STATUS, status);
      if (!status[ST_BUSY]) begin
        ended = 1'b1;
        if (run_state == 2) check_drain_complete();
        break;
      end
    end
    if (!ended) fail($sformatf("run %0d did not end within %0d cycles", run_id, timeout_cycles));
    apb_idle(8);
    drain_events_body();
    run_state = 0;
  endtask

  task automatic check_counters_body(input int expected [5]);
    logic [63:0] value;
    for (int n = 0; n < 5; n++) begin
      core_read_body(12'h800 + n, value);
      if (expected[n] >= 0 && value != expected[n]) fail($sformatf("counter %0d reads %0d, expected %0d", n, value, expected[n]));
      if (value[63:32] != 0) fail($sformatf("counter %0d has bits 63:32 set", n));
    end
  endtask

  function automatic int last_snoop(input logic [35:0] lba);
    return snp_last.exists(lba) ? snp_last[lba] : -1;
  endfunction

  // full account of a run that ended normally
  task automatic check_run_normal_body();
    int expected [5];
    logic [39:0] now_ppa;
    logic [31:0] status;
    for (int n = 0; n < 5; n++) expected[n] = 0;
    if (scan_next() >= 0) fail($sformatf("run %0d ended with set bitmap bits never read", run_id));
    for (int sid = run_first_sid; sid < n_sectors; sid++) begin
      now_ppa = l2p_read(s_lba[sid]) & 40'hFF_FFFF_FFFF;
      if (s_failed[sid]) expected[4] = expected[4] + 1;
      if (s_unrec[sid] != 0) begin
        if (s_record[sid] != EV_UNRECOVERABLE) fail($sformatf("no unrecoverable record for %h", s_src[sid]));
        expected[2] = expected[2] + 1;
        if (now_ppa != s_src[sid] && last_snoop(s_lba[sid]) < 0) fail($sformatf("map of unrecoverable %h changed", s_src[sid]));
        continue;
      end
      if (s_eg_end[sid] < 0) begin
        fail($sformatf("sector %h never sent", s_src[sid]));
        continue;
      end
      if (s_pg[sid] == 2) begin
        if (s_record[sid] != EV_PROGRAM_FAILED) fail($sformatf("no program-failed record for %h", s_src[sid]));
        expected[3] = expected[3] + 1;
        if (now_ppa != s_src[sid] && last_snoop(s_lba[sid]) < 0) fail($sformatf("map of program-failed %h changed", s_src[sid]));
      end else if (s_pg[sid] == 1) begin
        if (s_written[sid] >= 0) begin
          expected[0] = expected[0] + 1;
          if (cfg_log_done && s_record[sid] != EV_DONE) fail($sformatf("no sector-done record for %h", s_src[sid]));
          if (!cfg_log_done && s_record[sid] != 0) fail($sformatf("record type %0d for committed %h", s_record[sid], s_src[sid]));
          if (last_snoop(s_lba[sid]) < s_written[sid] - 1 && now_ppa != s_new_ppa[sid])
            fail($sformatf("map holds %h for %h, expected new address %h", now_ppa, s_src[sid], s_new_ppa[sid]));
        end else begin
          expected[1] = expected[1] + 1;
          if (s_record[sid] != EV_SUPERSEDED) fail($sformatf("sector %h neither written nor superseded (record %0d)", s_src[sid], s_record[sid]));
          if (last_snoop(s_lba[sid]) < 0 && s_mrsp_entry[sid][39:0] == s_src[sid])
            fail($sformatf("sector %h not written with no host update", s_src[sid]));
        end
      end else begin
        fail($sformatf("no program report for %h", s_src[sid]));
      end
    end
    check_counters_body(expected);
    apb_expect_body(A_STATUS, (1 << ST_DONE) | (1 << ST_SCAN_DONE), 32'h3F, "status after a normal run end");
    apb_expect_body(A_IRQ_STATUS, 1 << IRQ_RUN_END, 32'h1, "RUN_END after a run");
    apb_write(A_IRQ_STATUS, 1 << IRQ_RUN_END, 0);
    apb_expect_body(A_IRQ_STATUS, 0, 32'h1, "RUN_END after write-one-to-clear");
    apb_expect_body(A_EVENT_LEVEL, 0, 32'h1F, "event level after a run");
    apb_expect_body(A_SPARE_LEVEL, spare_q.size(), 32'hF, "spare level after a run");
    run_blk.delete();
  endtask

  // account of a drained run: records and counters agree, writes stand
  task automatic check_run_aborted_body(input bit records_complete);
    logic [63:0] value;
    int expected [5];
    for (int n = 0; n < 5; n++) expected[n] = -1;
    expected[0] = run_written;
    if (records_complete) begin
      expected[1] = rec_count[EV_SUPERSEDED];
      expected[2] = rec_count[EV_UNRECOVERABLE];
      expected[3] = rec_count[EV_PROGRAM_FAILED];
    end
    for (int sid = run_first_sid; sid < n_sectors; sid++) begin
      if (records_complete && s_pg[sid] == 2 && s_record[sid] != EV_PROGRAM_FAILED)
        fail($sformatf("no program-failed record for %h in the drain", s_src[sid]));
      if (s_record[sid] == EV_DONE && !cfg_log_done) fail("sector-done record with LOG_DONE clear");
    end
    check_counters_body(expected);
    core_read_body(12'h804, value);
    if (value > run_rebuilds + failed_q.size() || value < run_rebuilds)
      fail($sformatf("rebuilds started %0d, member reads seen for %0d", value, run_rebuilds));
    apb_expect_body(A_STATUS, 1 << ST_ABORTED, 32'h1F, "status after a drain");
    apb_expect_body(A_IRQ_STATUS, 1 << IRQ_RUN_END, 32'h1, "RUN_END after a drain");
    apb_write(A_IRQ_STATUS, 1 << IRQ_RUN_END, 0);
    run_blk.delete();
  endtask

  // heavy steps run in one process, so that each is compiled once, and the callers below post them
  int op_req_seq;
  int op_done_seq;
  int op_code;
  int op_a;
  int op_b;
  int op_c;
  logic [63:0] op_data;
  logic [63:0] op_result;
  int op_expected [5];
  string op_text;

  initial begin
    op_req_seq = 0;
    op_done_seq = 0;
    forever begin
      wait (op_req_seq != op_done_seq);
      case (op_code)
        1: write_config_body(op_a, op_b, op_c);
        2: push_spare_body(op_a);
        3: start_run_body();
        4: abort_run_body();
        5: wait_run_end_body(op_a);
        6: check_run_normal_body();
        7: check_run_aborted_body(op_a);
        8: load_bitmap_body(op_a, op_b);
        9: bitmap_write_body(op_a, op_data);
        10: core_read_body(op_a, op_result);
        11: check_counters_body(op_expected);
        12: drain_events_body();
        13: wait_core_seen_out_of_reset_body();
        14: apb_expect_body(op_a, op_data[31:0], op_data[63:32], op_text);
        default: fail("bench: unknown step");
      endcase
      op_done_seq = op_req_seq;
    end
  end

  task automatic run_op(input int code);
    op_code = code;
    op_req_seq = op_req_seq + 1;
    wait (op_done_seq == op_req_seq);
  endtask

  task automatic write_config(input int blocks, input bit log_done, input logic [2:0] irq_enable);
    op_a = blocks;
    op_b = log_done;
    op_c = irq_enable;
    run_op(1);
  endtask

  task automatic push_spare(input int expect_err);
    op_a = expect_err;
    run_op(2);
  endtask

  task automatic start_run();
    run_op(3);
  endtask

  task automatic abort_run();
    run_op(4);
  endtask

  task automatic wait_run_end(input int timeout_cycles);
    op_a = timeout_cycles;
    run_op(5);
  endtask

  task automatic check_run_normal();
    run_op(6);
  endtask

  task automatic check_run_aborted(input bit records_complete);
    op_a = records_complete;
    run_op(7);
  endtask

  task automatic load_bitmap(input int first_word, input int words);
    op_a = first_word;
    op_b = words;
    run_op(8);
  endtask

  task automatic bitmap_write(input int word, input logic [63:0] data);
    op_a = word;
    op_data = data;
    run_op(9);
  endtask

  task automatic core_read(input int address, output logic [63:0] data);
    op_a = address;
    run_op(10);
    data = op_result;
  endtask

  task automatic check_counters(input int expected [5]);
    op_expected = expected;
    run_op(11);
  endtask

  task automatic drain_events();
    run_op(12);
  endtask

  task automatic wait_core_seen_out_of_reset();
    run_op(13);
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    op_a = addr;
    op_data = {mask, expected};
    op_text = what;
    run_op(14);
  endtask

  // resets
  task automatic note_core_reset();
    for (int sid = run_first_sid; sid < n_sectors; sid++) begin
      if (sector_live(sid) || s_written[sid] < 0) s_dropped[sid] = 1'b1;
    end
    run_state = 0;
    spare_q.delete();
    run_blk.delete();
    core_data_known = 1'b0;
  endtask

  // the bench keeps its intended stripe and retire settings; write_config writes them again
  task automatic note_apb_reset();
    reg_run_blocks = 6'h20;
    reg_log_done = 1'b0;
    spare_q.delete();
    core_data_known = 1'b0;
  endtask

  task automatic wait_core_seen_out_of_reset_body();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(A_STATUS, status);
      polls = polls + 1;
    end while (status[ST_CORE_RESET] && polls < 50);
    if (status[ST_CORE_RESET]) fail("CORE_RESET stays set after the core reset");
  endtask

  task automatic reset_both(input real length_ns);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    note_core_reset();
    note_apb_reset();
    #(length_ns);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
  endtask

  // bitmap patterns
  task automatic bitmap_clear(input int first_word, input int words);
    for (int w = first_word; w < first_word + words; w++) bitmap[w] = 64'd0;
  endtask

  task automatic bitmap_set(input int slot, input int sector);
    bitmap[slot * 32 + sector / 64][sector % 64] = 1'b1;
  endtask

  task automatic bitmap_random(input int slot, input int count);
    int placed;
    int sector;
    placed = 0;
    while (placed < count) begin
      sector = apb_rand(2048);
      if (!bitmap[slot * 32 + sector / 64][sector % 64]) begin
        bitmap_set(slot, sector);
        placed = placed + 1;
      end
    end
  endtask

  // one complete run over slots 0..blocks-1 of the bench bitmap
  task automatic simple_run(input int blocks, input bit log_done, input int spares, input int timeout_cycles);
    write_config(blocks, log_done, 3'b001);
    for (int i = 0; i < spares; i++) push_spare(0);
    start_run();
    wait_run_end(timeout_cycles);
    if (!irq) fail("irq low after a run end with RUN_END enabled");
    check_run_normal();
  endtask

  task automatic print_figures(input bit workload);
    real mean;
    if (workload) begin
      if (fig_sector_n == 0) begin
        fail("no back-to-back clean sectors measured");
      end else begin
        mean = real'(fig_sector_sum) / real'(fig_sector_n);
        $display("FIGURE sector_cycles %0.2f", mean);
        if (mean > 256.0) fail($sformatf("sector_cycles %0.2f over its goal of 256", mean));
      end
    end
    if (fig_latency_n > 0) begin
      $display("FIGURE egress_latency_cycles %0d", fig_latency_max);
      if (fig_latency_max > 10) fail($sformatf("egress_latency_cycles %0d over its goal of 10", fig_latency_max));
    end
    if (fig_rebuild_n > 0) begin
      mean = real'(fig_rebuild_sum) / real'(fig_rebuild_n);
      $display("FIGURE rebuild_beat_cycles %0.3f", mean);
      if (mean > 2.0) fail($sformatf("rebuild_beat_cycles %0.3f over its goal of 2.0", mean));
    end
  endtask

  task automatic finish_bench();
    print_figures(test_name == "workload");
    $display("run %s seed %0d: %0d cycles, %0d sectors, %0d errors", test_name, seed, cyc, n_sectors, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  `include "feale_dre_tests.svh"

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    verbose = $test$plusargs("verbose");
    core_prng = core_prng ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    apb_prng = apb_prng ^ (64'(seed) * 64'hC2B2_AE3D_27D4_EB4F);
    knobs_default();
    core_state_clear();
    n_sectors = 0;
    run_id = 0;
    run_state = 0;
    run_first_sid = 0;
    spare_count = 0;
    host_count = 0;
    core_hi = 0;
    core_hi_prev = 0;
    core_lo = 0;
    core_lo_prev = 0;
    core_quiet = 1'b1;
    core_checks_on = 1'b0;
    peers_in_reset = 1'b0;
    apb_hi = 0;
    apb_hi_prev = 0;
    apb_checks_on = 1'b0;
    rd_hold_left = 0;
    out_stall_left = 0;
    last_out_low = 0;
    data_errors = 0;
    d_rd_ready = 1'b0;
    d_out_ready = 1'b0;
    d_map_ready = 1'b0;
    d_snp_valid = 1'b0;
    d_snp_lba = '0;
    d_in_data = '0;
    d_in_last = 1'b0;
    d_in_tag = '0;
    d_in_fail = 1'b0;
    d_in_lba = '0;
    d_in_guard = '0;
    d_pg_tag = '0;
    d_pg_fail = 1'b0;
    d_rsp_tag = '0;
    d_rsp_entry = '0;
    m_shown_cyc = -1;
    fig_sector_sum = 0;
    fig_sector_n = 0;
    fig_latency_max = 0;
    fig_latency_n = 0;
    fig_rebuild_sum = 0;
    fig_rebuild_n = 0;
    core_data_known = 1'b0;
    core_data = '0;
    abort_write_cyc = NEVER;
    abort_obs_from = NEVER;
    apb_reset_abort = 1'b0;
    race_dp = -1;
    race_cal_sid = -1;
    k_map_force = 0;
    k_credit_check = 1'b0;
    pb_bound = 4;
    pb_clean_bound = 3;
    pb_held_max = 0;
    probe_lo = 96;
    probe_hi = 111;
    probe_drive = 1'b0;
    probe_prev_cyc = 0;
    probe_count = 0;
    for (int b = 0; b < 8; b++) begin
      probe_banks[b] = 0;
      pb_run_taken[b] = 0;
    end
    pb_reset();
    member_k.delete();
    for (int e = 0; e < 256; e++) entry_sid[e] = -1;
    for (int a = 0; a < 4; a++) acc_sid[a] = -1;
    for (int w = 0; w < 1024; w++) bitmap[w] = 64'd0;
    set_stripe(8'h05, 6);
    note_apb_reset();

    if (!crc64_selftest()) fail("crc-64 model misses the standard check value");

    case (test_name)
      "workload": watchdog_ns = 40000.0;
      "races": watchdog_ns = 60000.0;
      "rebuild": watchdog_ns = 100000.0;
      "mixed": watchdog_ns = 200000.0;
      "both_reset": watchdog_ns = 150000.0;
      "apb": watchdog_ns = 160000.0;
      default: watchdog_ns = 100000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
    join_none

    // power-on reset, longer than the minimum; the pins fall after time zero so that the
    // asynchronous assertion is an edge
    #(0.1);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(200.0);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    apb_idle(4);
    wait_core_seen_out_of_reset();

    case (test_name)
      "workload": test_workload();
      "rebuild": test_rebuild();
      "mixed": test_mixed();
      "races": test_races();
      "abort": test_abort();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_reset": test_both_reset();
      "apb": test_apb();
      "spare": test_spare();
      "stalls": test_stalls();
      "window": test_window();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
