module dre_egress (
    input wire clk,
    input wire core_rst,
    input wire scan_mode,
    input wire run_start,
    input wire run_busy,
    input wire run_aborting,

    output reg out_valid,
    input wire out_ready,
    output wire [127:0] out_data,
    output reg out_last,
    output reg [7:0] out_tag,
    output reg [39:0] out_ppa,
    output reg [35:0] out_lba,
    output reg [63:0] out_guard,

    input wire spare_valid,
    input wire [28:0] spare_block,
    output reg spare_pop,
    output reg spare_avail,
    input wire spare_reserve,
    input wire spare_release,

    output reg eg_start_valid,
    output reg [7:0] eg_start_entry,
    output reg [39:0] eg_start_ppa,
    output reg eg_drop_valid,
    output reg [7:0] eg_drop_entry,
    output reg dp_idle,

    input wire pri_end_valid,
    input wire [2:0] pri_end_bank,
    input wire [7:0] pri_end_entry,
    input wire [35:0] pri_end_lba,
    input wire [63:0] pri_end_guard,
    input wire pri_end_fail,
    input wire ing_done_valid,
    input wire ing_done_ok,
    input wire ing_quiet,
    input wire ing_idle,
    input wire acc_idle,
    input wire rb_idle,
    output wire eg_last_ok,
    output wire eg_hold_in,
    output reg pb_free_valid,
    output reg [2:0] pb_free_bank,

    output reg seq_valid,
    output reg [3:0] seq_bank,
    output reg [7:0] seq_addr,
    input wire [127:0] chain_data,

    input wire stage_valid,
    input wire [1:0] stage_acc,
    input wire [4*8-1:0] acc_entry_all,
    input wire [4*36-1:0] acc_lba_all,
    input wire [4*64-1:0] acc_guard_all,
    output wire stage_take,
    output wire stage_drop,
    output reg acc_release_valid,
    output reg [1:0] acc_release_id
);

// Each bank read carries its slot and beat to the out_ register, which takes only the beat it
// expects next. A beat that arrives while out_ready holds the register is dropped and reading
// restarts from the bank at that beat, which is why there is no skid buffer.

reg [1:0] slot_valid_q;
reg [1:0] slot_confirmed_q;
reg [3:0] slot_bank_q [0:1];
reg [7:0] slot_entry_q [0:1];
reg [35:0] slot_lba_q [0:1];
reg [63:0] slot_guard_q [0:1];
reg [39:0] slot_ppa_q [0:1];
reg [8:0] slot_issue_q [0:1];
reg [8:0] slot_loaded_q [0:1];
reg older_q;

reg pend_valid_q;
reg pend_slot_q;

reg seq_slot_q;
reg [7:0] seq_beat_q;
reg [3:0] flight_valid_q;
reg [3:0] flight_slot_q;
reg [7:0] flight_beat_q [0:3];

reg out_slot_q;
reg check_valid_q;
reg check_ok_q;
reg cancel_q;
reg rewind_q;
reg soon_q;
reg arm_q;
reg gate_q;
reg gate_slot_q;

// spare blocks
reg cur_valid_q;
reg [28:0] cur_block_q;
reg [10:0] offset_q;
reg next_valid_q;
reg [28:0] next_block_q;
reg [12:0] reserve_count_q;
reg run_busy_q;

wire head;
wire other;
wire head_pending;
wire other_pending;
wire pick_any;
wire pick_slot;
wire pick;
wire exp_slot;
wire [7:0] exp_beat;
wire exp_ok;
wire arrive_valid;
wire arrive_slot;
wire [7:0] arrive_beat;
reg [3:0] hit_q;
wire hit;
wire load_enable;
wire load;
wire stall_drop;
wire transfer_last;
wire free_slot;
wire has_free_slot;
wire alloc_pri;
wire start_rb;
wire alloc;
wire bypass;
wire confirm;
wire cancel;
wire flush;
wire drop_pri;
wire drop_acc;
wire assign_now;
wire [39:0] new_ppa;
wire idle_for_start;
wire arm_now;
wire [9:0] remaining;
wire [9:0] remaining0;
wire [9:0] remaining1;
wire soon_now;
wire running;
wire run_end;
wire discard;
wire pop_take;
reg cur_valid_n;
reg [28:0] cur_block_n;
reg [10:0] offset_n;
reg next_valid_n;
reg [28:0] next_block_n;
wire [12:0] reserve_count_n;

