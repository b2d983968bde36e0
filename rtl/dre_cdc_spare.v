module dre_cdc_spare (
    input wire apb_clk,
    input wire apb_block,
    input wire apb_clear,
    input wire push,
    input wire [28:0] push_block,
    output wire [3:0] apb_level,

    input wire core_clk,
    input wire core_block,
    input wire core_clear,
    input wire spare_pop,
    output reg spare_valid,
    output reg [28:0] spare_block
);

reg [28:0] storage [0:7];
reg [3:0] write_binary;
reg [3:0] write_gray;
wire [3:0] read_gray_seen;
wire [3:0] read_binary_seen;
wire [3:0] level;

reg [3:0] read_binary;
reg [3:0] read_gray;
wire [3:0] write_gray_seen;
wire [3:0] write_binary_seen;
wire pop_taken;
wire [3:0] read_binary_next;
wire not_empty_next;

// apb side, writes one word then moves the gray pointer
always @(posedge apb_clk) begin
    if (push & ~apb_clear) begin
        storage[write_binary[2:0]] <= push_block;
    end
end

always @(posedge apb_clk) begin
    if (apb_clear) begin
        write_binary <= 4'd0;
        write_gray <= 4'd0;
    end else if (push) begin
        write_binary <= write_binary + 4'd1;
        write_gray <= (write_binary + 4'd1) ^ ((write_binary + 4'd1) >> 1);
    end
end

dre_sync #(.WIDTH(4)) u_sync_read_gray (
    .clk(apb_clk),
    .d(read_gray),
    .q(read_gray_seen)
);

assign read_binary_seen[3] = read_gray_seen[3];
assign read_binary_seen[2] = read_binary_seen[3] ^ read_gray_seen[2];
assign read_binary_seen[1] = read_binary_seen[2] ^ read_gray_seen[1];
assign read_binary_seen[0] = read_binary_seen[1] ^ read_gray_seen[0];

assign level = write_binary - read_binary_seen;
assign apb_level = apb_block ? 4'd0 : level;

// core side, registered head of the fifo
dre_sync #(.WIDTH(4)) u_sync_write_gray (
    .clk(core_clk),
    .d(write_gray),
    .q(write_gray_seen)
);

assign write_binary_seen[3] = write_gray_seen[3];
assign write_binary_seen[2] = write_binary_seen[3] ^ write_gray_seen[2];
assign write_binary_seen[1] = write_binary_seen[2] ^ write_gray_seen[1];
assign write_binary_seen[0] = write_binary_seen[1] ^ write_gray_seen[0];

assign pop_taken = spare_pop & spare_valid;
assign read_binary_next = read_binary + {3'd0, pop_taken};
assign not_empty_next = ~core_block & (read_binary_next != write_binary_seen);

always @(posedge core_clk) begin
    if (core_clear) begin
        read_binary <= 4'd0;
        read_gray <= 4'd0;
    end else begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
end

always @(posedge core_clk) begin
    spare_valid <= not_empty_next;
    if (not_empty_next) begin
        spare_block <= storage[read_binary_next[2:0]];
    end else begin
        spare_block <= 29'd0;
    end
end

endmodule
