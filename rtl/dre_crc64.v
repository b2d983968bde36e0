module dre_crc64 (
    input wire clk,
    input wire core_rst,
    input wire beat_valid,
    input wire beat_first,
    input wire beat_last,
    input wire [127:0] beat_data,
    output wire [63:0] crc,
    output wire crc_done,
    output wire busy
);

localparam [63:0] POLY = 64'h42F0E1EBA9EA3693;

// Row r of the 128-step transition matrix in the form of "Memory Testing on FPGA Board
// using BIST" (section II, characteristic matrix) raised to 128 steps as in "Three State
// Skip Logic Built-In Self-Test Scheme for Combinational Circuits". Bit n is the x^r
// coefficient of x^(n+64) mod P, which is the column of data bit n and, for n >= 64, also
// of state bit n-64.
function [127:0] step_row;
    input integer row;
    integer n;
    reg [63:0] power;
    begin
        power = POLY;
        for (n = 0; n < 128; n = n + 1) begin
            step_row[n] = power[row];
            power = {power[62:0], 1'b0} ^ (power[63] ? POLY : 64'd0);
        end
    end
endfunction

wire [63:0] high_term;
wire [63:0] low_term;
wire [63:0] state_term;
reg [63:0] high_q;
reg [63:0] low_q;
reg part_valid_q;
reg part_first_q;
reg part_last_q;
reg [63:0] state_q;
reg done_q;

genvar r;
generate
    for (r = 0; r < 64; r = r + 1) begin : matrix
        localparam [127:0] ROW = step_row(r);
        assign high_term[r] = ^(ROW[127:64] & beat_data[127:64]);
        assign low_term[r] = ^(ROW[63:0] & beat_data[63:0]);
        assign state_term[r] = ^(ROW[127:64] & state_q);
    end
endgenerate

// stage 1: data contribution in two halves, to keep each tree near 32 inputs
always @(posedge clk) begin
    if (beat_valid) begin
        high_q <= high_term;
        low_q <= low_term;
    end
end

always @(posedge clk) begin
    if (core_rst) begin
        part_valid_q <= 1'b0;
        part_first_q <= 1'b0;
        part_last_q <= 1'b0;
        done_q <= 1'b0;
    end else begin
        part_valid_q <= beat_valid;
        part_first_q <= beat_valid & beat_first;
        part_last_q <= beat_valid & beat_last;
        done_q <= part_valid_q & part_last_q;
    end
end

// stage 2: state update, restarted from zero on the first beat
always @(posedge clk) begin
    if (part_valid_q) begin
        if (part_first_q) begin
            state_q <= high_q ^ low_q;
        end else begin
            state_q <= state_term ^ high_q ^ low_q;
        end
    end
end

assign crc = state_q;
assign crc_done = done_q;
assign busy = part_valid_q | done_q;

endmodule
