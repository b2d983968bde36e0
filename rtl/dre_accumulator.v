module dre_accumulator (
    input wire clk,
    input wire core_rst,
    input wire scan_mode,

    input wire mem_valid,
    input wire [1:0] mem_acc,
    input wire [7:0] mem_beat,
    input wire [127:0] mem_data,
    input wire [35:0] mem_lba,
    input wire [63:0] mem_guard,
    input wire [3:0] acc_first,
    input wire [3:0] acc_last,

    input wire seq_valid,
    input wire [3:0] seq_bank,
    input wire [7:0] seq_addr,
    output wire [127:0] chain_data,

    output wire [4*36-1:0] acc_lba_all,
    output wire [4*64-1:0] acc_guard_all,
    output reg check_valid,
    output reg [1:0] check_acc,
    output reg check_ok,
    output wire acc_idle
);

reg pass_first_q;
reg [3:0] fold_first_q;
reg pass_last_q;
wire pass_first_now;
wire pass_last_now;
reg [127:0] hold_q [0:1];

reg op1_valid_q;
reg op2_valid_q;
reg op3_valid_q;
reg [1:0] op1_acc_q;
reg [1:0] op2_acc_q;
reg [1:0] op3_acc_q;
reg [7:0] op1_beat_q;
reg [7:0] op2_beat_q;
reg [7:0] op3_beat_q;
reg op1_first_q;
reg op2_first_q;
reg op3_first_q;
reg op1_last_q;
reg op2_last_q;
reg op3_last_q;

wire [127:0] rdata [0:3];
wire [127:0] merged [0:3];
wire [127:0] old_word;
wire [127:0] new_word;

reg [3:0] ce_q;
reg [3:0] we_q;
reg [7:0] addr_q [0:3];
reg [127:0] pair_data_low_q;
reg [127:0] pair_data_high_q;
wire [1:0] pair_clk;
reg [3:0] old_select_q;
reg [1:0] hold_select_q;
reg [3:0] egress_q;
reg [3:0] select1_q;
reg [3:0] select_q;


reg rebuilt_valid_q;
reg rebuilt_first_q;
reg rebuilt_last_q;
reg [127:0] rebuilt_q;
reg [1:0] rebuilt_acc_q;
reg feed_valid_q;
reg feed_first_q;
reg feed_last_q;
reg [127:0] feed_data_q;
reg [63:0] feed_guard_q;
wire crc_match;
wire crc_done;
wire crc_busy;

