module dre_datapath (
    input wire clk,
    input wire core_rst,
    input wire scan_mode,

    input wire in_valid,
    output wire in_ready,
    input wire [127:0] in_data,
    input wire in_last,
    input wire [8:0] in_tag,
    input wire in_fail,
    input wire [35:0] in_lba,
    input wire [63:0] in_guard,

    output wire out_valid,
    input wire out_ready,
    output wire [127:0] out_data,
    output wire out_last,
    output wire [7:0] out_tag,
    output wire [39:0] out_ppa,
    output wire [35:0] out_lba,
    output wire [63:0] out_guard,

    input wire [16*8-1:0] cfg_stripe_die,
    input wire [7:0] cfg_retire_die,
    input wire spare_valid,
    input wire [28:0] spare_block,
    output wire spare_pop,

    input wire run_start,
    input wire run_busy,
    input wire run_aborting,
    output wire dp_idle,

    output wire rb_rd_valid,
    output wire [39:0] rb_rd_ppa,
    output wire [8:0] rb_rd_tag,
    input wire rb_rd_ready,

    output wire spare_avail,
    input wire spare_reserve,
    input wire spare_release,

    output wire ing_done_valid,
    output wire [7:0] ing_done_entry,
    output wire ing_done_ok,
    output wire [35:0] ing_done_lba,

    input wire rbq_valid,
    input wire [7:0] rbq_entry,
    input wire [39:0] rbq_src_ppa,
    output wire rbq_ready,

    output wire rb_done_valid,
    output wire [7:0] rb_done_entry,
    output wire rb_done_ok,
    output wire [35:0] rb_done_lba,
    output wire [39:0] rb_done_src_ppa,

    output wire eg_start_valid,
    output wire [7:0] eg_start_entry,
    output wire [39:0] eg_start_ppa,
    output wire eg_drop_valid,
    output wire [7:0] eg_drop_entry
);

wire pb_wr_valid;
wire [2:0] pb_wr_bank;
wire [7:0] pb_wr_addr;
wire [127:0] pb_wr_data;
wire mem_valid;
wire [1:0] mem_acc;
wire [7:0] mem_beat;
wire [127:0] mem_data;
wire mem_fail;
wire [35:0] mem_lba;
wire [63:0] mem_guard;
wire pri_end_valid;
wire [2:0] pri_end_bank;
wire [7:0] pri_end_entry;
wire [35:0] pri_end_lba;
wire [63:0] pri_end_guard;
wire pri_end_fail;
wire eg_last_ok;
wire eg_hold_in;
wire ing_quiet;
wire pb_free_valid;
wire [2:0] pb_free_bank;
wire ing_idle;
wire acc_idle;
wire rb_idle;
wire seq_valid;
wire [3:0] seq_bank;
wire [7:0] seq_addr;
wire [127:0] acc_chain;
wire [127:0] row_chain;
wire [3:0] acc_first;
wire [3:0] acc_last;
wire [4*36-1:0] acc_lba_all;
wire [4*64-1:0] acc_guard_all;
wire [4*8-1:0] acc_entry_all;
wire check_valid;
wire [1:0] check_acc;
wire check_ok;
wire stage_valid;
wire [1:0] stage_acc;
wire stage_take;
wire stage_drop;
wire acc_release_valid;
wire [1:0] acc_release_id;

dre_ingress u_ingress (
    .clk(clk),
    .core_rst(core_rst),
    .scan_mode(scan_mode),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .in_tag(in_tag),
    .in_fail(in_fail),
    .in_lba(in_lba),
    .in_guard(in_guard),
    .pb_wr_valid(pb_wr_valid),
    .pb_wr_bank(pb_wr_bank),
    .pb_wr_addr(pb_wr_addr),
    .pb_wr_data(pb_wr_data),
    .mem_valid(mem_valid),
    .mem_acc(mem_acc),
    .mem_beat(mem_beat),
    .mem_data(mem_data),
    .mem_fail(mem_fail),
    .mem_lba(mem_lba),
    .mem_guard(mem_guard),
    .pri_end_valid(pri_end_valid),
    .pri_end_bank(pri_end_bank),
    .pri_end_entry(pri_end_entry),
    .pri_end_lba(pri_end_lba),
    .pri_end_guard(pri_end_guard),
    .pri_end_fail(pri_end_fail),
    .ing_done_valid(ing_done_valid),
    .ing_done_entry(ing_done_entry),
    .ing_done_ok(ing_done_ok),
    .ing_done_lba(ing_done_lba),
    .eg_last_ok(eg_last_ok),
    .eg_hold_in(eg_hold_in),
    .ing_quiet(ing_quiet),
    .pb_free_valid(pb_free_valid),
    .pb_free_bank(pb_free_bank),
    .ing_idle(ing_idle)
);

