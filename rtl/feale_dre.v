module feale_dre #(
    parameter WINDOW_DEPTH = 192
) (
    input wire core_clk,
    input wire core_rst_n,
    input wire apb_clk,
    input wire apb_rst_n,

    input wire in_valid,
    output wire in_ready,
    input wire [127:0] in_data,
    input wire in_last,
    input wire [8:0] in_tag,
    input wire in_fail,
    input wire [35:0] in_lba,
    input wire [63:0] in_guard,

    output wire rd_valid,
    input wire rd_ready,
    output wire [39:0] rd_ppa,
    output wire [8:0] rd_tag,

    output wire out_valid,
    input wire out_ready,
    output wire [127:0] out_data,
    output wire out_last,
    output wire [7:0] out_tag,
    output wire [39:0] out_ppa,
    output wire [35:0] out_lba,
    output wire [63:0] out_guard,

    input wire pg_valid,
    output wire pg_ready,
    input wire [7:0] pg_tag,
    input wire pg_fail,

    output wire map_req_valid,
    input wire map_req_ready,
    output wire map_req_write,
    output wire [7:0] map_req_tag,
    output wire [35:0] map_req_lba,
    output wire [95:0] map_req_entry,
    input wire map_rsp_valid,
    input wire [7:0] map_rsp_tag,
    input wire [95:0] map_rsp_entry,

    input wire snp_valid,
    input wire [35:0] snp_lba,

    input wire apb_psel,
    input wire apb_penable,
    input wire apb_pwrite,
    input wire [11:0] apb_paddr,
    input wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire apb_pready,
    output wire apb_pslverr,
    output wire irq,

    input wire scan_en,
    input wire scan_mode,
    input wire [15:0] scan_in,
    output wire [15:0] scan_out
);

// resets
wire core_rst;
wire apb_rst;

dre_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst(core_rst)
);

dre_reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .scan_mode(scan_mode),
    .rst(apb_rst)
);

// reset copies
// Each core unit takes its synchronous reset from a register of its own, one cycle
// after the synchronizer, to avoid one reset net of 20,000 loads across the core.
reg scanner_rst;
reg window_rst;
reg descriptors_rst;
reg commit_rst;
reg datapath_rst;

always @(posedge core_clk) begin
    scanner_rst <= core_rst;
    window_rst <= core_rst;
    descriptors_rst <= core_rst;
    commit_rst <= core_rst;
    datapath_rst <= core_rst;
end

// crossing reset handshake
wire core_block;
wire core_clear;
wire core_apb_in_reset;
wire apb_block;
wire apb_clear;
wire apb_core_in_reset;

dre_cdc_reset u_cdc_reset (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .apb_clk(apb_clk),
    .apb_rst(apb_rst),
    .core_block(core_block),
    .core_clear(core_clear),
    .core_apb_in_reset(core_apb_in_reset),
    .apb_block(apb_block),
    .apb_clear(apb_clear),
    .apb_core_in_reset(apb_core_in_reset)
);

// apb register file
wire start_busy;
wire apb_run_busy;
wire apb_run_draining;
wire apb_run_done;
wire apb_run_aborted;
wire apb_run_scan_done;
wire start_request;
wire abort_request;
wire [5:0] apb_run_blocks;
wire [7:0] apb_retire_die;
wire apb_log_done;
wire [16*8-1:0] apb_stripe_die;
wire [32*21-1:0] apb_block_table;
wire [3:0] spare_level;
wire spare_push;
wire [28:0] spare_push_block;
wire [4:0] event_level;
wire [63:0] event_head;
wire event_pop;
wire access_busy;
wire access_done;
wire [63:0] access_rdata;
wire access_request;
wire access_write;
wire [11:0] core_address;
wire [63:0] core_data;

assign apb_pready = 1'b1;

dre_regs u_regs (
    .apb_clk(apb_clk),
    .apb_rst(apb_rst),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .core_in_reset(apb_core_in_reset),
    .start_busy(start_busy),
    .run_busy(apb_run_busy),
    .run_draining(apb_run_draining),
    .run_done(apb_run_done),
    .run_aborted(apb_run_aborted),
    .run_scan_done(apb_run_scan_done),
    .start_request(start_request),
    .abort_request(abort_request),
    .run_blocks(apb_run_blocks),
    .retire_die(apb_retire_die),
    .log_done(apb_log_done),
    .stripe_die(apb_stripe_die),
    .block_table(apb_block_table),
    .spare_level(spare_level),
    .spare_push(spare_push),
    .spare_push_block(spare_push_block),
    .event_level(event_level),
    .event_head(event_head),
    .event_pop(event_pop),
    .access_busy(access_busy),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_request(access_request),
    .access_write(access_write),
    .core_address(core_address),
    .core_data(core_data)
);

