module dre_ingress (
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

    output wire pb_wr_valid,
    output wire [2:0] pb_wr_bank,
    output wire [7:0] pb_wr_addr,
    output wire [127:0] pb_wr_data,

    output wire mem_valid,
    output wire [1:0] mem_acc,
    output wire [7:0] mem_beat,
    output wire [127:0] mem_data,
    output wire mem_fail,
    output wire [35:0] mem_lba,
    output wire [63:0] mem_guard,

    output reg pri_end_valid,
    output reg [2:0] pri_end_bank,
    output reg [7:0] pri_end_entry,
    output reg [35:0] pri_end_lba,
    output reg [63:0] pri_end_guard,
    output reg pri_end_fail,

    output reg ing_done_valid,
    output reg [7:0] ing_done_entry,
    output reg ing_done_ok,
    output reg [35:0] ing_done_lba,

    input wire eg_last_ok,
    input wire eg_hold_in,
    output reg ing_quiet,
    input wire pb_free_valid,
    input wire [2:0] pb_free_bank,
    output wire ing_idle
);

reg in_ready_q;
reg [7:0] count_q;
reg sector_member_q;
reg sector_fail_q;
reg [7:0] sector_tag_q;
reg [2:0] sector_bank_q;
reg [7:0] bank_free_q;
reg [2:0] last_bank_q;
reg member_seen1_q;
reg member_seen2_q;

reg beat_valid_q;
reg beat_member_q;
reg beat_fail_q;
reg [7:0] beat_tag_q;
reg [2:0] beat_bank_q;
reg [7:0] beat_index_q;
reg [127:0] beat_data_q;
reg [127:0] crc_data_q;
reg [35:0] beat_lba_q;
reg [63:0] beat_guard_q;

wire accept;
wire first;
wire member_now;
wire fail_now;
wire [7:0] tag_now;
wire [2:0] bank_now;
reg [2:0] free_bank;
wire bank_free_any;
wire [7:0] count_inc;
wire count_is_254;
wire count_is_255;
wire member_accept;
wire boundary;
wire last_next;
wire member_next;
wire spacing_block;
wire boundary_block;
wire last_block;
wire [7:0] alloc_mask;
wire [7:0] egress_free_mask;
wire [7:0] fail_free_mask;
wire crc_valid;
wire crc_match;
wire crc_done;
wire crc_busy;
wire beat_primary;
wire sector_end;
wire ok_now;
wire pri_open;

