module dre_cdc_event (
    input wire core_clk,
    input wire core_rst,
    input wire core_block,
    input wire core_clear,
    input wire evt_valid,
    input wire [63:0] evt_record,
    output reg evt_ready,

    input wire apb_clk,
    input wire apb_block,
    input wire apb_clear,
    input wire pop,
    output wire [4:0] apb_level,
    output wire [63:0] apb_head
);

reg [63:0] storage [0:15];
reg [4:0] write_binary;
reg [4:0] write_gray;
wire [4:0] read_gray_seen;
wire [4:0] read_binary_seen;
wire push;
wire [4:0] write_binary_next;
wire [4:0] count_next;

reg [4:0] read_binary;
reg [4:0] read_gray;
wire [4:0] write_gray_seen;
wire [4:0] write_binary_seen;
wire [4:0] level;

// core side
dre_sync #(.WIDTH(5)) u_sync_read_gray (
    .clk(core_clk),
    .d(read_gray),
    .q(read_gray_seen)
);

assign read_binary_seen[4] = read_gray_seen[4];
assign read_binary_seen[3] = read_binary_seen[4] ^ read_gray_seen[3];
assign read_binary_seen[2] = read_binary_seen[3] ^ read_gray_seen[2];
assign read_binary_seen[1] = read_binary_seen[2] ^ read_gray_seen[1];
assign read_binary_seen[0] = read_binary_seen[1] ^ read_gray_seen[0];

// a record offered while blocked is dropped, so a drain after an apb reset can end
assign push = evt_valid & evt_ready & ~core_block;
assign write_binary_next = write_binary + {4'd0, push};
assign count_next = write_binary_next - read_binary_seen;

always @(posedge core_clk) begin
    if (push) begin
        storage[write_binary[3:0]] <= evt_record;
    end
end

always @(posedge core_clk) begin
    if (core_clear) begin
        write_binary <= 5'd0;
        write_gray <= 5'd0;
    end else begin
        write_binary <= write_binary_next;
        write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
end

always @(posedge core_clk) begin
    if (core_rst) begin
        evt_ready <= 1'b0;
    end else if (core_block) begin
        evt_ready <= 1'b1;
    end else begin
        evt_ready <= (count_next != 5'd16);
    end
end

// apb side
dre_sync #(.WIDTH(5)) u_sync_write_gray (
    .clk(apb_clk),
    .d(write_gray),
    .q(write_gray_seen)
);

assign write_binary_seen[4] = write_gray_seen[4];
assign write_binary_seen[3] = write_binary_seen[4] ^ write_gray_seen[3];
assign write_binary_seen[2] = write_binary_seen[3] ^ write_gray_seen[2];
assign write_binary_seen[1] = write_binary_seen[2] ^ write_gray_seen[1];
assign write_binary_seen[0] = write_binary_seen[1] ^ write_gray_seen[0];

assign level = write_binary_seen - read_binary;
assign apb_level = apb_block ? 5'd0 : level;
assign apb_head = (apb_level == 5'd0) ? 64'd0 : storage[read_binary[3:0]];

always @(posedge apb_clk) begin
    if (apb_clear) begin
        read_binary <= 5'd0;
        read_gray <= 5'd0;
    end else if (pop) begin
        read_binary <= read_binary + 5'd1;
        read_gray <= (read_binary + 5'd1) ^ ((read_binary + 5'd1) >> 1);
    end
end

endmodule
