module dre_cdc_access (
    input wire apb_clk,
    input wire apb_block,
    input wire apb_clear,
    input wire access_request,
    input wire access_write,
    input wire [11:0] access_address,
    input wire [63:0] access_wdata,
    output wire access_busy,
    output wire access_done,
    output wire [63:0] access_rdata,

    input wire core_clk,
    input wire core_rst,
    input wire core_block,
    input wire core_clear,
    output reg acc_req,
    output reg acc_write,
    output reg [11:0] acc_addr,
    output reg [63:0] acc_wdata,
    input wire acc_ack,
    input wire [63:0] acc_rdata
);

reg request_toggle;
reg busy_last;
wire acknowledge_seen;
wire busy;

reg request_seen;
reg acknowledge_toggle;
reg active;
reg [63:0] read_hold;
wire request_toggle_seen;
wire request_event;

// apb side, address and data registers stay unchanged while busy
always @(posedge apb_clk) begin
    if (apb_clear) begin
        request_toggle <= 1'b0;
        busy_last <= 1'b0;
    end else begin
        if (access_request) begin
            request_toggle <= ~request_toggle;
        end
        busy_last <= busy;
    end
end

dre_sync u_sync_acknowledge (
    .clk(apb_clk),
    .d(acknowledge_toggle),
    .q(acknowledge_seen)
);

assign busy = ~apb_block & (request_toggle ^ acknowledge_seen);
assign access_busy = busy;
assign access_done = busy_last & ~busy & ~apb_block;
assign access_rdata = read_hold;

// core side, one access at a time between scanner reads
dre_sync u_sync_request (
    .clk(core_clk),
    .d(request_toggle),
    .q(request_toggle_seen)
);

assign request_event = ~core_block & ~active & (request_toggle_seen ^ request_seen);

always @(posedge core_clk) begin
    if (core_clear) begin
        request_seen <= 1'b0;
        acknowledge_toggle <= 1'b0;
        active <= 1'b0;
    end else if (request_event) begin
        request_seen <= request_toggle_seen;
        active <= 1'b1;
    end else if (active & acc_ack) begin
        acknowledge_toggle <= request_seen;
        active <= 1'b0;
    end
end

always @(posedge core_clk) begin
    if (core_rst | core_block) begin
        acc_req <= 1'b0;
    end else begin
        acc_req <= request_event;
    end
end

always @(posedge core_clk) begin
    if (request_event) begin
        acc_write <= access_write;
        acc_addr <= access_address;
        acc_wdata <= access_wdata;
    end
end

always @(posedge core_clk) begin
    if (active & acc_ack) begin
        read_hold <= acc_rdata;
    end
end

endmodule
