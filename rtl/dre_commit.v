module dre_commit (
    input wire core_clk,
    input wire core_rst,
    input wire scan_mode,
    input wire run_start,
    input wire run_aborting,
    input wire cfg_log_done,

    input wire pg_valid,
    output reg pg_ready,
    input wire [7:0] pg_tag,
    input wire pg_fail,

    output reg map_req_valid,
    input wire map_req_ready,
    output reg map_req_write,
    output reg [7:0] map_req_tag,
    output reg [35:0] map_req_lba,
    output reg [95:0] map_req_entry,
    input wire map_rsp_valid,
    input wire [7:0] map_rsp_tag,
    input wire [95:0] map_rsp_entry,

    input wire snp_valid,
    input wire [35:0] snp_lba,

    input wire rb_done_valid,
    input wire [7:0] rb_done_entry,
    input wire rb_done_ok,
    input wire [39:0] rb_done_src_ppa,
    input wire rbq_valid,
    input wire rbq_ready,

    output reg evt_valid,
    output reg [63:0] evt_record,
    input wire evt_ready,
    output wire [5*32-1:0] counters,

    output reg retire_valid,
    output reg [7:0] retire_entry,
    output reg [7:0] lba_read_entry,
    input wire [35:0] lba_read_data,
    output reg [7:0] hit_read_entry,
    input wire hit_read_data,

    output wire lookup_valid,
    output wire [7:0] lookup_entry,
    input wire lookup_ready,
    input wire lookup_done,
    input wire [39:0] lookup_old_ppa,
    input wire [39:0] lookup_new_ppa
);

// queue record: entry [127:120], lba [119:84], old address [83:44], new
// address [43:4], kind [3:0]. kind 0 is a map update. program failures and
// unrecoverable sectors travel through the queue as kinds 4 and 3 so that
// their entries stay held until their event record is taken.
localparam [3:0] KIND_UPDATE = 4'd0;
localparam [3:0] KIND_LOST = 4'd3;
localparam [3:0] KIND_PROGRAM = 4'd4;

localparam [3:0] EVENT_DONE = 4'd1;
localparam [3:0] EVENT_SUPERSEDED = 4'd2;

localparam [2:0] SLOT_FREE = 3'd0;
localparam [2:0] SLOT_READ = 3'd1;
localparam [2:0] SLOT_REQUEST = 3'd2;
localparam [2:0] SLOT_WAIT = 3'd3;
localparam [2:0] SLOT_WRITE = 3'd4;
localparam [2:0] SLOT_DONE = 3'd5;
localparam [2:0] SLOT_SUPERSEDED = 3'd6;
localparam [2:0] SLOT_DROP = 3'd7;

localparam [1:0] PG_IDLE = 2'd0;
localparam [1:0] PG_LOOKUP = 2'd1;
localparam [1:0] PG_WRITE = 2'd2;
localparam [1:0] PG_RETIRE = 2'd3;

integer k;

// port registers
// the snoop is registered here as well as in the window, so the commit
// compares see it straight from a flop and not through the window's tree.
// one copy serves the slots, the other the write stage and map_req, whose
// match clears the whole request. the log option is copied here too,
// because it feeds the retire grant and is constant during a run.
reg snoop_valid;
reg [35:0] snoop_lba;
reg request_snoop_valid;
reg [35:0] request_snoop_lba;
reg log_done;
reg response_valid;
reg [7:0] response_tag;
reg [95:0] response_entry;

always @(posedge core_clk) begin
    if (core_rst) begin
        snoop_valid <= 1'b0;
        request_snoop_valid <= 1'b0;
        response_valid <= 1'b0;
        log_done <= 1'b0;
    end else begin
        snoop_valid <= snp_valid;
        request_snoop_valid <= snp_valid;
        response_valid <= map_rsp_valid;
        log_done <= cfg_log_done;
    end
end

always @(posedge core_clk) begin
    snoop_lba <= snp_lba;
    request_snoop_lba <= snp_lba;
    response_tag <= map_rsp_tag;
    response_entry <= map_rsp_entry;
end

