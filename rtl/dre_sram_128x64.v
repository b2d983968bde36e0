module dre_sram_128x64 (
    input wire clk,
    input wire scan_mode,
    input wire ce,
    input wire we,
    input wire [6:0] addr,
    input wire [63:0] wdata,
    output reg [63:0] rdata
);

wire macro_ce;
wire [63:0] macro_rdata;
reg read_pending;

assign macro_ce = ce & ~scan_mode;

fakeram7_128x64 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(macro_rdata)
);

// read in cycle t, rdata valid in cycle t+2
always @(posedge clk) begin
    read_pending <= macro_ce & ~we;
end

always @(posedge clk) begin
    if (read_pending) begin
        rdata <= macro_rdata;
    end
end

endmodule