// crossings
wire start_pulse;
wire abort_pulse;
wire [5:0] cfg_run_blocks;
wire [7:0] cfg_retire_die;
wire cfg_log_done;
wire [16*8-1:0] cfg_stripe_die;
wire [32*21-1:0] cfg_block_table;
wire stat_busy;
wire stat_draining;
wire stat_done;
wire stat_aborted;
wire stat_scan_done;
wire stat_run_end;
wire spare_valid;
wire [28:0] spare_block;
wire spare_pop;
wire evt_valid;
wire [63:0] evt_record;
wire evt_ready;
wire acc_req;
wire acc_write;
wire [11:0] acc_addr;
wire [63:0] acc_wdata;
wire acc_ack;
wire [63:0] acc_rdata;

dre_cdc_control u_cdc_control (
    .apb_clk(apb_clk),
    .apb_block(apb_block),
    .apb_clear(apb_clear),
    .start_request(start_request),
    .abort_request(abort_request),
    .apb_run_blocks(apb_run_blocks),
    .apb_retire_die(apb_retire_die),
    .apb_log_done(apb_log_done),
    .apb_stripe_die(apb_stripe_die),
    .apb_block_table(apb_block_table),
    .start_busy(start_busy),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .core_block(core_block),
    .core_clear(core_clear),
    .core_apb_in_reset(core_apb_in_reset),
    .stat_busy(stat_busy),
    .stat_run_end(stat_run_end),
    .start_pulse(start_pulse),
    .abort_pulse(abort_pulse),
    .cfg_run_blocks(cfg_run_blocks),
    .cfg_retire_die(cfg_retire_die),
    .cfg_log_done(cfg_log_done),
    .cfg_stripe_die(cfg_stripe_die),
    .cfg_block_table(cfg_block_table)
);

dre_cdc_status u_cdc_status (
    .apb_clk(apb_clk),
    .stat_busy(stat_busy),
    .stat_draining(stat_draining),
    .stat_done(stat_done),
    .stat_aborted(stat_aborted),
    .stat_scan_done(stat_scan_done),
    .run_busy(apb_run_busy),
    .run_draining(apb_run_draining),
    .run_done(apb_run_done),
    .run_aborted(apb_run_aborted),
    .run_scan_done(apb_run_scan_done)
);

dre_cdc_spare u_cdc_spare (
    .apb_clk(apb_clk),
    .apb_block(apb_block),
    .apb_clear(apb_clear),
    .push(spare_push),
    .push_block(spare_push_block),
    .apb_level(spare_level),
    .core_clk(core_clk),
    .core_block(core_block),
    .core_clear(core_clear),
    .spare_pop(spare_pop),
    .spare_valid(spare_valid),
    .spare_block(spare_block)
);

dre_cdc_event u_cdc_event (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .core_block(core_block),
    .core_clear(core_clear),
    .evt_valid(evt_valid),
    .evt_record(evt_record),
    .evt_ready(evt_ready),
    .apb_clk(apb_clk),
    .apb_block(apb_block),
    .apb_clear(apb_clear),
    .pop(event_pop),
    .apb_level(event_level),
    .apb_head(event_head)
);

dre_cdc_access u_cdc_access (
    .apb_clk(apb_clk),
    .apb_block(apb_block),
    .apb_clear(apb_clear),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(core_address),
    .access_wdata(core_data),
    .access_busy(access_busy),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .core_block(core_block),
    .core_clear(core_clear),
    .acc_req(acc_req),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_ack(acc_ack),
    .acc_rdata(acc_rdata)
);

// run control and scanner
wire run_start;
wire run_aborting;
wire dp_idle;
wire [5*32-1:0] counters;
wire rb_rd_valid;
wire [39:0] rb_rd_ppa;
wire [8:0] rb_rd_tag;
wire rb_rd_ready;
wire spare_avail;
wire spare_reserve;
wire spare_release;
wire free_valid;
wire [7:0] free_entry;
wire all_free;
wire alloc_valid;
wire [7:0] alloc_entry;
wire [4:0] alloc_slot;
wire [10:0] alloc_sector;
wire cancel_valid;
wire [7:0] cancel_entry;

