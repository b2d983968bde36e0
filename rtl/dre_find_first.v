module dre_find_first #(
    parameter WIDTH = 64
) (
    input wire [WIDTH-1:0] bits,
    output wire found,
    output wire [5:0] index
);

// two levels of eight: the lowest set bit inside each byte, then the lowest
// byte that has one, so the depth stays near that of two 8-bit encoders
localparam GROUPS = (WIDTH + 7) / 8;
localparam PADDED = GROUPS * 8;

function [2:0] lowest_of_eight;
    input [7:0] value;
    reg low_half;
    reg [3:0] half;
    reg low_pair;
    reg even;
    begin
        low_half = |value[3:0];
        half = low_half ? value[3:0] : value[7:4];
        low_pair = |half[1:0];
        even = low_pair ? half[0] : half[2];
        lowest_of_eight = {~low_half, ~low_pair, ~even};
    end
endfunction

wire [PADDED-1:0] padded;
wire [7:0] group_any;
wire [23:0] group_index;
wire [2:0] group_select;

generate
    if (PADDED > WIDTH) begin : g_pad
        assign padded = {{(PADDED - WIDTH){1'b0}}, bits};
    end else begin : g_nopad
        assign padded = bits;
    end
endgenerate

genvar g;
generate
    for (g = 0; g < 8; g = g + 1) begin : g_group
        if (g < GROUPS) begin : g_used
            assign group_any[g] = |padded[8*g +: 8];
            assign group_index[3*g +: 3] = lowest_of_eight(padded[8*g +: 8]);
        end else begin : g_unused
            assign group_any[g] = 1'b0;
            assign group_index[3*g +: 3] = 3'd0;
        end
    end
endgenerate

assign group_select = lowest_of_eight(group_any);
assign found = |group_any;
assign index = {group_select, group_index[3*group_select +: 3]};

endmodule