dre_accumulator u_accumulator (
    .clk(clk),
    .core_rst(core_rst),
    .scan_mode(scan_mode),
    .mem_valid(mem_valid),
    .mem_acc(mem_acc),
    .mem_beat(mem_beat),
    .mem_data(mem_data),
    .mem_lba(mem_lba),
    .mem_guard(mem_guard),
    .acc_first(acc_first),
    .acc_last(acc_last),
    .seq_valid(seq_valid),
    .seq_bank(seq_bank),
    .seq_addr(seq_addr),
    .chain_data(acc_chain),
    .acc_lba_all(acc_lba_all),
    .acc_guard_all(acc_guard_all),
    .check_valid(check_valid),
    .check_acc(check_acc),
    .check_ok(check_ok),
    .acc_idle(acc_idle)
);

dre_page_buffer u_page_buffer (
    .clk(clk),
    .core_rst(core_rst),
    .scan_mode(scan_mode),
    .wr_valid(pb_wr_valid),
    .wr_bank(pb_wr_bank),
    .wr_addr(pb_wr_addr),
    .wr_data(pb_wr_data),
    .seq_valid(seq_valid),
    .seq_bank(seq_bank),
    .seq_addr(seq_addr),
    .chain_in(acc_chain),
    .chain_out(row_chain)
);

dre_rebuild u_rebuild (
    .clk(clk),
    .core_rst(core_rst),
    .cfg_stripe_die(cfg_stripe_die),
    .cfg_retire_die(cfg_retire_die),
    .run_aborting(run_aborting),
    .rbq_valid(rbq_valid),
    .rbq_entry(rbq_entry),
    .rbq_src_ppa(rbq_src_ppa),
    .rbq_ready(rbq_ready),
    .rb_rd_valid(rb_rd_valid),
    .rb_rd_ppa(rb_rd_ppa),
    .rb_rd_tag(rb_rd_tag),
    .rb_rd_ready(rb_rd_ready),
    .mem_valid(mem_valid),
    .mem_acc(mem_acc),
    .mem_beat(mem_beat),
    .mem_fail(mem_fail),
    .acc_first(acc_first),
    .acc_last(acc_last),
    .check_valid(check_valid),
    .check_acc(check_acc),
    .check_ok(check_ok),
    .acc_lba_all(acc_lba_all),
    .rb_done_valid(rb_done_valid),
    .rb_done_entry(rb_done_entry),
    .rb_done_ok(rb_done_ok),
    .rb_done_lba(rb_done_lba),
    .rb_done_src_ppa(rb_done_src_ppa),
    .stage_valid(stage_valid),
    .stage_acc(stage_acc),
    .acc_entry_all(acc_entry_all),
    .stage_take(stage_take),
    .stage_drop(stage_drop),
    .acc_release_valid(acc_release_valid),
    .acc_release_id(acc_release_id),
    .rb_idle(rb_idle)
);

dre_egress u_egress (
    .clk(clk),
    .core_rst(core_rst),
    .scan_mode(scan_mode),
    .run_start(run_start),
    .run_busy(run_busy),
    .run_aborting(run_aborting),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .out_tag(out_tag),
    .out_ppa(out_ppa),
    .out_lba(out_lba),
    .out_guard(out_guard),
    .spare_valid(spare_valid),
    .spare_block(spare_block),
    .spare_pop(spare_pop),
    .spare_avail(spare_avail),
    .spare_reserve(spare_reserve),
    .spare_release(spare_release),
    .eg_start_valid(eg_start_valid),
    .eg_start_entry(eg_start_entry),
    .eg_start_ppa(eg_start_ppa),
    .eg_drop_valid(eg_drop_valid),
    .eg_drop_entry(eg_drop_entry),
    .dp_idle(dp_idle),
    .pri_end_valid(pri_end_valid),
    .pri_end_bank(pri_end_bank),
    .pri_end_entry(pri_end_entry),
    .pri_end_lba(pri_end_lba),
    .pri_end_guard(pri_end_guard),
    .pri_end_fail(pri_end_fail),
    .ing_done_valid(ing_done_valid),
    .ing_done_ok(ing_done_ok),
    .ing_quiet(ing_quiet),
    .ing_idle(ing_idle),
    .acc_idle(acc_idle),
    .rb_idle(rb_idle),
    .eg_last_ok(eg_last_ok),
    .eg_hold_in(eg_hold_in),
    .pb_free_valid(pb_free_valid),
    .pb_free_bank(pb_free_bank),
    .seq_valid(seq_valid),
    .seq_bank(seq_bank),
    .seq_addr(seq_addr),
    .chain_data(row_chain),
    .stage_valid(stage_valid),
    .stage_acc(stage_acc),
    .acc_entry_all(acc_entry_all),
    .acc_lba_all(acc_lba_all),
    .acc_guard_all(acc_guard_all),
    .stage_take(stage_take),
    .stage_drop(stage_drop),
    .acc_release_valid(acc_release_valid),
    .acc_release_id(acc_release_id)
);

endmodule
