module dre_cdc_reset_side (
    input wire clk,
    input wire rst,
    input wire other_rst,
    input wire other_request,
    input wire other_acknowledge,
    output reg request,
    output reg acknowledge,
    output wire block,
    output wire clear,
    output wire other_in_reset
);

localparam IDLE = 2'd0;
localparam WAIT = 2'd1;
localparam HOLD = 2'd2;
localparam RELEASE = 2'd3;

wire other_rst_seen;
wire other_request_seen;
wire other_acknowledge_seen;
reg [1:0] state;
reg [1:0] state_next;

dre_sync u_sync_other_rst (
    .clk(clk),
    .d(other_rst),
    .q(other_rst_seen)
);

dre_sync u_sync_other_request (
    .clk(clk),
    .d(other_request),
    .q(other_request_seen)
);

dre_sync u_sync_other_acknowledge (
    .clk(clk),
    .d(other_acknowledge),
    .q(other_acknowledge_seen)
);

// own reset: ask the other side to stop and clear, then clear this side
// with both domains in reset the exchange is skipped, which also starts the handshake from power-up
always @(*) begin
    state_next = state;
    if (rst & other_rst_seen) begin
        state_next = HOLD;
    end else begin
        case (state)
            IDLE: begin
                if (rst & ~other_acknowledge_seen) begin
                    state_next = WAIT;
                end
            end
            WAIT: begin
                if (other_acknowledge_seen) begin
                    state_next = HOLD;
                end
            end
            HOLD: begin
                if (~rst) begin
                    state_next = RELEASE;
                end
            end
            default: begin
                if (~other_acknowledge_seen) begin
                    state_next = IDLE;
                end
            end
        endcase
    end
end

always @(posedge clk) begin
    state <= state_next;
    request <= (state_next == WAIT) | (state_next == HOLD);
end

// other side's reset: stop, clear this side, then acknowledge
always @(posedge clk) begin
    acknowledge <= other_request_seen;
end

assign block = rst | (state == WAIT) | other_request_seen;
assign clear = ((state == WAIT) & other_acknowledge_seen) | (state == HOLD) | other_request_seen;
assign other_in_reset = other_rst_seen | other_request_seen;

endmodule
