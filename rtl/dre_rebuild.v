module dre_rebuild (
    input wire clk,
    input wire core_rst,
    input wire [16*8-1:0] cfg_stripe_die,
    input wire [7:0] cfg_retire_die,
    input wire run_aborting,

    input wire rbq_valid,
    input wire [7:0] rbq_entry,
    input wire [39:0] rbq_src_ppa,
    output reg rbq_ready,

    output reg rb_rd_valid,
    output reg [39:0] rb_rd_ppa,
    output reg [8:0] rb_rd_tag,
    input wire rb_rd_ready,

    input wire mem_valid,
    input wire [1:0] mem_acc,
    input wire [7:0] mem_beat,
    input wire mem_fail,
    output wire [3:0] acc_first,
    output wire [3:0] acc_last,
    input wire check_valid,
    input wire [1:0] check_acc,
    input wire check_ok,
    input wire [4*36-1:0] acc_lba_all,

    output reg rb_done_valid,
    output reg [7:0] rb_done_entry,
    output reg rb_done_ok,
    output reg [35:0] rb_done_lba,
    output reg [39:0] rb_done_src_ppa,

    output wire stage_valid,
    output wire [1:0] stage_acc,
    output wire [4*8-1:0] acc_entry_all,
    input wire stage_take,
    input wire stage_drop,
    input wire acc_release_valid,
    input wire [1:0] acc_release_id,
    output wire rb_idle
);

localparam FREE = 2'd0;
localparam BUSY = 2'd1;
localparam REPORT = 2'd2;
localparam HELD = 2'd3;

localparam [4:0] STRIPE_MEMBERS = 5'd15;

reg [1:0] state_q [0:3];
reg [7:0] entry_q [0:3];
reg [39:0] src_q [0:3];
reg [4:0] issued_q [0:3];
reg [4:0] arrived_q [0:3];
reg [3:0] issue_done_q;
reg [3:0] fail_q;
reg [3:0] aborted_q;
reg [3:0] check_wait_q;
reg [3:0] check_pass_q;

reg job_active_q;
reg [1:0] job_acc_q;
reg [4:0] job_k_q;

reg [1:0] queue_q [0:3];
reg [2:0] queue_count_q;
reg push_wait_q;
reg [1:0] push_acc_q;
reg [1:0] report_acc_q;

wire take;
reg [1:0] free_first;
reg [1:0] free_acc;
wire free_any;
wire member_end;
wire rd_accept;
wire rd_advance;
wire [7:0] die_k;
wire [3:0] ended;
wire [3:0] report_pending;
reg [1:0] report_acc;
wire report_any;
wire report_ok;
wire push_now;
wire [1:0] push_index;

integer i;

// accumulator allocation, chosen a cycle ahead since takes are at least 17 cycles apart
always @(*) begin
    free_first = 2'd0;
    for (i = 3; i >= 0; i = i - 1) begin
        if (state_q[i] == FREE) begin
            free_first = i[1:0];
        end
    end
end

always @(posedge clk) begin
    free_acc <= free_first;
end

assign free_any = (state_q[0] == FREE) | (state_q[1] == FREE) | (state_q[2] == FREE) | (state_q[3] == FREE);
assign take = rbq_valid & rbq_ready;

always @(posedge clk) begin
    if (core_rst) begin
        rbq_ready <= 1'b0;
    end else begin
        rbq_ready <= ~run_aborting & ~take & ~job_active_q & free_any;
    end
end

// member reads, one stripe die after another in ascending k
assign die_k = cfg_stripe_die[8 * job_k_q[3:0] +: 8];
assign rd_accept = rb_rd_valid & rb_rd_ready;
assign rd_advance = ~rb_rd_valid | rb_rd_ready;