// slot roles
assign head = (slot_valid_q[0] & slot_valid_q[1]) ? older_q : ~slot_valid_q[0];
assign other = ~head;
assign head_pending = slot_valid_q[head] & ~slot_issue_q[head][8];
assign other_pending = slot_valid_q[other] & ~slot_issue_q[other][8];
assign pick_any = head_pending | other_pending;
assign pick_slot = head_pending ? head : other;
assign pick = pick_any;

assign exp_slot = (slot_valid_q[head] & ~slot_loaded_q[head][8]) ? head : other;
assign exp_beat = slot_loaded_q[exp_slot][7:0];
assign exp_ok = slot_valid_q[exp_slot] & slot_confirmed_q[exp_slot] & ~slot_loaded_q[exp_slot][8];

// beat arriving at the out_ register
assign arrive_valid = flight_valid_q[3];
assign arrive_slot = flight_slot_q[3];
assign arrive_beat = flight_beat_q[3];
assign hit = hit_q[0];
assign load_enable = ~out_valid | out_ready;
assign load = hit & load_enable;
assign stall_drop = hit & ~load_enable;
assign transfer_last = out_valid & out_ready & out_last;

// new sectors
assign has_free_slot = ~slot_valid_q[0] | ~slot_valid_q[1];
assign free_slot = slot_valid_q[0];
assign alloc_pri = pri_end_valid & ~pri_end_fail;
assign idle_for_start = ~pick_any & has_free_slot & ~rewind_q & ~pend_valid_q;
assign arm_now = stage_valid & ~run_aborting & idle_for_start;
assign start_rb = arm_q & arm_now & ing_quiet;
assign alloc = alloc_pri | start_rb;
assign bypass = alloc & ~rewind_q & ~pick;

// primary check result, registered here because it comes from the west end
assign confirm = check_valid_q & pend_valid_q & check_ok_q & ~run_aborting;
assign drop_pri = check_valid_q & pend_valid_q & check_ok_q & run_aborting;
assign cancel = check_valid_q & pend_valid_q & ~(check_ok_q & ~run_aborting);
assign drop_acc = run_aborting & stage_valid & ~drop_pri;
assign stage_take = start_rb | drop_acc;
assign stage_drop = drop_acc;
assign assign_now = confirm | start_rb;
assign new_ppa = {cur_block_q, offset_q};