// pass kind, fixed at beat 0 of each member sector
assign pass_first_now = (mem_beat == 8'd0) ? acc_first[mem_acc] : pass_first_q;
assign pass_last_now = (mem_beat == 8'd0) ? acc_last[mem_acc] : pass_last_q;

always @(posedge clk) begin
    if (core_rst) begin
        pass_first_q <= 1'b0;
        fold_first_q <= 4'd0;
        pass_last_q <= 1'b0;
    end else if (mem_valid & (mem_beat == 8'd0)) begin
        pass_first_q <= acc_first[mem_acc];
        fold_first_q <= {4{acc_first[mem_acc]}};
        pass_last_q <= acc_last[mem_acc];
    end
end

// member data waits here for the old word; beats of equal parity are at least four cycles apart
always @(posedge clk) begin
    if (mem_valid) begin
        hold_q[mem_beat[0]] <= mem_data;
    end
end

// read-modify-write: read in the cycle after the port register, write three cycles later
always @(posedge clk) begin
    if (core_rst) begin
        op1_valid_q <= 1'b0;
        op2_valid_q <= 1'b0;
        op3_valid_q <= 1'b0;
    end else begin
        op1_valid_q <= mem_valid;
        op2_valid_q <= op1_valid_q;
        op3_valid_q <= op2_valid_q;
    end
end

always @(posedge clk) begin
    op1_acc_q <= mem_acc;
    op1_beat_q <= mem_beat;
    op1_first_q <= pass_first_now;
    op1_last_q <= pass_last_now;
    op2_acc_q <= op1_acc_q;
    op2_beat_q <= op1_beat_q;
    op2_first_q <= op1_first_q;
    op2_last_q <= op1_last_q;
    op3_acc_q <= op2_acc_q;
    op3_beat_q <= op2_beat_q;
    op3_first_q <= op2_first_q;
    op3_last_q <= op2_last_q;
end

// one-hot selects of the old word and the member word, registered with op3
always @(posedge clk) begin
    old_select_q[0] <= ~op2_first_q & (op2_acc_q == 2'd0);
    old_select_q[1] <= ~op2_first_q & (op2_acc_q == 2'd1);
    old_select_q[2] <= ~op2_first_q & (op2_acc_q == 2'd2);
    old_select_q[3] <= ~op2_first_q & (op2_acc_q == 2'd3);
    hold_select_q <= {op2_beat_q[0], ~op2_beat_q[0]};
end

assign old_word = (rdata[0] & {128{old_select_q[0]}}) | (rdata[1] & {128{old_select_q[1]}}) |
                  (rdata[2] & {128{old_select_q[2]}}) | (rdata[3] & {128{old_select_q[3]}});
assign new_word = old_word ^ (hold_q[0] & {128{hold_select_q[0]}}) ^ (hold_q[1] & {128{hold_select_q[1]}});

genvar a;
generate
    for (a = 0; a < 4; a = a + 1) begin : bank
        wire write_hit;
        wire read_hit;
        wire egress_hit;

        assign write_hit = op3_valid_q & (op3_acc_q == a);
        assign read_hit = mem_valid & (mem_acc == a) & ~pass_first_now;
        assign egress_hit = seq_valid & (seq_bank == a);

        // macro inputs, registered in the pair channel
        always @(posedge clk) begin
            if (core_rst) begin
                ce_q[a] <= 1'b0;
                we_q[a] <= 1'b0;
                egress_q[a] <= 1'b0;
                select1_q[a] <= 1'b0;
                select_q[a] <= 1'b0;
            end else begin
                ce_q[a] <= write_hit | read_hit | egress_hit;
                we_q[a] <= write_hit;
                egress_q[a] <= egress_hit & ~write_hit & ~read_hit;
                select1_q[a] <= egress_q[a];
                select_q[a] <= select1_q[a];
            end
        end

        always @(posedge clk) begin
            if (write_hit) begin
                addr_q[a] <= op3_beat_q;
            end else if (read_hit) begin
                addr_q[a] <= mem_beat;
            end else begin
                addr_q[a] <= seq_addr;
            end
        end

        dre_sram_256x128 u_sram (
            .clk(clk),
            .scan_mode(scan_mode),
            .ce(ce_q[a]),
            .we(we_q[a]),
            .addr(addr_q[a]),
            .wdata((a < 2) ? pair_data_low_q : pair_data_high_q),
            .rdata(rdata[a])
        );

        assign merged[a] = rdata[a] & {128{select_q[a]}};

        // stripe LBA and guard, folded in at each member's last beat
        wire fold_clk;
        reg [35:0] lba_q;
        reg [63:0] guard_q;

        dre_clock_gate u_fold_gate (
            .clk(clk),
            .enable(mem_valid & (mem_acc == a) & (mem_beat == 8'd255)),
            .test_enable(scan_mode),
            .reset(core_rst),
            .gated_clk(fold_clk)
        );

        always @(posedge fold_clk) begin
            lba_q <= (lba_q & {36{~fold_first_q[a]}}) ^ mem_lba;
            guard_q <= (guard_q & {64{~fold_first_q[a]}}) ^ mem_guard;
        end

        assign acc_lba_all[36 * a + 35:36 * a] = lba_q;
        assign acc_guard_all[64 * a + 63:64 * a] = guard_q;
    end
endgenerate

// write data, one register per facing pair
generate
    for (a = 0; a < 2; a = a + 1) begin : pair
        dre_clock_gate u_gate (
            .clk(clk),
            .enable(op3_valid_q & (op3_acc_q[1] == a)),
            .test_enable(scan_mode),
            .reset(core_rst),
            .gated_clk(pair_clk[a])
        );
    end
endgenerate

always @(posedge pair_clk[0]) begin
    pair_data_low_q <= new_word;
end

always @(posedge pair_clk[1]) begin
    pair_data_high_q <= new_word;
end

// select chain, west end of the row
assign chain_data = merged[0] | merged[1] | merged[2] | merged[3];

// CRC of the rebuilt data, last member pass only
always @(posedge clk) begin
    if (core_rst) begin
        rebuilt_valid_q <= 1'b0;
        feed_valid_q <= 1'b0;
    end else begin
        rebuilt_valid_q <= op3_valid_q & op3_last_q;
        feed_valid_q <= rebuilt_valid_q;
    end
end

always @(posedge clk) begin
    rebuilt_q <= new_word;
    rebuilt_first_q <= (op3_beat_q == 8'd0);
    rebuilt_last_q <= (op3_beat_q == 8'd255);
    if (op3_valid_q & op3_last_q & (op3_beat_q == 8'd255)) begin
        rebuilt_acc_q <= op3_acc_q;
    end
end

// A second register stage carries the rebuilt data from the bank row to the CRC, and the
// staged accumulator's guard with it. The check is only read through the rebuild handshake,
// so the extra cycle costs nothing.
always @(posedge clk) begin
    feed_first_q <= rebuilt_first_q;
    feed_last_q <= rebuilt_last_q;
    feed_data_q <= rebuilt_q;
    feed_guard_q <= acc_guard_all[64 * rebuilt_acc_q +: 64];
end

dre_crc64 u_crc (
    .clk(clk),
    .core_rst(core_rst),
    .scan_mode(scan_mode),
    .beat_valid(feed_valid_q),
    .beat_first(feed_first_q),
    .beat_last(feed_last_q),
    .beat_data(feed_data_q),
    .guard(feed_guard_q),
    .match(crc_match),
    .crc_done(crc_done),
    .busy(crc_busy)
);

always @(posedge clk) begin
    if (core_rst) begin
        check_valid <= 1'b0;
    end else begin
        check_valid <= crc_done;
    end
end

// loaded every cycle, read only with check_valid
always @(posedge clk) begin
    check_acc <= rebuilt_acc_q;
    check_ok <= crc_match;
end

assign acc_idle = ~op1_valid_q & ~op2_valid_q & ~op3_valid_q & ~rebuilt_valid_q & ~feed_valid_q & ~crc_busy & ~check_valid;

endmodule
