module dre_window #(
    parameter WINDOW_DEPTH = 160
) (
    input wire core_clk,
    input wire core_rst,
    input wire scan_mode,
    input wire run_aborting,

    input wire snp_valid,
    input wire [35:0] snp_lba,

    output reg free_valid,
    output reg [7:0] free_entry,
    output reg all_free,
    input wire alloc_valid,
    input wire [7:0] alloc_entry,
    input wire cancel_valid,
    input wire [7:0] cancel_entry,

    input wire ing_done_valid,
    input wire [7:0] ing_done_entry,
    input wire ing_done_ok,
    input wire [35:0] ing_done_lba,
    input wire rb_done_valid,
    input wire [7:0] rb_done_entry,
    input wire rb_done_ok,
    input wire [35:0] rb_done_lba,
    input wire rbq_valid,
    input wire rbq_ready,
    input wire [7:0] rbq_entry,
    input wire eg_start_valid,
    input wire [7:0] eg_start_entry,
    input wire eg_drop_valid,
    input wire [7:0] eg_drop_entry,
    output reg spare_release,

    input wire retire_valid,
    input wire [7:0] retire_entry,
    input wire [7:0] lba_read_entry,
    output reg [35:0] lba_read_data,
    input wire [7:0] hit_read_entry,
    output reg hit_read_data
);

localparam GROUPS = (WINDOW_DEPTH + 31) / 32;
localparam SLOTS = GROUPS * 32;
localparam COPIES = (WINDOW_DEPTH + 15) / 16;

localparam [2:0] FREE = 3'd0;
localparam [2:0] READ = 3'd1;
localparam [2:0] REBUILD_WAIT = 3'd2;
localparam [2:0] REBUILD = 3'd3;
localparam [2:0] STAGED = 3'd4;
localparam [2:0] SENT = 3'd5;
localparam [2:0] FAILED = 3'd6;

// snoop port registers
// Every 16 entries have their own copy of the port register, so that one
// copy drives 16 comparators and the compare still fits in the cycle.
reg [COPIES-1:0] snoop_valid;
reg [36*COPIES-1:0] snoop_lba;