// Ingress may take beat 255 of a primary in the next cycle only if its first read can
// follow the last read already planned without a gap. A stall of out_ready in this very
// cycle is seen here from the pin, so that every stall before beat 255 holds in_ready.
assign remaining0 = slot_valid_q[0] ? (10'd256 - {1'b0, slot_issue_q[0]}) : 10'd0;
assign remaining1 = slot_valid_q[1] ? (10'd256 - {1'b0, slot_issue_q[1]}) : 10'd0;
assign remaining = remaining0 + remaining1;
assign soon_now = (remaining <= 10'd4) & has_free_slot & ~rewind_q;
assign eg_last_ok = soon_q & ~rewind_q & ~(out_valid & ~out_ready);

// A rebuilt sector starts in two steps: arm_q asks ingress to hold in_ready low at sector
// boundaries, and ingress answers with ing_quiet once no primary is open. The hold stays until
// the rebuilt beat 0 is in the out_ register.
assign eg_hold_in = arm_q | gate_q;

always @(posedge clk) begin
    if (core_rst) begin
        check_valid_q <= 1'b0;
        check_ok_q <= 1'b0;
        cancel_q <= 1'b0;
    end else begin
        check_valid_q <= ing_done_valid;
        check_ok_q <= ing_done_ok;
        cancel_q <= cancel;
    end
end

always @(posedge clk) begin
    if (core_rst) begin
        rewind_q <= 1'b0;
        soon_q <= 1'b0;
        arm_q <= 1'b0;
        gate_q <= 1'b0;
    end else begin
        rewind_q <= stall_drop;
        soon_q <= soon_now;
        arm_q <= arm_now;
        if (start_rb) begin
            gate_q <= 1'b1;
        end else if (load & (arrive_slot == gate_slot_q)) begin
            gate_q <= 1'b0;
        end
    end
end

always @(posedge clk) begin
    if (start_rb) begin
        gate_slot_q <= free_slot;
    end
end

// read sequencer: restart after a dropped beat, else the next beat of the older slot first
always @(posedge clk) begin
    if (core_rst) begin
        seq_valid <= 1'b0;
        seq_bank <= 4'd0;
        seq_addr <= 8'd0;
        seq_slot_q <= 1'b0;
        seq_beat_q <= 8'd0;
    end else if (rewind_q) begin
        seq_valid <= 1'b1;
        seq_bank <= slot_bank_q[exp_slot];
        seq_addr <= exp_beat;
        seq_slot_q <= exp_slot;
        seq_beat_q <= exp_beat;
    end else if (pick) begin
        seq_valid <= 1'b1;
        seq_bank <= slot_bank_q[pick_slot];
        seq_addr <= slot_issue_q[pick_slot][7:0];
        seq_slot_q <= pick_slot;
        seq_beat_q <= slot_issue_q[pick_slot][7:0];
    end else if (bypass) begin
        seq_valid <= 1'b1;
        seq_bank <= alloc_pri ? {1'b1, pri_end_bank} : {2'b00, stage_acc};
        seq_addr <= 8'd0;
        seq_slot_q <= free_slot;
        seq_beat_q <= 8'd0;
    end else begin
        seq_valid <= 1'b0;
    end
end

// Reads in flight, aligned with the data at the out_ register input. The reads of a cancelled
// primary are removed in the cycle of the cancel and the next, because the sequencer may still
// have picked one in the cancel cycle.
assign flush = cancel | cancel_q;

always @(posedge clk) begin
    if (core_rst | rewind_q) begin
        flight_valid_q <= 4'd0;
    end else begin
        flight_valid_q[0] <= seq_valid & ~(flush & (seq_slot_q == pend_slot_q));
        flight_valid_q[1] <= flight_valid_q[0] & ~(flush & (flight_slot_q[0] == pend_slot_q));
        flight_valid_q[2] <= flight_valid_q[1] & ~(flush & (flight_slot_q[1] == pend_slot_q));
        flight_valid_q[3] <= flight_valid_q[2] & ~(flush & (flight_slot_q[2] == pend_slot_q));
    end
end

always @(posedge clk) begin
    flight_slot_q[0] <= seq_slot_q;
    flight_slot_q[1] <= flight_slot_q[0];
    flight_slot_q[2] <= flight_slot_q[1];
    flight_slot_q[3] <= flight_slot_q[2];
    flight_beat_q[0] <= seq_beat_q;
    flight_beat_q[1] <= flight_beat_q[0];
    flight_beat_q[2] <= flight_beat_q[1];
    flight_beat_q[3] <= flight_beat_q[2];
end

// Sideband of the staged rebuilt sector, taken from the accumulators a cycle early. A rebuilt
// sector starts only after arm_q has seen it staged for a cycle, and the queue head does not
// change in that cycle.
reg [35:0] stage_lba_q;
reg [63:0] stage_guard_q;

always @(posedge clk) begin
    stage_lba_q <= acc_lba_all[36 * stage_acc +: 36];
    stage_guard_q <= acc_guard_all[64 * stage_acc +: 64];
end

// slots
genvar s;
generate
    for (s = 0; s < 2; s = s + 1) begin : slot
        wire alloc_here;

        assign alloc_here = alloc & (free_slot == s);

        always @(posedge clk) begin
            if (core_rst) begin
                slot_valid_q[s] <= 1'b0;
                slot_confirmed_q[s] <= 1'b0;
                slot_issue_q[s] <= 9'd0;
                slot_loaded_q[s] <= 9'd0;
            end else if (alloc_here) begin
                slot_valid_q[s] <= 1'b1;
                slot_confirmed_q[s] <= start_rb;
                slot_issue_q[s] <= bypass ? 9'd1 : 9'd0;
                slot_loaded_q[s] <= 9'd0;
            end else begin
                if ((cancel & (pend_slot_q == s)) | (transfer_last & (out_slot_q == s))) begin
                    slot_valid_q[s] <= 1'b0;
                end
                if (confirm & (pend_slot_q == s)) begin
                    slot_confirmed_q[s] <= 1'b1;
                end
                if (rewind_q) begin
                    if (exp_slot == s) begin
                        slot_issue_q[s] <= {1'b0, exp_beat} + 9'd1;
                    end else if (exp_slot == head) begin
                        slot_issue_q[s] <= 9'd0;
                    end
                end else if (pick & (pick_slot == s)) begin
                    slot_issue_q[s] <= slot_issue_q[s] + 9'd1;
                end
                if (load & (arrive_slot == s)) begin
                    slot_loaded_q[s] <= slot_loaded_q[s] + 9'd1;
                end
            end
        end

        always @(posedge clk) begin
            if (alloc_here) begin
                if (alloc_pri) begin
                    slot_bank_q[s] <= {1'b1, pri_end_bank};
                    slot_entry_q[s] <= pri_end_entry;
                    slot_lba_q[s] <= pri_end_lba;
                    slot_guard_q[s] <= pri_end_guard;
                end else begin
                    slot_bank_q[s] <= {2'b00, stage_acc};
                    slot_entry_q[s] <= acc_entry_all[8 * stage_acc +: 8];
                    slot_lba_q[s] <= stage_lba_q;
                    slot_guard_q[s] <= stage_guard_q;
                    slot_ppa_q[s] <= new_ppa;
                end
            end else if (confirm & (pend_slot_q == s)) begin
                slot_ppa_q[s] <= new_ppa;
            end
        end
    end
endgenerate

always @(posedge clk) begin
    if (core_rst) begin
        older_q <= 1'b0;
        pend_valid_q <= 1'b0;
        pend_slot_q <= 1'b0;
    end else begin
        if (alloc) begin
            older_q <= slot_valid_q[~free_slot] ? ~free_slot : free_slot;
        end
        if (alloc_pri) begin
            pend_valid_q <= 1'b1;
            pend_slot_q <= free_slot;
        end else if (check_valid_q) begin
            pend_valid_q <= 1'b0;
        end
    end
end

// Whether the beat arriving next cycle is the one expected then, from the slot state that
// follows a load and the one that follows a stall. Only the final choice waits for out_ready,
// and each copy of hit_q selects one group of out_ flops.
function [1:0] expectation;
    input [1:0] valid;
    input [1:0] confirmed;
    input [1:0] complete;
    input [1:0] beat_match;
    input older;
    reg head_slot;
    reg chosen;
    begin
        head_slot = (valid[0] & valid[1]) ? older : ~valid[0];
        chosen = (valid[head_slot] & ~complete[head_slot]) ? head_slot : ~head_slot;
        expectation = {valid[chosen] & confirmed[chosen] & ~complete[chosen] & beat_match[chosen], chosen};
    end
endfunction

wire [1:0] alloc_slot;
wire [1:0] valid_stay;
wire [1:0] valid_move;
wire [1:0] valid_hold;
wire [1:0] confirmed_next;
wire [1:0] complete_move;
wire [1:0] complete_hold;
wire [1:0] match_move;
wire [1:0] match_hold;
wire older_next;
wire [1:0] expect_move;
wire [1:0] expect_hold;
wire next_valid;
wire hit_move;
wire hit_hold;

// beat compares per slot straight from the registers, before any slot choice
genvar n;
generate
    for (n = 0; n < 2; n = n + 1) begin : next
        wire [8:0] loaded_plus;
        wire loaded_here;
        wire match_zero;
        wire match_same;
        wire match_plus;

        assign loaded_plus = slot_loaded_q[n] + 9'd1;
        assign loaded_here = hit & (arrive_slot == n);
        assign match_zero = (flight_beat_q[2] == 8'd0);
        assign match_same = (flight_beat_q[2] == slot_loaded_q[n][7:0]);
        assign match_plus = (flight_beat_q[2] == loaded_plus[7:0]);

        assign alloc_slot[n] = alloc & (free_slot == n);
        assign valid_stay[n] = slot_valid_q[n] & ~(cancel & (pend_slot_q == n));
        assign valid_move[n] = alloc_slot[n] | (valid_stay[n] & ~(out_valid & out_last & (out_slot_q == n)));
        assign valid_hold[n] = alloc_slot[n] | valid_stay[n];
        assign confirmed_next[n] = alloc_slot[n] ? start_rb : (slot_confirmed_q[n] | (confirm & (pend_slot_q == n)));
        assign complete_move[n] = ~alloc_slot[n] & (loaded_here ? loaded_plus[8] : slot_loaded_q[n][8]);
        assign complete_hold[n] = ~alloc_slot[n] & slot_loaded_q[n][8];
        assign match_move[n] = alloc_slot[n] ? match_zero : (loaded_here ? match_plus : match_same);
        assign match_hold[n] = alloc_slot[n] ? match_zero : match_same;
    end
endgenerate

assign older_next = alloc ? (slot_valid_q[~free_slot] ? ~free_slot : free_slot) : older_q;
assign expect_move = expectation(valid_move, confirmed_next, complete_move, match_move, older_next);
assign expect_hold = expectation(valid_hold, confirmed_next, complete_hold, match_hold, older_next);
assign next_valid = flight_valid_q[2] & ~rewind_q & ~(flush & (flight_slot_q[2] == pend_slot_q));
assign hit_move = next_valid & expect_move[1] & (flight_slot_q[2] == expect_move[0]);
assign hit_hold = next_valid & expect_hold[1] & (flight_slot_q[2] == expect_hold[0]);

always @(posedge clk) begin
    if (core_rst) begin
        hit_q <= 4'd0;
    end else begin
        hit_q <= {4{load_enable ? hit_move : hit_hold}};
    end
end

// out_ port register, held while out_ready is low. The hold is a clock gate, so that the
// out_ready pin drives four gate enables rather than the enable of every port flop.
wire [3:0] out_clk;
reg [63:0] out_data_low;
reg [63:0] out_data_high;

genvar g;
generate
    for (g = 0; g < 4; g = g + 1) begin : out_gate
        dre_clock_gate u_gate (
            .clk(clk),
            .enable(load_enable),
            .test_enable(scan_mode),
            .reset(core_rst),
            .gated_clk(out_clk[g])
        );
    end
endgenerate

// payload is cleared with the valid, and in reset, when the bank clock runs
always @(posedge out_clk[0]) begin
    if (core_rst) begin
        out_valid <= 1'b0;
    end else begin
        out_valid <= hit;
    end
end

always @(posedge out_clk[0]) begin
    out_last <= hit & ~core_rst & (arrive_beat == 8'd255);
    out_tag <= slot_entry_q[arrive_slot] & {8{hit & ~core_rst}};
    out_ppa <= slot_ppa_q[arrive_slot] & {40{hit & ~core_rst}};
    out_slot_q <= arrive_slot;
end

always @(posedge out_clk[1]) begin
    out_lba <= slot_lba_q[arrive_slot] & {36{hit_q[1] & ~core_rst}};
    out_guard <= slot_guard_q[arrive_slot] & {64{hit_q[1] & ~core_rst}};
end

always @(posedge out_clk[2]) begin
    out_data_low <= chain_data[63:0] & {64{hit_q[2] & ~core_rst}};
end

always @(posedge out_clk[3]) begin
    out_data_high <= chain_data[127:64] & {64{hit_q[3] & ~core_rst}};
end

assign out_data = {out_data_high, out_data_low};

// bank release after the last beat, or when a checked primary is dropped by an abort
always @(posedge clk) begin
    if (core_rst) begin
        pb_free_valid <= 1'b0;
        acc_release_valid <= 1'b0;
    end else begin
        pb_free_valid <= (transfer_last & slot_bank_q[out_slot_q][3]) | drop_pri;
        acc_release_valid <= transfer_last & ~slot_bank_q[out_slot_q][3];
    end
end

always @(posedge clk) begin
    if (drop_pri) begin
        pb_free_bank <= slot_bank_q[pend_slot_q][2:0];
    end else begin
        pb_free_bank <= slot_bank_q[out_slot_q][2:0];
    end
    acc_release_id <= slot_bank_q[out_slot_q][1:0];
end

// reports to the window
always @(posedge clk) begin
    if (core_rst) begin
        eg_start_valid <= 1'b0;
        eg_drop_valid <= 1'b0;
    end else begin
        eg_start_valid <= assign_now;
        eg_drop_valid <= drop_pri | drop_acc;
    end
end

always @(posedge clk) begin
    if (confirm) begin
        eg_start_entry <= slot_entry_q[pend_slot_q];
    end else begin
        eg_start_entry <= acc_entry_all[8 * stage_acc +: 8];
    end
    eg_start_ppa <= new_ppa;
    if (drop_pri) begin
        eg_drop_entry <= slot_entry_q[pend_slot_q];
    end else begin
        eg_drop_entry <= acc_entry_all[8 * stage_acc +: 8];
    end
end

// Spare blocks. Blocks are popped only while the run is running, and both held blocks
// are discarded at the run end, so every block popped in a run belongs to that run.
assign running = run_busy & ~run_aborting;
assign run_end = run_busy_q & ~run_busy;
assign discard = run_start | run_end;
assign pop_take = spare_pop & spare_valid;

always @(*) begin
    cur_valid_n = cur_valid_q;
    cur_block_n = cur_block_q;
    offset_n = offset_q;
    next_valid_n = next_valid_q;
    next_block_n = next_block_q;
    if (assign_now) begin
        if (offset_q == 11'd2047) begin
            cur_valid_n = next_valid_q;
            cur_block_n = next_block_q;
            offset_n = 11'd0;
            next_valid_n = 1'b0;
        end else begin
            offset_n = offset_q + 11'd1;
        end
    end
    if (discard) begin
        cur_valid_n = 1'b0;
        offset_n = 11'd0;
        next_valid_n = 1'b0;
    end else if (pop_take) begin
        if (cur_valid_n) begin
            next_valid_n = 1'b1;
            next_block_n = spare_block;
        end else begin
            cur_valid_n = 1'b1;
            cur_block_n = spare_block;
        end
    end
end

// The count is non-zero after this cycle unless it is 0 with no net change or 1 with a
// reservation alone, so spare_avail does not wait for the adder.
wire count_zero;
wire count_one;
wire avail_next;

assign count_zero = (reserve_count_q == 13'd0);
assign count_one = (reserve_count_q == 13'd1);
assign avail_next = ~discard & (pop_take | ~((count_zero & (spare_release == spare_reserve)) | (count_one & spare_reserve & ~spare_release)));

assign reserve_count_n = discard ? 13'd0 : (reserve_count_q + (pop_take ? 13'd2048 : 13'd0) + {12'd0, spare_release} - {12'd0, spare_reserve});

always @(posedge clk) begin
    if (core_rst) begin
        cur_valid_q <= 1'b0;
        offset_q <= 11'd0;
        next_valid_q <= 1'b0;
        reserve_count_q <= 13'd0;
        spare_avail <= 1'b0;
        spare_pop <= 1'b0;
        run_busy_q <= 1'b0;
    end else begin
        cur_valid_q <= cur_valid_n;
        offset_q <= offset_n;
        next_valid_q <= next_valid_n;
        reserve_count_q <= reserve_count_n;
        spare_avail <= avail_next;
        spare_pop <= running & ~discard & spare_valid & ~spare_pop & ~(cur_valid_n & next_valid_n);
        run_busy_q <= run_busy;
    end
end

always @(posedge clk) begin
    cur_block_q <= cur_block_n;
    next_block_q <= next_block_n;
end

// datapath idle
always @(posedge clk) begin
    if (core_rst) begin
        dp_idle <= 1'b0;
    end else begin
        dp_idle <= ing_idle & acc_idle & rb_idle & ~slot_valid_q[0] & ~slot_valid_q[1] & ~pend_valid_q & ~out_valid;
    end
end

endmodule