dre_scanner u_scanner (
    .core_clk(core_clk),
    .core_rst(scanner_rst),
    .scan_mode(scan_mode),
    .evt_valid(evt_valid),
    .start_pulse(start_pulse),
    .abort_pulse(abort_pulse),
    .cfg_run_blocks(cfg_run_blocks),
    .cfg_retire_die(cfg_retire_die),
    .cfg_block_table(cfg_block_table),
    .stat_busy(stat_busy),
    .stat_draining(stat_draining),
    .stat_done(stat_done),
    .stat_aborted(stat_aborted),
    .stat_scan_done(stat_scan_done),
    .stat_run_end(stat_run_end),
    .run_start(run_start),
    .run_aborting(run_aborting),
    .dp_idle(dp_idle),
    .acc_req(acc_req),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_ack(acc_ack),
    .acc_rdata(acc_rdata),
    .counters(counters),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_ppa(rd_ppa),
    .rd_tag(rd_tag),
    .rb_rd_valid(rb_rd_valid),
    .rb_rd_ppa(rb_rd_ppa),
    .rb_rd_tag(rb_rd_tag),
    .rb_rd_ready(rb_rd_ready),
    .spare_avail(spare_avail),
    .spare_reserve(spare_reserve),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .all_free(all_free),
    .alloc_valid(alloc_valid),
    .alloc_entry(alloc_entry),
    .alloc_slot(alloc_slot),
    .alloc_sector(alloc_sector),
    .cancel_valid(cancel_valid),
    .cancel_entry(cancel_entry)
);

// relocation window, descriptors and commit
wire ing_done_valid;
wire [7:0] ing_done_entry;
wire ing_done_ok;
wire [35:0] ing_done_lba;
wire rb_done_valid;
wire [7:0] rb_done_entry;
wire rb_done_ok;
wire [35:0] rb_done_lba;
wire [39:0] rb_done_src_ppa;
wire rbq_valid;
wire [7:0] rbq_entry;
wire [39:0] rbq_src_ppa;
wire rbq_ready;
wire eg_start_valid;
wire [7:0] eg_start_entry;
wire [39:0] eg_start_ppa;
wire eg_drop_valid;
wire [7:0] eg_drop_entry;
wire retire_valid;
wire [7:0] retire_entry;
wire [7:0] lba_read_entry;
wire [35:0] lba_read_data;
wire [7:0] hit_read_entry;
wire hit_read_data;
wire lookup_valid;
wire [7:0] lookup_entry;
wire lookup_ready;
wire lookup_done;
wire [39:0] lookup_old_ppa;
wire [39:0] lookup_new_ppa;

dre_window #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
) u_window (
    .core_clk(core_clk),
    .core_rst(window_rst),
    .scan_mode(scan_mode),
    .run_aborting(run_aborting),
    .snp_valid(snp_valid),
    .snp_lba(snp_lba),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .all_free(all_free),
    .alloc_valid(alloc_valid),
    .alloc_entry(alloc_entry),
    .cancel_valid(cancel_valid),
    .cancel_entry(cancel_entry),
    .ing_done_valid(ing_done_valid),
    .ing_done_entry(ing_done_entry),
    .ing_done_ok(ing_done_ok),
    .ing_done_lba(ing_done_lba),
    .rb_done_valid(rb_done_valid),
    .rb_done_entry(rb_done_entry),
    .rb_done_ok(rb_done_ok),
    .rb_done_lba(rb_done_lba),
    .rbq_valid(rbq_valid),
    .rbq_ready(rbq_ready),
    .rbq_entry(rbq_entry),
    .eg_start_valid(eg_start_valid),
    .eg_start_entry(eg_start_entry),
    .eg_drop_valid(eg_drop_valid),
    .eg_drop_entry(eg_drop_entry),
    .spare_release(spare_release),
    .retire_valid(retire_valid),
    .retire_entry(retire_entry),
    .lba_read_entry(lba_read_entry),
    .lba_read_data(lba_read_data),
    .hit_read_entry(hit_read_entry),
    .hit_read_data(hit_read_data)
);