assign accept = in_valid & in_ready_q;
assign first = (count_q == 8'd0);
assign member_now = first ? in_tag[8] : sector_member_q;
assign fail_now = first ? in_fail : sector_fail_q;
assign tag_now = first ? in_tag[7:0] : sector_tag_q;
assign bank_now = first ? free_bank : sector_bank_q;

// first free page-buffer bank after the one taken last
integer i;
reg [2:0] candidate;
always @(*) begin
    free_bank = 3'd0;
    for (i = 8; i >= 1; i = i - 1) begin
        candidate = last_bank_q + i[2:0];
        if (bank_free_q[candidate]) begin
            free_bank = candidate;
        end
    end
end

assign bank_free_any = |bank_free_q;

// ready for the next cycle; in_valid only selects between precomputed compares
assign count_inc = count_q + 8'd1;
assign count_is_254 = (count_q == 8'd254);
assign count_is_255 = (count_q == 8'd255);
assign member_accept = accept & member_now;
assign boundary = accept ? (count_is_255 | in_last) : first;
assign last_next = accept ? count_is_254 : count_is_255;
assign member_next = (accept & first) ? in_tag[8] : sector_member_q;

// A member beat taken three cycles ago wants the accumulator port for its write in the cycle
// where a beat taken now would read it, so that slot is skipped as well as the next cycle.
assign spacing_block = member_accept | (member_seen2_q & (boundary | member_next));
assign boundary_block = boundary & (~bank_free_any | (eg_hold_in & ~pri_open));
assign last_block = last_next & ~sector_member_q & ~sector_fail_q & ~eg_last_ok;

always @(posedge clk) begin
    if (core_rst) begin
        in_ready_q <= 1'b0;
        count_q <= 8'd0;
        sector_member_q <= 1'b0;
        sector_fail_q <= 1'b0;
        member_seen1_q <= 1'b0;
        member_seen2_q <= 1'b0;
        ing_quiet <= 1'b0;
    end else begin
        in_ready_q <= ~spacing_block & ~boundary_block & ~last_block;
        if (accept) begin
            count_q <= in_last ? 8'd0 : count_inc;
        end
        member_seen1_q <= member_accept;
        member_seen2_q <= member_seen1_q;
        if (accept & first) begin
            sector_member_q <= in_tag[8];
            sector_fail_q <= in_fail;
        end
        ing_quiet <= ~pri_open & ~(accept & first & ~in_tag[8]) & eg_hold_in;
    end
end

always @(posedge clk) begin
    if (accept & first) begin
        sector_tag_q <= in_tag[7:0];
        sector_bank_q <= free_bank;
    end
end

assign in_ready = in_ready_q;

// page-buffer bank allocation
assign alloc_mask = (accept & first & ~in_tag[8]) ? (8'd1 << free_bank) : 8'd0;
assign egress_free_mask = pb_free_valid ? (8'd1 << pb_free_bank) : 8'd0;
assign fail_free_mask = (ing_done_valid & ~ing_done_ok) ? (8'd1 << pri_end_bank) : 8'd0;

always @(posedge clk) begin
    if (core_rst) begin
        bank_free_q <= 8'hFF;
        last_bank_q <= 3'd7;
    end else begin
        bank_free_q <= (bank_free_q & ~alloc_mask) | egress_free_mask | fail_free_mask;
        if (accept & first & ~in_tag[8]) begin
            last_bank_q <= free_bank;
        end
    end
end

// in_ port register, with a second copy of the data for the CRC alone
always @(posedge clk) begin
    if (core_rst) begin
        beat_valid_q <= 1'b0;
    end else begin
        beat_valid_q <= accept;
    end
end

always @(posedge clk) begin
    beat_member_q <= member_now;
    beat_fail_q <= fail_now;
    beat_tag_q <= tag_now;
    beat_bank_q <= bank_now;
    beat_index_q <= count_q;
    beat_data_q <= in_data;
    crc_data_q <= in_data;
    beat_lba_q <= in_lba;
    beat_guard_q <= in_guard;
end

// primaries to the page buffer, members to the accumulators
assign beat_primary = beat_valid_q & ~beat_member_q;
assign pb_wr_valid = beat_primary;
assign pb_wr_bank = beat_bank_q;
assign pb_wr_addr = beat_index_q;
assign pb_wr_data = beat_data_q;

assign mem_valid = beat_valid_q & beat_member_q;
assign mem_acc = beat_tag_q[1:0];
assign mem_beat = beat_index_q;
assign mem_data = beat_data_q;
assign mem_fail = beat_fail_q;
assign mem_lba = beat_lba_q;
assign mem_guard = beat_guard_q;

// payload CRC
assign crc_valid = beat_primary;

dre_crc64 u_crc (
    .clk(clk),
    .core_rst(core_rst),
    .scan_mode(scan_mode),
    .beat_valid(crc_valid),
    .beat_first(beat_index_q == 8'd0),
    .beat_last(beat_index_q == 8'd255),
    .beat_data(crc_data_q),
    .guard(pri_end_guard),
    .match(crc_match),
    .crc_done(crc_done),
    .busy(crc_busy)
);

// primary end, one cycle after beat 255 left the port register
assign sector_end = beat_primary & (beat_index_q == 8'd255);

always @(posedge clk) begin
    if (core_rst) begin
        pri_end_valid <= 1'b0;
    end else begin
        pri_end_valid <= sector_end;
    end
end

always @(posedge clk) begin
    if (sector_end) begin
        pri_end_bank <= beat_bank_q;
        pri_end_entry <= beat_tag_q;
        pri_end_lba <= beat_lba_q;
        pri_end_guard <= beat_guard_q;
        pri_end_fail <= beat_fail_q;
    end
end

// guard check, the fields above hold until the next primary ends
assign ok_now = crc_match & ~pri_end_fail;

always @(posedge clk) begin
    if (core_rst) begin
        ing_done_valid <= 1'b0;
    end else begin
        ing_done_valid <= crc_done;
    end
end

always @(posedge clk) begin
    if (crc_done) begin
        ing_done_entry <= pri_end_entry;
        ing_done_ok <= ok_now;
        ing_done_lba <= pri_end_lba;
    end
end

assign pri_open = (~first & ~sector_member_q) | beat_primary | pri_end_valid | crc_done | ing_done_valid;
assign ing_idle = first & ~beat_valid_q & ~pri_end_valid & ~crc_busy & ~ing_done_valid;

endmodule
