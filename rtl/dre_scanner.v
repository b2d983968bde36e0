module dre_scanner (
    input wire core_clk,
    input wire core_rst,
    input wire scan_mode,

    input wire start_pulse,
    input wire abort_pulse,
    input wire [5:0] cfg_run_blocks,
    input wire [7:0] cfg_retire_die,
    input wire [32*21-1:0] cfg_block_table,
    output reg stat_busy,
    output reg stat_draining,
    output reg stat_done,
    output reg stat_aborted,
    output reg stat_scan_done,
    output reg stat_run_end,
    output reg run_start,
    output reg run_aborting,
    input wire dp_idle,
    input wire evt_valid,

    input wire acc_req,
    input wire acc_write,
    input wire [11:0] acc_addr,
    input wire [63:0] acc_wdata,
    output reg acc_ack,
    output reg [63:0] acc_rdata,
    input wire [5*32-1:0] counters,

    output reg rd_valid,
    input wire rd_ready,
    output reg [39:0] rd_ppa,
    output reg [8:0] rd_tag,
    input wire rb_rd_valid,
    input wire [39:0] rb_rd_ppa,
    input wire [8:0] rb_rd_tag,
    output wire rb_rd_ready,

    input wire spare_avail,
    output reg spare_reserve,

    input wire free_valid,
    input wire [7:0] free_entry,
    input wire all_free,
    output reg alloc_valid,
    output reg [7:0] alloc_entry,
    output reg [4:0] alloc_slot,
    output reg [10:0] alloc_sector,
    output reg cancel_valid,
    output reg [7:0] cancel_entry
);

localparam [1:0] IDLE = 2'd0;
localparam [1:0] RUN = 2'd1;
localparam [1:0] DRAIN = 2'd2;

localparam [2:0] WALK_IDLE = 3'd0;
localparam [2:0] WALK_READ = 3'd1;
localparam [2:0] WALK_WAIT = 3'd2;
localparam [2:0] WALK_BITS = 3'd3;
localparam [2:0] WALK_DONE = 3'd4;

reg [1:0] run_state;
reg [2:0] walk_state;
reg [4:0] slot;
reg [4:0] word;
reg [4:0] last_slot;
reg [20:0] block_base;
reg [63:0] word_bits;
reg bit_fresh;
reg bit_found;
reg [5:0] bit_index;
reg [1:0] settle;
reg reserve_recent;
wire [5:0] first_index;
wire first_found;
wire alloc_now;
wire advance;
wire end_ready;

// bitmap macros
reg [3:0] bitmap_ce;
reg bitmap_we;
reg [7:0] bitmap_addr;
reg [63:0] bitmap_wdata;
reg [2:0] bitmap_stage;
reg [2:0] bitmap_owner;
reg [1:0] bitmap_macro1;
reg [1:0] bitmap_macro2;
reg [1:0] bitmap_macro3;
wire [63:0] bitmap_rdata0;
wire [63:0] bitmap_rdata1;
wire [63:0] bitmap_rdata2;
wire [63:0] bitmap_rdata3;
reg [63:0] bitmap_rdata;

dre_sram_256x64 u_bitmap0 (
    .clk(core_clk),
    .scan_mode(scan_mode),
    .ce(bitmap_ce[0]),
    .we(bitmap_we),
    .addr(bitmap_addr),
    .wdata(bitmap_wdata),
    .rdata(bitmap_rdata0)
);

dre_sram_256x64 u_bitmap1 (
    .clk(core_clk),
    .scan_mode(scan_mode),
    .ce(bitmap_ce[1]),
    .we(bitmap_we),
    .addr(bitmap_addr),
    .wdata(bitmap_wdata),
    .rdata(bitmap_rdata1)
);

dre_sram_256x64 u_bitmap2 (
    .clk(core_clk),
    .scan_mode(scan_mode),
    .ce(bitmap_ce[2]),
    .we(bitmap_we),
    .addr(bitmap_addr),
    .wdata(bitmap_wdata),
    .rdata(bitmap_rdata2)
);