always @(posedge clk) begin
    if (core_rst) begin
        job_active_q <= 1'b0;
        job_k_q <= 5'd0;
        rb_rd_valid <= 1'b0;
        rb_rd_ppa <= 40'd0;
        rb_rd_tag <= 9'd0;
    end else if (take) begin
        job_active_q <= 1'b1;
        job_acc_q <= free_acc;
        job_k_q <= 5'd0;
    end else if (job_active_q & (run_aborting | (rd_advance & job_k_q[4]))) begin
        job_active_q <= 1'b0;
        rb_rd_valid <= 1'b0;
        rb_rd_ppa <= 40'd0;
        rb_rd_tag <= 9'd0;
    end else if (job_active_q & rd_advance) begin
        job_k_q <= job_k_q + 5'd1;
        if (die_k != cfg_retire_die) begin
            rb_rd_valid <= 1'b1;
            rb_rd_ppa <= {die_k, src_q[job_acc_q][31:0]};
            rb_rd_tag <= {7'b1000000, job_acc_q};
        end else begin
            rb_rd_valid <= 1'b0;
            rb_rd_ppa <= 40'd0;
            rb_rd_tag <= 9'd0;
        end
    end
end

// members arriving
assign member_end = mem_valid & (mem_beat == 8'd255);

genvar a;
generate
    for (a = 0; a < 4; a = a + 1) begin : acc
        wire own_end;
        wire job_stop;

        assign own_end = member_end & (mem_acc == a);
        assign job_stop = job_active_q & (job_acc_q == a) & (run_aborting | (rd_advance & job_k_q[4]));
        assign ended[a] = (state_q[a] == BUSY) & issue_done_q[a] & (arrived_q[a] == issued_q[a]) & ~check_wait_q[a];
        assign report_pending[a] = (state_q[a] == REPORT);
        assign acc_first[a] = (arrived_q[a] == 5'd0);
        assign acc_last[a] = (arrived_q[a] == STRIPE_MEMBERS - 5'd1);
        assign acc_entry_all[8 * a + 7:8 * a] = entry_q[a];

        always @(posedge clk) begin
            if (core_rst) begin
                state_q[a] <= FREE;
                issue_done_q[a] <= 1'b0;
                check_wait_q[a] <= 1'b0;
            end else begin
                if (take & (free_acc == a)) begin
                    state_q[a] <= BUSY;
                end else if (ended[a]) begin
                    state_q[a] <= REPORT;
                end else if (report_any & (report_acc == a)) begin
                    state_q[a] <= report_ok ? HELD : FREE;
                end else if (stage_take & stage_drop & (stage_acc == a)) begin
                    state_q[a] <= FREE;
                end else if (acc_release_valid & (acc_release_id == a)) begin
                    state_q[a] <= FREE;
                end

                if (take & (free_acc == a)) begin
                    issue_done_q[a] <= 1'b0;
                end else if (job_stop) begin
                    issue_done_q[a] <= 1'b1;
                end

                if (take & (free_acc == a)) begin
                    check_wait_q[a] <= 1'b0;
                end else if (own_end & (arrived_q[a] == STRIPE_MEMBERS - 5'd1)) begin
                    check_wait_q[a] <= 1'b1;
                end else if (check_valid & (check_acc == a)) begin
                    check_wait_q[a] <= 1'b0;
                end
            end
        end

        always @(posedge clk) begin
            if (take & (free_acc == a)) begin
                entry_q[a] <= rbq_entry;
                src_q[a] <= rbq_src_ppa;
                issued_q[a] <= 5'd0;
                arrived_q[a] <= 5'd0;
                fail_q[a] <= 1'b0;
                aborted_q[a] <= run_aborting;
                check_pass_q[a] <= 1'b0;
            end else begin
                if (rd_accept & (job_acc_q == a)) begin
                    issued_q[a] <= issued_q[a] + 5'd1;
                end
                if (own_end & (state_q[a] == BUSY)) begin
                    arrived_q[a] <= arrived_q[a] + 5'd1;
                    fail_q[a] <= fail_q[a] | mem_fail;
                end
                if (run_aborting & (state_q[a] == BUSY)) begin
                    aborted_q[a] <= 1'b1;
                end
                if (check_valid & (check_acc == a)) begin
                    check_pass_q[a] <= check_ok;
                end
            end
        end
    end
endgenerate

// completion reports, lowest accumulator first
always @(*) begin
    report_acc = 2'd0;
    for (i = 3; i >= 0; i = i - 1) begin
        if (report_pending[i]) begin
            report_acc = i[1:0];
        end
    end
end

assign report_any = |report_pending;
assign report_ok = check_pass_q[report_acc] & ~fail_q[report_acc] & ~aborted_q[report_acc] & (issued_q[report_acc] == STRIPE_MEMBERS);

always @(posedge clk) begin
    if (core_rst) begin
        rb_done_valid <= 1'b0;
    end else begin
        rb_done_valid <= report_any;
    end
end

always @(posedge clk) begin
    if (report_any) begin
        rb_done_entry <= entry_q[report_acc];
        rb_done_ok <= report_ok;
        rb_done_lba <= acc_lba_all[36 * report_acc +: 36];
        rb_done_src_ppa <= src_q[report_acc];
    end
end

// rebuilt sectors wait in the order their rebuilds ended; the queue entry appears two
// cycles after rb_done so that the window has taken the rebuilt LBA first
always @(posedge clk) begin
    if (core_rst) begin
        push_wait_q <= 1'b0;
    end else begin
        push_wait_q <= rb_done_valid & rb_done_ok;
    end
end

always @(posedge clk) begin
    if (report_any) begin
        report_acc_q <= report_acc;
    end
    if (rb_done_valid) begin
        push_acc_q <= report_acc_q;
    end
end

assign push_now = push_wait_q;
assign push_index = queue_count_q[1:0] - {1'b0, stage_take};
assign stage_valid = (queue_count_q != 3'd0);
assign stage_acc = queue_q[0];

always @(posedge clk) begin
    if (core_rst) begin
        queue_count_q <= 3'd0;
    end else begin
        queue_count_q <= queue_count_q + {2'd0, push_now} - {2'd0, stage_take};
    end
end

always @(posedge clk) begin
    if (stage_take) begin
        queue_q[0] <= queue_q[1];
        queue_q[1] <= queue_q[2];
        queue_q[2] <= queue_q[3];
    end
    if (push_now) begin
        queue_q[push_index] <= push_acc_q;
    end
end

assign rb_idle = (state_q[0] == FREE) & (state_q[1] == FREE) & (state_q[2] == FREE) & (state_q[3] == FREE) & ~job_active_q & ~rb_done_valid & ~push_wait_q;

endmodule
