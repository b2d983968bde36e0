module dre_cdc_control (
    input wire apb_clk,
    input wire apb_block,
    input wire apb_clear,
    input wire start_request,
    input wire abort_request,
    input wire [5:0] apb_run_blocks,
    input wire [7:0] apb_retire_die,
    input wire apb_log_done,
    input wire [16*8-1:0] apb_stripe_die,
    input wire [32*21-1:0] apb_block_table,
    output wire start_busy,

    input wire core_clk,
    input wire core_rst,
    input wire core_block,
    input wire core_clear,
    input wire core_apb_in_reset,
    input wire stat_busy,
    input wire stat_run_end,
    output reg start_pulse,
    output reg abort_pulse,
    output reg [5:0] cfg_run_blocks,
    output reg [7:0] cfg_retire_die,
    output reg cfg_log_done,
    output reg [16*8-1:0] cfg_stripe_die,
    output reg [32*21-1:0] cfg_block_table
);

reg start_toggle;
reg abort_toggle;
reg start_acknowledge_hold;
wire start_acknowledge_seen;
wire start_pending;

reg start_seen;
reg abort_seen;
reg start_acknowledge;
reg start_waiting;
reg apb_reset_seen_last;
wire start_toggle_seen;
wire abort_toggle_seen;
wire start_event;
wire abort_event;

// apb side
always @(posedge apb_clk) begin
    if (apb_clear) begin
        start_toggle <= 1'b0;
        abort_toggle <= 1'b0;
    end else begin
        if (start_request) begin
            start_toggle <= ~start_toggle;
        end
        if (abort_request) begin
            abort_toggle <= ~abort_toggle;
        end
    end
end

dre_sync u_sync_start_acknowledge (
    .clk(apb_clk),
    .d(start_acknowledge),
    .q(start_acknowledge_seen)
);

assign start_pending = start_toggle ^ start_acknowledge_seen;

// stay busy one more cycle because stat_busy may resolve one cycle after the acknowledge
always @(posedge apb_clk) begin
    if (apb_clear) begin
        start_acknowledge_hold <= 1'b0;
    end else begin
        start_acknowledge_hold <= start_pending;
    end
end

assign start_busy = ~apb_block & (start_pending | start_acknowledge_hold);

// core side
dre_sync u_sync_start_toggle (
    .clk(core_clk),
    .d(start_toggle),
    .q(start_toggle_seen)
);

dre_sync u_sync_abort_toggle (
    .clk(core_clk),
    .d(abort_toggle),
    .q(abort_toggle_seen)
);

assign start_event = ~core_block & (start_toggle_seen ^ start_seen);
assign abort_event = ~core_block & (abort_toggle_seen ^ abort_seen);

always @(posedge core_clk) begin
    if (core_clear) begin
        start_seen <= 1'b0;
        abort_seen <= 1'b0;
        start_acknowledge <= 1'b0;
        start_waiting <= 1'b0;
    end else begin
        if (start_event) begin
            start_seen <= start_toggle_seen;
            start_waiting <= 1'b1;
        end else if (start_waiting & (stat_busy | stat_run_end)) begin
            start_acknowledge <= start_seen;
            start_waiting <= 1'b0;
        end
        if (abort_event) begin
            abort_seen <= abort_toggle_seen;
        end
    end
end

always @(posedge core_clk) begin
    apb_reset_seen_last <= core_apb_in_reset;
end

// an apb reset alone aborts the run
always @(posedge core_clk) begin
    if (core_rst) begin
        start_pulse <= 1'b0;
        abort_pulse <= 1'b0;
    end else begin
        start_pulse <= start_event;
        abort_pulse <= abort_event | (core_apb_in_reset & ~apb_reset_seen_last);
    end
end

// snapshot: the apb registers cannot change within two apb_clk cycles of the start write
always @(posedge core_clk) begin
    if (start_event) begin
        cfg_run_blocks <= apb_run_blocks;
        cfg_retire_die <= apb_retire_die;
        cfg_log_done <= apb_log_done;
        cfg_stripe_die <= apb_stripe_die;
        cfg_block_table <= apb_block_table;
    end
end

endmodule
