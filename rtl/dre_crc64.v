module dre_crc64 (
    input wire clk,
    input wire core_rst,
    input wire scan_mode,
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

wire [4*64-1:0] data_term;
wire [63:0] state_term;
wire [63:0] state_masked;
wire state_clk;
reg [4*64-1:0] data_q;
reg part_valid_q;
reg [7:0] part_first_q;
reg part_last_q;
reg [63:0] state_q;
reg done_q;

// The first beat restarts from zero by masking the state at the tree inputs, which keeps the
// restart out of the tree output, the part of the loop with no slack. Each copy of the first
// flag masks eight state bits.
genvar m;
generate
    for (m = 0; m < 8; m = m + 1) begin : mask
        assign state_masked[8 * m +: 8] = state_q[8 * m +: 8] & {8{~part_first_q[m]}};
    end
endgenerate

genvar r;
genvar k;
generate
    for (r = 0; r < 64; r = r + 1) begin : matrix
        localparam [127:0] ROW = step_row(r);
        for (k = 0; k < 4; k = k + 1) begin : quarter
            assign data_term[64 * k + r] = ^(ROW[32 * k +: 32] & beat_data[32 * k +: 32]);
        end
        assign state_term[r] = ^(ROW[127:64] & state_masked);
    end
endgenerate

// stage 1: data contribution in quarters, loaded every cycle and qualified by part_valid_q
always @(posedge clk) begin
    data_q <= data_term;
end

always @(posedge clk) begin
    if (core_rst) begin
        part_valid_q <= 1'b0;
        part_first_q <= 8'd0;
        part_last_q <= 1'b0;
        done_q <= 1'b0;
    end else begin
        part_valid_q <= beat_valid;
        part_first_q <= {8{beat_valid & beat_first}};
        part_last_q <= beat_valid & beat_last;
        done_q <= part_valid_q & part_last_q;
    end
end

// stage 2: state update, held by a clock gate between beats
dre_clock_gate u_state_gate (
    .clk(clk),
    .enable(part_valid_q),
    .test_enable(scan_mode),
    .reset(core_rst),
    .gated_clk(state_clk)
);

always @(posedge state_clk) begin
    state_q <= state_term ^ data_q[63:0] ^ data_q[127:64] ^ data_q[191:128] ^ data_q[255:192];
end

assign crc = state_q;
assign crc_done = done_q;
assign busy = part_valid_q | done_q;

endmodule