always @(posedge core_clk) begin
    if (core_rst) begin
        snoop_valid <= {COPIES{1'b0}};
    end else begin
        snoop_valid <= {COPIES{snp_valid}};
    end
end

always @(posedge core_clk) begin
    snoop_lba <= {COPIES{snp_lba}};
end

// lba write port
// a rebuilt lba and a clean primary's lba can finish in the same cycle. The
// rebuilt one is written first and the primary waits one cycle in the hold
// register, which is early enough because egress starts several cycles later.
reg write_valid;
reg [7:0] write_entry;
reg [35:0] write_lba;
reg hold_valid;
reg [7:0] hold_entry;
reg [35:0] hold_lba;
wire rebuilt_ok;
wire primary_ok;

assign rebuilt_ok = rb_done_valid & rb_done_ok;
assign primary_ok = ing_done_valid & ing_done_ok & ~run_aborting;

always @(posedge core_clk) begin
    if (core_rst) begin
        write_valid <= 1'b0;
        hold_valid <= 1'b0;
    end else begin
        write_valid <= rebuilt_ok | hold_valid | primary_ok;
        if (primary_ok & (rebuilt_ok | hold_valid)) begin
            hold_valid <= 1'b1;
        end else if (~rebuilt_ok) begin
            hold_valid <= 1'b0;
        end
    end
end

always @(posedge core_clk) begin
    if (rebuilt_ok) begin
        write_entry <= rb_done_entry;
        write_lba <= rb_done_lba;
    end else if (hold_valid) begin
        write_entry <= hold_entry;
        write_lba <= hold_lba;
    end else if (primary_ok) begin
        write_entry <= ing_done_entry;
        write_lba <= ing_done_lba;
    end
    if (primary_ok & (rebuilt_ok | hold_valid)) begin
        hold_entry <= ing_done_entry;
        hold_lba <= ing_done_lba;
    end
end

always @(posedge core_clk) begin
    if (core_rst) begin
        spare_release <= 1'b0;
    end else begin
        spare_release <= rb_done_valid & ~rb_done_ok & ~run_aborting;
    end
end

// datapath events, registered here before they fan out to every entry.
// the conditions are taken with run_aborting of the event's own cycle.
reg drop_valid;
reg [7:0] drop_entry;
reg start_valid;
reg [7:0] start_entry;
reg lost_valid;
reg lost_free;
reg [7:0] lost_entry;
reg taken_valid;
reg [7:0] taken_entry;
reg done_free;
reg done_failed;
reg [7:0] done_entry;

always @(posedge core_clk) begin
    if (core_rst) begin
        drop_valid <= 1'b0;
        start_valid <= 1'b0;
        lost_valid <= 1'b0;
        taken_valid <= 1'b0;
        done_free <= 1'b0;
        done_failed <= 1'b0;
    end else begin
        drop_valid <= eg_drop_valid;
        start_valid <= eg_start_valid;
        lost_valid <= rb_done_valid & ~rb_done_ok;
        taken_valid <= rbq_valid & rbq_ready;
        done_free <= ing_done_valid & run_aborting;
        done_failed <= ing_done_valid & ~ing_done_ok;
    end
end

always @(posedge core_clk) begin
    drop_entry <= eg_drop_entry;
    start_entry <= eg_start_entry;
    lost_free <= run_aborting;
    lost_entry <= rb_done_entry;
    taken_entry <= rbq_entry;
    done_entry <= ing_done_entry;
end

// entries
wire [SLOTS-1:0] entry_free;
wire [SLOTS-1:0] entry_idle;
wire [36*SLOTS-1:0] entry_lba;
wire [SLOTS-1:0] entry_hit;

genvar i;
generate
    for (i = 0; i < SLOTS; i = i + 1) begin : g_entry
        if (i < WINDOW_DEPTH) begin : g_used
            reg [2:0] state;
            reg lba_valid;
            reg hit;
            reg [2:0] state_next;
            reg [35:0] lba;
            wire gated_clk;
            wire write_here;
            wire alloc_here;
            wire match;

            assign write_here = write_valid & (write_entry == i);
            assign alloc_here = alloc_valid & (alloc_entry == i);
            assign match = snoop_valid[i / 16] & lba_valid & (lba == snoop_lba[36*(i / 16) +: 36]);

            always @* begin
                state_next = state;
                if (retire_valid & (retire_entry == i)) begin
                    state_next = FREE;
                end else if (drop_valid & (drop_entry == i)) begin
                    state_next = FREE;
                end else if (start_valid & (start_entry == i)) begin
                    state_next = SENT;
                end else if (lost_valid & (lost_entry == i)) begin
                    state_next = lost_free ? FREE : FAILED;
                end else if (write_here & ((state == READ) | (state == REBUILD))) begin
                    state_next = STAGED;
                end else if (taken_valid & (taken_entry == i)) begin
                    state_next = REBUILD;
                end else if (done_free & (done_entry == i)) begin
                    state_next = FREE;
                end else if (done_failed & (done_entry == i)) begin
                    state_next = REBUILD_WAIT;
                end else if (cancel_valid & (cancel_entry == i)) begin
                    state_next = FREE;
                end else if (alloc_here) begin
                    state_next = READ;
                end else if (run_aborting & (state == REBUILD_WAIT)) begin
                    state_next = FREE;
                end
            end

            always @(posedge core_clk) begin
                if (core_rst) begin
                    state <= FREE;
                    lba_valid <= 1'b0;
                    hit <= 1'b0;
                end else begin
                    state <= state_next;
                    if (alloc_here) begin
                        lba_valid <= 1'b0;
                    end else if (write_here) begin
                        lba_valid <= 1'b1;
                    end
                    if (alloc_here | write_here) begin
                        hit <= 1'b0;
                    end else if (match) begin
                        hit <= 1'b1;
                    end
                end
            end

            // the lba is clocked only when it is written
            dre_clock_gate u_gate (
                .clk(core_clk),
                .enable(write_here),
                .test_enable(scan_mode),
                .reset(core_rst),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                lba <= write_lba;
            end

            assign entry_free[i] = (state == FREE);
            assign entry_idle[i] = (state == FREE);
            assign entry_lba[36*i +: 36] = lba;
            assign entry_hit[i] = hit;
        end else begin : g_unused
            assign entry_free[i] = 1'b0;
            assign entry_idle[i] = 1'b1;
            assign entry_lba[36*i +: 36] = 36'd0;
            assign entry_hit[i] = 1'b0;
        end
    end
endgenerate

// free list, first stage per group of 32
reg [GROUPS-1:0] group_found;
reg [5*GROUPS-1:0] group_index;
reg [GROUPS-1:0] group_all_free;
reg alloc_previous;
wire [GROUPS-1:0] group_found_next;
wire [6*GROUPS-1:0] group_index_next;

genvar g;
generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_free
        dre_find_first #(
            .WIDTH(32)
        ) u_first (
            .bits(entry_free[32*g +: 32]),
            .found(group_found_next[g]),
            .index(group_index_next[6*g +: 6])
        );
    end
endgenerate

integer k;

always @(posedge core_clk) begin
    if (core_rst) begin
        group_found <= {GROUPS{1'b0}};
        group_index <= {(5*GROUPS){1'b0}};
        group_all_free <= {GROUPS{1'b0}};
    end else begin
        group_found <= group_found_next;
        for (k = 0; k < GROUPS; k = k + 1) begin
            group_index[5*k +: 5] <= group_index_next[6*k +: 5];
        end
        for (k = 0; k < GROUPS; k = k + 1) begin
            group_all_free[k] <= &entry_idle[32*k +: 32];
        end
    end
end

// free list, second stage
// the candidate is two stages behind the entry states, so it is hidden for
// the two cycles after an allocation to avoid offering the same entry twice.
wire group_any;
wire [5:0] group_index_any;
wire [2:0] group_select;
wire [5*8-1:0] group_index_table;

dre_find_first #(
    .WIDTH(GROUPS)
) u_group_first (
    .bits(group_found),
    .found(group_any),
    .index(group_index_any)
);

assign group_select = group_index_any[2:0];
assign group_index_table = {{(5*(8-GROUPS)){1'b0}}, group_index};

always @(posedge core_clk) begin
    if (core_rst) begin
        free_valid <= 1'b0;
        free_entry <= 8'd0;
        all_free <= 1'b0;
        alloc_previous <= 1'b0;
    end else begin
        alloc_previous <= alloc_valid;
        free_valid <= group_any & ~alloc_valid & ~alloc_previous;
        free_entry <= {group_select, group_index_table[5*group_select +: 5]};
        all_free <= &group_all_free;
    end
end

// lba and hit read ports, three stages each
// the entry index is first copied once for every group of 32 entries, so
// that each copy drives the select of its own group only
reg [5*GROUPS-1:0] lba_select;
reg [5*GROUPS-1:0] hit_select;
reg [2:0] lba_group_select;
reg [2:0] hit_group_select;
reg [36*GROUPS-1:0] lba_stage;
reg [GROUPS-1:0] hit_stage;
reg [2:0] lba_group;
reg [2:0] hit_group;

always @(posedge core_clk) begin
    lba_select <= {GROUPS{lba_read_entry[4:0]}};
    hit_select <= {GROUPS{hit_read_entry[4:0]}};
    lba_group_select <= lba_read_entry[7:5];
    hit_group_select <= hit_read_entry[7:5];

    for (k = 0; k < GROUPS; k = k + 1) begin
        lba_stage[36*k +: 36] <= entry_lba[36*(32*k + {27'd0, lba_select[5*k +: 5]}) +: 36];
        hit_stage[k] <= entry_hit[32*k + {27'd0, hit_select[5*k +: 5]}];
    end
    lba_group <= lba_group_select;
    hit_group <= hit_group_select;

    lba_read_data <= 36'd0;
    hit_read_data <= 1'b0;
    for (k = 0; k < GROUPS; k = k + 1) begin
        if ({29'd0, lba_group} == k) begin
            lba_read_data <= lba_stage[36*k +: 36];
        end
        if ({29'd0, hit_group} == k) begin
            hit_read_data <= hit_stage[k];
        end
    end
end

endmodule