// program reports
reg [7:0] report_entry [0:3];
reg report_fail [0:3];
reg [1:0] report_write_ptr;
reg [1:0] report_read_ptr;
reg [2:0] report_count;
reg [1:0] pg_state;
reg [7:0] pg_entry;
reg pg_failed;
reg [127:0] pg_record;
reg lookup_taken;
wire report_push;
wire report_pop;
wire [2:0] report_count_next;
wire pg_write_grant;
wire pg_retire_grant;

assign report_push = pg_valid & pg_ready;
assign report_pop = (pg_state == PG_IDLE) & (report_count != 3'd0);
assign report_count_next = report_count + {2'd0, report_push} - {2'd0, report_pop};
assign lookup_valid = (pg_state == PG_LOOKUP) & ~lookup_taken;
assign lookup_entry = pg_entry;

always @(posedge core_clk) begin
    if (core_rst) begin
        pg_ready <= 1'b0;
        report_write_ptr <= 2'd0;
        report_read_ptr <= 2'd0;
        report_count <= 3'd0;
        for (k = 0; k < 4; k = k + 1) begin
            report_entry[k] <= 8'd0;
            report_fail[k] <= 1'b0;
        end
    end else begin
        pg_ready <= (report_count_next != 3'd4);
        report_count <= report_count_next;
        if (report_push) begin
            report_entry[report_write_ptr] <= pg_tag;
            report_fail[report_write_ptr] <= pg_fail;
            report_write_ptr <= report_write_ptr + 2'd1;
        end
        if (report_pop) begin
            report_read_ptr <= report_read_ptr + 2'd1;
        end
    end
end

// one report at a time: descriptor lookup and window lba, then a queue
// record; a clean report during a drain only frees its entry

always @(posedge core_clk) begin
    if (core_rst) begin
        pg_state <= PG_IDLE;
        pg_entry <= 8'd0;
        pg_failed <= 1'b0;
        pg_record <= 128'd0;
        lba_read_entry <= 8'd0;
    end else begin
        if (pg_state == PG_IDLE) begin
            if (report_pop) begin
                pg_entry <= report_entry[report_read_ptr];
                pg_failed <= report_fail[report_read_ptr];
                lba_read_entry <= report_entry[report_read_ptr];
                if (run_aborting & ~report_fail[report_read_ptr]) begin
                    pg_state <= PG_RETIRE;
                end else begin
                    pg_state <= PG_LOOKUP;
                end
            end
        end else if (pg_state == PG_LOOKUP) begin
            // the window lba is ready three cycles after lba_read_entry,
            // before the descriptor answer
            if (lookup_done & lookup_taken) begin
                pg_record <= {pg_entry, lba_read_data, lookup_old_ppa, lookup_new_ppa, pg_failed ? KIND_PROGRAM : KIND_UPDATE};
                pg_state <= PG_WRITE;
            end
        end else if (pg_state == PG_WRITE) begin
            if (pg_write_grant) begin
                pg_state <= PG_IDLE;
            end
        end else begin
            if (pg_retire_grant) begin
                pg_state <= PG_IDLE;
            end
        end
    end
end

always @(posedge core_clk) begin
    if (core_rst) begin
        lookup_taken <= 1'b0;
    end else begin
        lookup_taken <= ((pg_state == PG_LOOKUP) & lookup_ready) | (lookup_taken & ~((pg_state == PG_IDLE) & report_pop));
    end
end

// unrecoverable sectors
reg lost_valid;
reg [7:0] lost_entry;
reg [39:0] lost_ppa;

always @(posedge core_clk) begin
    if (core_rst) begin
        lost_valid <= 1'b0;
        lost_entry <= 8'd0;
        lost_ppa <= 40'd0;
    end else if (rb_done_valid & ~rb_done_ok & ~run_aborting) begin
        lost_valid <= 1'b1;
        lost_entry <= rb_done_entry;
        lost_ppa <= rb_done_src_ppa;
    end else begin
        lost_valid <= 1'b0;
    end
end

// map-update queue, 256 x 128 in two macros
reg queue_ce;
reg queue_we;
reg [7:0] queue_addr;
reg [127:0] queue_wdata;
reg [7:0] queue_write_ptr;
reg [7:0] queue_read_ptr;
reg [8:0] queue_count;
reg [2:0] queue_stage;
reg head_valid;
wire [127:0] head_record;
wire queue_write;
wire queue_read;
wire head_taken;

dre_sram_256x64 u_queue_low (
    .clk(core_clk),
    .scan_mode(scan_mode),
    .ce(queue_ce),
    .we(queue_we),
    .addr(queue_addr),
    .wdata(queue_wdata[63:0]),
    .rdata(head_record[63:0])
);

dre_sram_256x64 u_queue_high (
    .clk(core_clk),
    .scan_mode(scan_mode),
    .ce(queue_ce),
    .we(queue_we),
    .addr(queue_addr),
    .wdata(queue_wdata[127:64]),
    .rdata(head_record[127:64])
);

// the unrecoverable record has no stall, so it always gets the port; the
// head record is read only when the head register is empty
assign pg_write_grant = (pg_state == PG_WRITE) & ~lost_valid;
assign queue_write = lost_valid | pg_write_grant;
assign queue_read = ~queue_write & (queue_count != 9'd0) & ~head_valid & (queue_stage == 3'd0);

always @(posedge core_clk) begin
    if (core_rst) begin
        queue_ce <= 1'b0;
        queue_we <= 1'b0;
        queue_addr <= 8'd0;
        queue_wdata <= 128'd0;
        queue_write_ptr <= 8'd0;
        queue_read_ptr <= 8'd0;
        queue_count <= 9'd0;
        queue_stage <= 3'd0;
        head_valid <= 1'b0;
    end else begin
        queue_ce <= queue_write | queue_read;
        queue_we <= queue_write;
        queue_addr <= queue_write ? queue_write_ptr : queue_read ? queue_read_ptr : 8'd0;
        if (lost_valid) begin
            queue_wdata <= {lost_entry, 36'd0, lost_ppa, 40'd0, KIND_LOST};
        end else if (pg_write_grant) begin
            queue_wdata <= pg_record;
        end else begin
            queue_wdata <= 128'd0;
        end
        if (queue_write) begin
            queue_write_ptr <= queue_write_ptr + 8'd1;
        end
        if (queue_read) begin
            queue_read_ptr <= queue_read_ptr + 8'd1;
        end
        queue_count <= queue_count + {8'd0, queue_write} - {8'd0, queue_read};
        queue_stage <= {queue_stage[1:0], queue_read};
        if (queue_stage[2]) begin
            head_valid <= 1'b1;
        end else if (head_taken) begin
            head_valid <= 1'b0;
        end
    end
end

wire [7:0] head_entry;
wire [35:0] head_lba;
wire [39:0] head_old;
wire [39:0] head_new;
wire [3:0] head_kind;

assign head_entry = head_record[127:120];
assign head_lba = head_record[119:84];
assign head_old = head_record[83:44];
assign head_new = head_record[43:4];
assign head_kind = head_record[3:0];

// commit slots
// a slot holds one sector from the head of the queue until its event is
// taken. its lba is compared with every registered snoop from the cycle
// its hit flag is read onwards, which covers every stage up to map_req.
reg [2:0] slot_phase [0:3];
reg [7:0] slot_entry [0:3];
reg [35:0] slot_lba [0:3];
reg [39:0] slot_old [0:3];
reg [39:0] slot_new [0:3];
reg [55:0] slot_upper [0:3];
reg slot_hit [0:3];
reg slot_hit_valid [0:3];
reg slot_cancel [0:3];
reg [1:0] alloc_ptr;
reg [1:0] read_ptr;
reg [1:0] response_ptr;
reg [1:0] hit_slot1;
reg [1:0] hit_slot2;
reg [1:0] hit_slot3;
reg [1:0] hit_slot4;
reg [3:0] hit_stage;
reg [3:0] slot_match;

always @* begin
    for (k = 0; k < 4; k = k + 1) begin
        slot_match[k] = snoop_valid & (slot_phase[k] != SLOT_FREE) & (slot_lba[k] == snoop_lba);
    end
end

wire slot_load;
wire check_here;
wire check_pass;
reg [3:0] response_low_equal;
reg [3:0] response_high_equal;
reg check_valid;
reg [1:0] check_slot;
reg [3:0] check_low_equal;
reg [3:0] check_high_equal;

assign slot_load = head_valid & (head_kind == KIND_UPDATE) & ~run_aborting & (slot_phase[alloc_ptr] == SLOT_FREE);
assign check_here = response_valid & (slot_phase[response_ptr] == SLOT_WAIT);

// check, first stage: the response is compared with every slot at once, in
// two halves, and the second stage selects the result. a response whose tag
// is not the oldest read's entry never leads to a write.
always @* begin
    for (k = 0; k < 4; k = k + 1) begin
        response_low_equal[k] = (response_entry[19:0] == slot_old[k][19:0]) & (response_tag == slot_entry[k]);
        response_high_equal[k] = (response_entry[39:20] == slot_old[k][39:20]);
    end
end

always @(posedge core_clk) begin
    if (core_rst) begin
        check_valid <= 1'b0;
    end else begin
        check_valid <= check_here;
    end
end

always @(posedge core_clk) begin
    check_slot <= response_ptr;
    check_low_equal <= response_low_equal;
    check_high_equal <= response_high_equal;
end

// second stage: hit and cancel flags are sticky, so reading them a cycle
// later only adds snoops to the decision
assign check_pass = check_low_equal[check_slot] & check_high_equal[check_slot] & ~slot_hit[check_slot] & ~slot_cancel[check_slot];

// write order
reg [1:0] write_slot [0:3];
reg [1:0] write_in_ptr;
reg [1:0] write_out_ptr;
reg [2:0] write_count;
wire [1:0] write_head;
wire write_push;
wire write_pop;

assign write_head = write_slot[write_out_ptr];
assign write_push = check_valid & ~run_aborting & check_pass;

// write stage between the slots and map_req, with its own compare
reg stage_valid;
reg [1:0] stage_slot;
reg [7:0] stage_tag;
reg [35:0] stage_lba;
reg [95:0] stage_entry;
wire stage_match;
wire stage_load;
wire stage_kill;

// the head leaves the queue whenever the stage is free. a head that is
// cancelled or matches the snoop in this cycle goes no further.
wire write_ready;
wire head_drop;

assign stage_match = request_snoop_valid & (stage_lba == request_snoop_lba);
assign write_ready = (write_count != 3'd0) & ~stage_valid;
assign stage_kill = run_aborting | slot_cancel[write_head];
assign head_drop = stage_kill | slot_match[write_head];
assign stage_load = write_ready & ~head_drop;
assign write_pop = write_ready;

// a dropped head is marked in its slot a cycle later, which keeps the
// snoop compare off the slot state; nothing else acts on a slot in WRITE
reg drop_valid;
reg [1:0] drop_slot;
reg drop_aborting;

always @(posedge core_clk) begin
    if (core_rst) begin
        drop_valid <= 1'b0;
    end else begin
        drop_valid <= write_ready & head_drop;
    end
end

always @(posedge core_clk) begin
    drop_slot <= write_head;
    drop_aborting <= run_aborting;
end

// map_req register
reg [1:0] request_slot;
wire request_match;
wire request_accept;
wire request_withdraw;
wire request_from_stage;
wire request_from_read;

assign request_match = request_snoop_valid & (map_req_lba == request_snoop_lba);
assign request_accept = map_req_valid & map_req_ready;

// map_req_ready arrives late, so the slot learns of an acceptance or a
// withdrawal one cycle later; a response can be checked two cycles after the
// acceptance at the earliest, which is still in time
reg outcome_accepted;
reg outcome_withdrawn;
reg outcome_write;
reg [1:0] outcome_slot;

always @(posedge core_clk) begin
    if (core_rst) begin
        outcome_accepted <= 1'b0;
        outcome_withdrawn <= 1'b0;
        outcome_write <= 1'b0;
        outcome_slot <= 2'd0;
    end else begin
        outcome_accepted <= request_accept;
        outcome_withdrawn <= request_withdraw & ~map_req_ready;
        outcome_write <= map_req_write;
        outcome_slot <= request_slot;
    end
end
assign request_withdraw = map_req_valid & map_req_write & (run_aborting | request_match);
assign request_from_stage = ~map_req_valid & stage_valid & ~run_aborting & ~stage_match;
assign request_from_read = ~map_req_valid & ~stage_valid & ~run_aborting & (slot_phase[read_ptr] == SLOT_READ) & slot_hit_valid[read_ptr];

reg request_valid_next;
reg request_write_next;
reg [7:0] request_tag_next;
reg [35:0] request_lba_next;
reg [95:0] request_entry_next;
reg [1:0] request_slot_next;

always @* begin
    request_valid_next = map_req_valid;
    request_write_next = map_req_write;
    request_tag_next = map_req_tag;
    request_lba_next = map_req_lba;
    request_entry_next = map_req_entry;
    request_slot_next = request_slot;
    if (map_req_valid) begin
        if (request_accept | request_withdraw) begin
            request_valid_next = 1'b0;
            request_write_next = 1'b0;
            request_tag_next = 8'd0;
            request_lba_next = 36'd0;
            request_entry_next = 96'd0;
        end
    end else if (request_from_stage) begin
        request_valid_next = 1'b1;
        request_write_next = 1'b1;
        request_tag_next = stage_tag;
        request_lba_next = stage_lba;
        request_entry_next = stage_entry;
        request_slot_next = stage_slot;
    end else if (request_from_read) begin
        request_valid_next = 1'b1;
        request_write_next = 1'b0;
        request_tag_next = slot_entry[read_ptr];
        request_lba_next = slot_lba[read_ptr];
        request_entry_next = 96'd0;
        request_slot_next = read_ptr;
    end
end

always @(posedge core_clk) begin
    if (core_rst) begin
        map_req_valid <= 1'b0;
        map_req_write <= 1'b0;
        map_req_tag <= 8'd0;
        map_req_lba <= 36'd0;
        map_req_entry <= 96'd0;
        request_slot <= 2'd0;
    end else begin
        map_req_valid <= request_valid_next;
        map_req_write <= request_write_next;
        map_req_tag <= request_tag_next;
        map_req_lba <= request_lba_next;
        map_req_entry <= request_entry_next;
        request_slot <= request_slot_next;
    end
end

always @(posedge core_clk) begin
    if (core_rst) begin
        stage_valid <= 1'b0;
        stage_slot <= 2'd0;
        stage_tag <= 8'd0;
        stage_lba <= 36'd0;
        stage_entry <= 96'd0;
    end else begin
        stage_valid <= stage_valid ? ~(run_aborting | stage_match | ~map_req_valid) : (write_ready ? stage_load : 1'b0);
        if (~stage_valid & write_ready) begin
            stage_slot <= write_head;
            stage_tag <= slot_entry[write_head];
            stage_lba <= slot_lba[write_head];
            stage_entry <= {slot_upper[write_head], slot_new[write_head]};
        end
    end
end

always @(posedge core_clk) begin
    if (core_rst | run_start) begin
        write_in_ptr <= 2'd0;
        write_out_ptr <= 2'd0;
        write_count <= 3'd0;
        for (k = 0; k < 4; k = k + 1) begin
            write_slot[k] <= 2'd0;
        end
    end else begin
        if (write_push) begin
            write_slot[write_in_ptr] <= check_slot;
            write_in_ptr <= write_in_ptr + 2'd1;
        end
        if (write_pop) begin
            write_out_ptr <= write_out_ptr + 2'd1;
        end
        write_count <= write_count + {2'd0, write_push} - {2'd0, write_pop};
    end
end

// retire: one entry per cycle, with its event record when it has one
reg [5:0] retire_want;
reg [5:0] retire_event;
reg [5:0] retire_grant;
reg [7:0] grant_entry;
reg [63:0] grant_record;
reg grant_has_event;
reg [3:0] grant_count;
wire event_free;

assign event_free = ~evt_valid | evt_ready;

always @* begin
    for (k = 0; k < 4; k = k + 1) begin
        retire_want[k] = (slot_phase[k] == SLOT_DONE) | (slot_phase[k] == SLOT_SUPERSEDED) | (slot_phase[k] == SLOT_DROP);
        retire_event[k] = ((slot_phase[k] == SLOT_DONE) & log_done) | (slot_phase[k] == SLOT_SUPERSEDED);
    end
    retire_want[4] = head_valid & ((head_kind != KIND_UPDATE) | run_aborting);
    retire_event[4] = head_valid & (head_kind != KIND_UPDATE);
    retire_want[5] = (pg_state == PG_RETIRE);
    retire_event[5] = 1'b0;

    retire_grant = 6'd0;
    for (k = 5; k >= 0; k = k - 1) begin
        if (retire_want[k] & (~retire_event[k] | event_free)) begin
            retire_grant = 6'd0;
            retire_grant[k] = 1'b1;
        end
    end

    grant_entry = 8'd0;
    grant_record = 64'd0;
    grant_has_event = 1'b0;
    grant_count = 4'd0;
    for (k = 0; k < 4; k = k + 1) begin
        if (retire_grant[k]) begin
            grant_entry = slot_entry[k];
            grant_has_event = retire_event[k];
            grant_record = {(slot_phase[k] == SLOT_DONE) ? EVENT_DONE : EVENT_SUPERSEDED, 12'd0, slot_entry[k], slot_old[k]};
            grant_count[0] = (slot_phase[k] == SLOT_DONE);
            grant_count[1] = (slot_phase[k] == SLOT_SUPERSEDED);
        end
    end
    if (retire_grant[4]) begin
        grant_entry = head_entry;
        grant_has_event = retire_event[4];
        grant_record = {head_kind, 12'd0, head_entry, head_old};
        grant_count[2] = (head_kind == KIND_LOST);
        grant_count[3] = (head_kind == KIND_PROGRAM);
    end
    if (retire_grant[5]) begin
        grant_entry = pg_entry;
    end
end

assign head_taken = retire_grant[4] | slot_load;
assign pg_retire_grant = retire_grant[5];

always @(posedge core_clk) begin
    if (core_rst) begin
        retire_valid <= 1'b0;
        retire_entry <= 8'd0;
        evt_valid <= 1'b0;
        evt_record <= 64'd0;
    end else begin
        retire_valid <= |retire_grant;
        retire_entry <= grant_entry;
        if (grant_has_event) begin
            evt_valid <= 1'b1;
            evt_record <= grant_record;
        end else if (evt_ready) begin
            evt_valid <= 1'b0;
            evt_record <= 64'd0;
        end
    end
end

// counters: done, superseded, unrecoverable, program failed, rebuilds started
// each counter is two 16-bit halves; the carry into the upper half is known
// a cycle ahead, so no 32-bit carry chain is needed
reg [15:0] count_low [0:4];
reg [15:0] count_high [0:4];
reg [4:0] count_full;
reg [4:0] count_step;

always @(posedge core_clk) begin
    if (core_rst | run_start) begin
        count_step <= 5'd0;
        count_full <= 5'd0;
        for (k = 0; k < 5; k = k + 1) begin
            count_low[k] <= 16'd0;
            count_high[k] <= 16'd0;
        end
    end else begin
        count_step <= {rbq_valid & rbq_ready, grant_count[3:0]};
        for (k = 0; k < 5; k = k + 1) begin
            if (count_step[k]) begin
                count_low[k] <= count_low[k] + 16'd1;
                count_full[k] <= (count_low[k] == 16'hfffe);
                if (count_full[k]) begin
                    count_high[k] <= count_high[k] + 16'd1;
                end
            end
        end
    end
end

genvar c;
generate
    for (c = 0; c < 5; c = c + 1) begin : g_counter
        assign counters[32*c +: 32] = {count_high[c], count_low[c]};
    end
endgenerate

// slot records
always @(posedge core_clk) begin
    if (slot_load) begin
        slot_entry[alloc_ptr] <= head_entry;
        slot_lba[alloc_ptr] <= head_lba;
        slot_old[alloc_ptr] <= head_old;
        slot_new[alloc_ptr] <= head_new;
    end
    if (check_here) begin
        slot_upper[response_ptr] <= response_entry[95:40];
    end
end

// slot state
always @(posedge core_clk) begin
    if (core_rst) begin
        alloc_ptr <= 2'd0;
        read_ptr <= 2'd0;
        response_ptr <= 2'd0;
        hit_read_entry <= 8'd0;
        hit_stage <= 4'd0;
        hit_slot1 <= 2'd0;
        hit_slot2 <= 2'd0;
        hit_slot3 <= 2'd0;
        hit_slot4 <= 2'd0;
        for (k = 0; k < 4; k = k + 1) begin
            slot_phase[k] <= SLOT_FREE;
            slot_hit[k] <= 1'b0;
            slot_hit_valid[k] <= 1'b0;
            slot_cancel[k] <= 1'b0;
        end
    end else begin
        if (run_start) begin
            alloc_ptr <= 2'd0;
            read_ptr <= 2'd0;
            response_ptr <= 2'd0;
        end else begin
            if (slot_load) begin
                alloc_ptr <= alloc_ptr + 2'd1;
            end
            if (request_from_read) begin
                read_ptr <= read_ptr + 2'd1;
            end
            if (check_here) begin
                response_ptr <= response_ptr + 2'd1;
            end
        end

        // hit flag read, three stages in the window
        hit_stage <= {hit_stage[2:0], slot_load};
        hit_slot1 <= alloc_ptr;
        hit_slot2 <= hit_slot1;
        hit_slot3 <= hit_slot2;
        hit_slot4 <= hit_slot3;
        if (slot_load) begin
            hit_read_entry <= head_entry;
        end
        if (hit_stage[3]) begin
            slot_hit[hit_slot4] <= hit_read_data;
            slot_hit_valid[hit_slot4] <= 1'b1;
        end

        for (k = 0; k < 4; k = k + 1) begin
            if (slot_match[k]) begin
                slot_cancel[k] <= 1'b1;
            end
        end

        if (slot_load) begin
            slot_phase[alloc_ptr] <= SLOT_READ;
            slot_hit[alloc_ptr] <= 1'b0;
            slot_hit_valid[alloc_ptr] <= 1'b0;
            slot_cancel[alloc_ptr] <= 1'b0;
        end

        // a read not yet presented is dropped by an abort
        if (run_aborting) begin
            for (k = 0; k < 4; k = k + 1) begin
                if (slot_phase[k] == SLOT_READ) begin
                    slot_phase[k] <= SLOT_DROP;
                end
            end
        end

        if (request_from_read) begin
            slot_phase[read_ptr] <= SLOT_REQUEST;
        end

        if (outcome_accepted) begin
            slot_phase[outcome_slot] <= outcome_write ? SLOT_DONE : SLOT_WAIT;
        end else if (outcome_withdrawn) begin
            slot_phase[outcome_slot] <= run_aborting ? SLOT_DROP : SLOT_SUPERSEDED;
        end

        if (stage_valid & (run_aborting | stage_match)) begin
            slot_phase[stage_slot] <= run_aborting ? SLOT_DROP : SLOT_SUPERSEDED;
        end

        if (drop_valid) begin
            slot_phase[drop_slot] <= drop_aborting ? SLOT_DROP : SLOT_SUPERSEDED;
        end

        if (check_valid) begin
            if (run_aborting) begin
                slot_phase[check_slot] <= SLOT_DROP;
            end else if (check_pass) begin
                slot_phase[check_slot] <= SLOT_WRITE;
            end else begin
                slot_phase[check_slot] <= SLOT_SUPERSEDED;
            end
        end

        for (k = 0; k < 4; k = k + 1) begin
            if (retire_grant[k]) begin
                slot_phase[k] <= SLOT_FREE;
            end
        end
    end
end

endmodule