dre_descriptors u_descriptors (
    .core_clk(core_clk),
    .core_rst(descriptors_rst),
    .scan_mode(scan_mode),
    .run_aborting(run_aborting),
    .cfg_retire_die(cfg_retire_die),
    .cfg_block_table(cfg_block_table),
    .alloc_valid(alloc_valid),
    .alloc_entry(alloc_entry),
    .alloc_slot(alloc_slot),
    .alloc_sector(alloc_sector),
    .eg_start_valid(eg_start_valid),
    .eg_start_entry(eg_start_entry),
    .eg_start_ppa(eg_start_ppa),
    .ing_done_valid(ing_done_valid),
    .ing_done_entry(ing_done_entry),
    .ing_done_ok(ing_done_ok),
    .rbq_valid(rbq_valid),
    .rbq_entry(rbq_entry),
    .rbq_src_ppa(rbq_src_ppa),
    .rbq_ready(rbq_ready),
    .lookup_valid(lookup_valid),
    .lookup_entry(lookup_entry),
    .lookup_ready(lookup_ready),
    .lookup_done(lookup_done),
    .lookup_old_ppa(lookup_old_ppa),
    .lookup_new_ppa(lookup_new_ppa)
);

dre_commit u_commit (
    .core_clk(core_clk),
    .core_rst(commit_rst),
    .scan_mode(scan_mode),
    .map_rsp_tag(map_rsp_tag),
    .run_start(run_start),
    .run_aborting(run_aborting),
    .cfg_log_done(cfg_log_done),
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
    .map_rsp_entry(map_rsp_entry),
    .snp_valid(snp_valid),
    .snp_lba(snp_lba),
    .rb_done_valid(rb_done_valid),
    .rb_done_entry(rb_done_entry),
    .rb_done_ok(rb_done_ok),
    .rb_done_src_ppa(rb_done_src_ppa),
    .rbq_valid(rbq_valid),
    .rbq_ready(rbq_ready),
    .evt_valid(evt_valid),
    .evt_record(evt_record),
    .evt_ready(evt_ready),
    .counters(counters),
    .retire_valid(retire_valid),
    .retire_entry(retire_entry),
    .lba_read_entry(lba_read_entry),
    .lba_read_data(lba_read_data),
    .hit_read_entry(hit_read_entry),
    .hit_read_data(hit_read_data),
    .lookup_valid(lookup_valid),
    .lookup_entry(lookup_entry),
    .lookup_ready(lookup_ready),
    .lookup_done(lookup_done),
    .lookup_old_ppa(lookup_old_ppa),
    .lookup_new_ppa(lookup_new_ppa)
);

// datapath
dre_datapath u_datapath (
    .clk(core_clk),
    .core_rst(datapath_rst),
    .scan_mode(scan_mode),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .in_tag(in_tag),
    .in_fail(in_fail),
    .in_lba(in_lba),
    .in_guard(in_guard),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .out_tag(out_tag),
    .out_ppa(out_ppa),
    .out_lba(out_lba),
    .out_guard(out_guard),
    .cfg_stripe_die(cfg_stripe_die),
    .cfg_retire_die(cfg_retire_die),
    .spare_valid(spare_valid),
    .spare_block(spare_block),
    .spare_pop(spare_pop),
    .run_start(run_start),
    .run_busy(stat_busy),
    .run_aborting(run_aborting),
    .dp_idle(dp_idle),
    .rb_rd_valid(rb_rd_valid),
    .rb_rd_ppa(rb_rd_ppa),
    .rb_rd_tag(rb_rd_tag),
    .rb_rd_ready(rb_rd_ready),
    .spare_avail(spare_avail),
    .spare_reserve(spare_reserve),
    .spare_release(spare_release),
    .ing_done_valid(ing_done_valid),
    .ing_done_entry(ing_done_entry),
    .ing_done_ok(ing_done_ok),
    .ing_done_lba(ing_done_lba),
    .rbq_valid(rbq_valid),
    .rbq_entry(rbq_entry),
    .rbq_src_ppa(rbq_src_ppa),
    .rbq_ready(rbq_ready),
    .rb_done_valid(rb_done_valid),
    .rb_done_entry(rb_done_entry),
    .rb_done_ok(rb_done_ok),
    .rb_done_lba(rb_done_lba),
    .rb_done_src_ppa(rb_done_src_ppa),
    .eg_start_valid(eg_start_valid),
    .eg_start_entry(eg_start_entry),
    .eg_start_ppa(eg_start_ppa),
    .eg_drop_valid(eg_drop_valid),
    .eg_drop_entry(eg_drop_entry)
);

// scan chains are stitched after synthesis
assign scan_out = 16'd0;

endmodule