dre_sram_256x64 u_bitmap3 (
    .clk(core_clk),
    .scan_mode(scan_mode),
    .ce(bitmap_ce[3]),
    .we(bitmap_we),
    .addr(bitmap_addr),
    .wdata(bitmap_wdata),
    .rdata(bitmap_rdata3)
);

always @* begin
    case (bitmap_macro3)
        2'd0: bitmap_rdata = bitmap_rdata0;
        2'd1: bitmap_rdata = bitmap_rdata1;
        2'd2: bitmap_rdata = bitmap_rdata2;
        default: bitmap_rdata = bitmap_rdata3;
    endcase
end

// core access
reg access_pending;
reg access_busy;
reg access_write;
reg [11:0] access_addr;
reg [63:0] access_wdata;
wire access_bitmap;
wire access_issue;
wire scan_issue;
wire [2:0] counter_select;
wire counter_hit;
wire [8*32-1:0] counter_table;

assign access_bitmap = (access_addr[11:10] == 2'b00);
assign counter_select = access_addr[2:0];
assign counter_hit = (access_addr[11:3] == 9'h100) & (counter_select < 3'd5);
assign counter_table = {96'd0, counters};
assign access_issue = access_pending & access_bitmap;
assign scan_issue = (walk_state == WALK_READ) & ~access_issue & (run_state == RUN);

always @(posedge core_clk) begin
    if (core_rst) begin
        access_pending <= 1'b0;
        access_busy <= 1'b0;
        access_write <= 1'b0;
        access_addr <= 12'd0;
        access_wdata <= 64'd0;
        acc_ack <= 1'b0;
        acc_rdata <= 64'd0;
    end else begin
        acc_ack <= 1'b0;
        if (acc_req & ~access_busy) begin
            access_pending <= 1'b1;
            access_busy <= 1'b1;
            access_write <= acc_write;
            access_addr <= acc_addr;
            access_wdata <= acc_wdata;
        end else if (access_pending & ~access_bitmap) begin
            access_pending <= 1'b0;
            access_busy <= 1'b0;
            acc_ack <= 1'b1;
            if (~access_write) begin
                acc_rdata <= counter_hit ? {32'd0, counter_table[32*counter_select +: 32]} : 64'd0;
            end
        end else if (access_issue & access_write) begin
            access_pending <= 1'b0;
            access_busy <= 1'b0;
            acc_ack <= 1'b1;
        end else if (access_issue) begin
            access_pending <= 1'b0;
        end else if (bitmap_stage[2] & bitmap_owner[2]) begin
            access_busy <= 1'b0;
            acc_ack <= 1'b1;
            acc_rdata <= bitmap_rdata;
        end
    end
end

// bitmap port: a core access goes first, the scanner reads between them
always @(posedge core_clk) begin
    if (core_rst) begin
        bitmap_ce <= 4'd0;
        bitmap_we <= 1'b0;
        bitmap_addr <= 8'd0;
        bitmap_wdata <= 64'd0;
        bitmap_stage <= 3'd0;
        bitmap_owner <= 3'd0;
        bitmap_macro1 <= 2'd0;
        bitmap_macro2 <= 2'd0;
        bitmap_macro3 <= 2'd0;
    end else begin
        if (access_issue) begin
            bitmap_ce <= 4'd1 << access_addr[9:8];
            bitmap_we <= access_write;
            bitmap_addr <= access_addr[7:0];
            bitmap_wdata <= access_write ? access_wdata : 64'd0;
        end else if (scan_issue) begin
            bitmap_ce <= 4'd1 << slot[4:3];
            bitmap_we <= 1'b0;
            bitmap_addr <= {slot[2:0], word};
            bitmap_wdata <= 64'd0;
        end else begin
            bitmap_ce <= 4'd0;
            bitmap_we <= 1'b0;
            bitmap_addr <= 8'd0;
            bitmap_wdata <= 64'd0;
        end
        bitmap_stage <= {bitmap_stage[1:0], (access_issue & ~access_write) | scan_issue};
        bitmap_owner <= {bitmap_owner[1:0], access_issue};
        bitmap_macro1 <= access_issue ? access_addr[9:8] : slot[4:3];
        bitmap_macro2 <= bitmap_macro1;
        bitmap_macro3 <= bitmap_macro2;
    end
end

// lowest set bit of the word
dre_find_first #(
    .WIDTH(64)
) u_first (
    .bits(word_bits),
    .found(first_found),
    .index(first_index)
);

// one entry per set bit, once a free entry, a reservation and the rd_
// register are all available and no member read wants the register
reg rd_busy;
reg rd_member;
reg [7:0] rd_entry;

assign alloc_now = (run_state == RUN) & (walk_state == WALK_BITS) & bit_fresh & bit_found & free_valid & spare_avail & ~reserve_recent & ~rd_busy & ~rb_rd_valid;
assign advance = (run_state == RUN) & (walk_state == WALK_BITS) & bit_fresh & ~bit_found;
// the allocation is registered before it reaches the window, the
// descriptors and the rd_ register. the window hides its free entry long
// enough for that, and reserve_recent keeps the scanner from taking the
// stale one. an allocation that meets the abort is cancelled, not read.
reg [39:0] alloc_ppa;
wire scan_load;

assign scan_load = alloc_valid & ~run_aborting;
assign rb_rd_ready = ~rd_busy & rb_rd_valid & ~scan_load & ~core_rst;

always @(posedge core_clk) begin
    if (core_rst) begin
        alloc_valid <= 1'b0;
    end else begin
        alloc_valid <= alloc_now;
    end
end

always @(posedge core_clk) begin
    alloc_entry <= free_entry;
    alloc_slot <= slot;
    alloc_sector <= {word, bit_index};
    alloc_ppa <= {cfg_retire_die, block_base, word, bit_index};
end

// walk
reg [2:0] walk_next;
reg [4:0] slot_next;
reg [4:0] word_next;
reg [63:0] word_bits_next;
wire walk_start;
wire word_load;

assign walk_start = (run_state == IDLE) & start_pulse;
assign word_load = (walk_state == WALK_WAIT) & bitmap_stage[2] & ~bitmap_owner[2];

always @* begin
    walk_next = walk_state;
    slot_next = slot;
    word_next = word;
    word_bits_next = word_bits;
    if (walk_start) begin
        walk_next = (cfg_run_blocks == 6'd0) ? WALK_DONE : WALK_READ;
        slot_next = 5'd0;
        word_next = 5'd0;
    end else if (run_state != RUN) begin
        walk_next = WALK_IDLE;
    end else if (scan_issue) begin
        walk_next = WALK_WAIT;
    end else if (word_load) begin
        walk_next = WALK_BITS;
        word_bits_next = bitmap_rdata;
    end else if (alloc_now) begin
        word_bits_next = word_bits & ~(64'd1 << bit_index);
    end else if (advance) begin
        if (word != 5'd31) begin
            word_next = word + 5'd1;
            walk_next = WALK_READ;
        end else if (slot != last_slot) begin
            slot_next = slot + 5'd1;
            word_next = 5'd0;
            walk_next = WALK_READ;
        end else begin
            walk_next = WALK_DONE;
        end
    end
end

always @(posedge core_clk) begin
    if (core_rst) begin
        walk_state <= WALK_IDLE;
        slot <= 5'd0;
        word <= 5'd0;
        last_slot <= 5'd0;
        block_base <= 21'd0;
        word_bits <= 64'd0;
        bit_fresh <= 1'b0;
        bit_found <= 1'b0;
        bit_index <= 6'd0;
        reserve_recent <= 1'b0;
        spare_reserve <= 1'b0;
    end else begin
        bit_found <= first_found;
        bit_index <= first_index;
        bit_fresh <= (walk_state == WALK_BITS) & ~alloc_now;
        reserve_recent <= alloc_now;
        spare_reserve <= alloc_now;
        walk_state <= walk_next;
        slot <= slot_next;
        word <= word_next;
        word_bits <= word_bits_next;
        if (walk_start) begin
            last_slot <= (cfg_run_blocks > 6'd32) ? 5'd31 : cfg_run_blocks[4:0] - 5'd1;
        end
        block_base <= cfg_block_table[21*slot +: 21];
    end
end

// rd_ port register; member reads take it first
// rd_ready arrives late, so it only clears the register at the last gate.
// the scanner's own logic reads copies of the port register, which leaves
// the port flops with the pins as their only load.
reg [39:0] rd_ppa_prepared;
reg [8:0] rd_tag_prepared;
reg rd_valid_prepared;
wire rd_taken;
wire rd_withdraw;

assign rd_taken = rd_valid & rd_ready;
assign rd_withdraw = rd_busy & run_aborting & ~rd_member;

always @* begin
    if (rd_valid) begin
        rd_valid_prepared = ~rd_withdraw;
        rd_ppa_prepared = rd_withdraw ? 40'd0 : rd_ppa;
        rd_tag_prepared = rd_withdraw ? 9'd0 : rd_tag;
    end else if (scan_load) begin
        rd_valid_prepared = 1'b1;
        rd_ppa_prepared = alloc_ppa;
        rd_tag_prepared = {1'b0, alloc_entry};
    end else if (rb_rd_valid) begin
        rd_valid_prepared = 1'b1;
        rd_ppa_prepared = rb_rd_ppa;
        rd_tag_prepared = rb_rd_tag;
    end else begin
        rd_valid_prepared = 1'b0;
        rd_ppa_prepared = 40'd0;
        rd_tag_prepared = 9'd0;
    end
end

always @(posedge core_clk) begin
    if (core_rst) begin
        rd_valid <= 1'b0;
        rd_ppa <= 40'd0;
        rd_tag <= 9'd0;
        rd_busy <= 1'b0;
        rd_member <= 1'b0;
        cancel_valid <= 1'b0;
        cancel_entry <= 8'd0;
    end else begin
        rd_valid <= rd_valid_prepared & ~rd_taken;
        rd_ppa <= rd_ppa_prepared & {40{~rd_taken}};
        rd_tag <= rd_tag_prepared & {9{~rd_taken}};
        rd_busy <= rd_valid_prepared & ~rd_taken;
        rd_member <= rd_tag_prepared[8];
        cancel_valid <= (rd_withdraw & ~rd_ready) | (alloc_valid & run_aborting);
        cancel_entry <= rd_withdraw ? rd_entry : alloc_valid ? alloc_entry : 8'd0;
    end
end

always @(posedge core_clk) begin
    rd_entry <= rd_tag_prepared[7:0];
end

// run control
// all_free lags the entry states by two cycles, so a run may only end once
// three quiet cycles have passed after the last allocation or cancel; the
// last event record must have left the commit as well
assign end_ready = (settle == 2'd3) & all_free & dp_idle & ~evt_valid;

wire run_end;
wire drain_end;
wire abort_accept;

assign run_end = (run_state == RUN) & ~abort_pulse & (walk_state == WALK_DONE) & stat_scan_done & end_ready;
assign drain_end = run_state[1] & end_ready;
assign abort_accept = (run_state == RUN) & abort_pulse;

always @(posedge core_clk) begin
    if (core_rst) begin
        run_state <= IDLE;
        settle <= 2'd0;
        run_start <= 1'b0;
        run_aborting <= 1'b0;
        stat_busy <= 1'b0;
        stat_draining <= 1'b0;
        stat_done <= 1'b0;
        stat_aborted <= 1'b0;
        stat_scan_done <= 1'b0;
        stat_run_end <= 1'b0;
    end else begin
        run_start <= walk_start;
        stat_run_end <= run_end | drain_end;
        if (alloc_valid | cancel_valid | (run_state == IDLE) | abort_accept) begin
            settle <= 2'd0;
        end else if (settle != 2'd3) begin
            settle <= settle + 2'd1;
        end

        if (walk_start | abort_accept | run_end | drain_end) begin
            run_state <= walk_start ? RUN : abort_accept ? DRAIN : IDLE;
        end
        run_aborting <= abort_accept | (run_aborting & ~drain_end);
        stat_draining <= abort_accept | (stat_draining & ~drain_end);
        stat_busy <= walk_start | (stat_busy & ~run_end & ~drain_end);
        stat_done <= run_end | (stat_done & ~walk_start);
        stat_aborted <= drain_end | (stat_aborted & ~walk_start);
        stat_scan_done <= ((run_state == RUN) & (walk_state == WALK_DONE)) | (stat_scan_done & ~walk_start);
    end
end

endmodule
