module dre_page_buffer (
    input wire clk,
    input wire core_rst,
    input wire scan_mode,

    input wire wr_valid,
    input wire [2:0] wr_bank,
    input wire [7:0] wr_addr,
    input wire [127:0] wr_data,

    input wire seq_valid,
    input wire [3:0] seq_bank,
    input wire [7:0] seq_addr,

    input wire [127:0] chain_in,
    output wire [127:0] chain_out
);

reg row_valid_q;
reg [2:0] row_bank_q;
reg [7:0] row_addr_q;
reg [127:0] row_data_q;
reg east_valid_q;
reg [3:0] east_bank_q;
reg [7:0] east_addr_q;

reg [7:0] ce_q;
reg [7:0] we_q;
reg [7:0] addr_q [0:7];
reg [127:0] pair_data_q [0:3];
reg [7:0] egress_q;
reg [7:0] select1_q;
reg [7:0] select_q;
wire [127:0] rdata [0:7];
wire [127:0] merged [0:7];
reg [127:0] chain_mid_q;

// mid-row write register
always @(posedge clk) begin
    if (core_rst) begin
        row_valid_q <= 1'b0;
    end else begin
        row_valid_q <= wr_valid;
    end
end

always @(posedge clk) begin
    row_bank_q <= wr_bank;
    row_addr_q <= wr_addr;
    row_data_q <= wr_data;
end

// Read commands for the banks east of the middle chain register are issued one cycle later,
// so that their data meets the west data leaving that register.
always @(posedge clk) begin
    if (core_rst) begin
        east_valid_q <= 1'b0;
    end else begin
        east_valid_q <= seq_valid;
    end
end

always @(posedge clk) begin
    east_bank_q <= seq_bank;
    east_addr_q <= seq_addr;
end

genvar b;
generate
    for (b = 0; b < 8; b = b + 1) begin : bank
        wire write_hit;
        wire read_hit;
        wire [7:0] read_addr;

        assign write_hit = row_valid_q & (row_bank_q == b);
        if (b < 2) begin : west
            assign read_hit = seq_valid & (seq_bank == b + 8);
            assign read_addr = seq_addr;
        end else begin : east
            assign read_hit = east_valid_q & (east_bank_q == b + 8);
            assign read_addr = east_addr_q;
        end

        // macro inputs, registered in the pair channel
        always @(posedge clk) begin
            if (core_rst) begin
                ce_q[b] <= 1'b0;
                we_q[b] <= 1'b0;
                egress_q[b] <= 1'b0;
                select1_q[b] <= 1'b0;
                select_q[b] <= 1'b0;
            end else begin
                ce_q[b] <= write_hit | read_hit;
                we_q[b] <= write_hit;
                egress_q[b] <= read_hit & ~write_hit;
                select1_q[b] <= egress_q[b];
                select_q[b] <= select1_q[b];
            end
        end

        always @(posedge clk) begin
            if (write_hit) begin
                addr_q[b] <= row_addr_q;
            end else begin
                addr_q[b] <= read_addr;
            end
        end

        dre_sram_256x128 u_sram (
            .clk(clk),
            .scan_mode(scan_mode),
            .ce(ce_q[b]),
            .we(we_q[b]),
            .addr(addr_q[b]),
            .wdata(pair_data_q[b / 2]),
            .rdata(rdata[b])
        );

        assign merged[b] = rdata[b] & {128{select_q[b]}};
    end
endgenerate

// write data, one register per facing pair
genvar p;
generate
    for (p = 0; p < 4; p = p + 1) begin : pair
        always @(posedge clk) begin
            if (row_valid_q & (row_bank_q[2:1] == p)) begin
                pair_data_q[p] <= row_data_q;
            end
        end
    end
endgenerate

// select chain: accumulators and the first page-buffer pair, then the middle register
always @(posedge clk) begin
    chain_mid_q <= chain_in | merged[0] | merged[1];
end

assign chain_out = chain_mid_q | merged[2] | merged[3] | merged[4] | merged[5] | merged[6] | merged[7];

endmodule
