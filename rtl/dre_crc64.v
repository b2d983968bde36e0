module dre_crc64 (
    input wire clk,
    input wire core_rst,
    input wire scan_mode,
    input wire beat_valid,
    input wire beat_first,
    input wire beat_last,
    input wire [127:0] beat_data,
    input wire [63:0] guard,
    output wire match,
    output wire crc_done,
    output wire busy
);

// The state is kept in a basis where the 128-bit step is a Galois-form shift over bits 62:0
// with feedback from bit 62, and bit 63 is a fixed line of the step, so each state bit depends
// on at most two state bits. The data term and the guard are taken into that basis by the
// tables below, which scripts/crc_basis.py derives from the polynomial 0x42F0E1EBA9EA3693.
// The compare with the guard is made in the same basis, so the standard CRC is never formed.
localparam [62:0] FEEDBACK = 63'h41afa0a698a61271;

function [127:0] data_row;
    input integer row;
    begin
        case (row)
        0: data_row = 128'h62a5aeb20894478c69f3da88297e9ec3;
        1: data_row = 128'hc118fa4c75affdbdd030dcac3b1df8eb;
        2: data_row = 128'h9dacdd7bd6b4fa6afae6fa45189f4d8c;
        3: data_row = 128'h3c72dbaae207051e14042d1c6dc68e58;
        4: data_row = 128'h4e46e0ddeed6806461d0b665df8dd503;
        5: data_row = 128'h0be85256ec1148b2a42cf387cbaf3a39;
        6: data_row = 128'hfd89527e6d71d22e8cc350332f487f96;
        7: data_row = 128'hb7620864aa3b2fc61fab0ba81dc0b4a9;
        8: data_row = 128'h52edbb734a6c93221964a0d781b8ae15;
        9: data_row = 128'h229eaae62ffd2cb676d8226a63e1f7de;
        10: data_row = 128'he68a2bb89dc23794ea6b35809ec4d4e8;
        11: data_row = 128'h9bd3da01afec57120612c3e1e03d91dc;
        12: data_row = 128'h185458a4b884513a619ecb401eb33bdc;
        13: data_row = 128'h3c28426ba376dd96e0236c827e420fa5;
        14: data_row = 128'h5a92e99a913a9e72e4c362733fe77354;
        15: data_row = 128'h5f1881c581a549ea5adfdcc08e7b1a25;
        16: data_row = 128'hc49967b0f93e485652b8c2d70d76c690;
        17: data_row = 128'hcfeff01a221dffc6d4262581a14a3da7;
        18: data_row = 128'h97e127afcd721fd6437daca35f1c86d7;
        19: data_row = 128'hd53d15572816237484d34e0fbf0bb022;
        20: data_row = 128'hafc2ab34576b6e509ea2a3d0250bb329;
        21: data_row = 128'had1add9ede5eb3aeecafd8e0925ac488;
        22: data_row = 128'h159045980d97590e45813df6dca89cac;
        23: data_row = 128'hb6c49f0583abf458fe97c8aee54be8ef;
        24: data_row = 128'h2c68c0dcc59c0e7e977f94871e4ea93f;
        25: data_row = 128'h4d9996346628430cdb3236d505f10ea6;
        26: data_row = 128'hdc2263ee40c4075a020dcbf9cb926966;
        27: data_row = 128'h3fe9a8e524574d864808b701e15b17f7;
        28: data_row = 128'h44b2f781bf88f5dcd5aac72360db3395;
        29: data_row = 128'h2af2a6ed6fedc932d6681e440180cbc2;
        30: data_row = 128'h64bcd5225a42491af1fa1b49cac5ef8e;
        31: data_row = 128'h3569e57900a8a4f23e361b1c914d058d;
        32: data_row = 128'h58cf5cd797eb1e84ef1d400ab6e819f5;
        33: data_row = 128'he0fc7b87ac10965ea952c2848430bff5;
        34: data_row = 128'h1532bcaa87c6bc1c8a19797052b9b9aa;
        35: data_row = 128'hc57483293d410c28f5ca444c0d2a2e16;
        36: data_row = 128'h495c776d6bfe7940e0d5a5a8e45526ff;
        37: data_row = 128'h5ad72d29e3e051c6eb5b42cbc41dd187;
        38: data_row = 128'hda7b78f64a9a36b049a3dff22b9d6715;
        39: data_row = 128'hc73edd7b5cb49c60c3313f1790d39dd3;
        40: data_row = 128'h53118b315518f30a98d6ad3af35dc5e3;
        41: data_row = 128'h3a43ea322b1555fe8dc843125c9e1155;
        42: data_row = 128'h69040d563a8a75be2ee0440dc4fce6f5;
        43: data_row = 128'hc875c23a0a3db8d662ee9121cfc220cd;
        44: data_row = 128'ha9b3b28ddf48c2585b1031c9d488f495;
        45: data_row = 128'h48f20aef2747e1e8aa76b08cd17f52b7;
        46: data_row = 128'h00f06a7242172384380663456aff1e22;
        47: data_row = 128'h7e7da354dd8e981e78e1ece231944d84;
        48: data_row = 128'h63fa5e8a5ccca1de789c65ce904c1d73;
        49: data_row = 128'hcff90a912bee6a8c562b89434490d329;
        50: data_row = 128'ha42409ce196b2a7c330cf20c13f977b7;
        51: data_row = 128'h95bd6dd72a3867ea7e579e2dfaecf605;
        52: data_row = 128'h80ca3996234091fadbfb6c8fb54e476f;
        53: data_row = 128'hdaad2f7adb27c5e8025a05d34da8d5e0;
        54: data_row = 128'h0bfc030557fa136acadc2c50107649e6;
        55: data_row = 128'h943c7ec803dfea6c5ccefe96632a3d12;
        56: data_row = 128'hf8d753b153939e74a562eb757579b9a6;
        57: data_row = 128'h2103319cac53daa0d0ddcf3d9a037e5b;
        58: data_row = 128'h346bc71473281014f336f5336398e478;
        59: data_row = 128'h173ab4941e7509baf47960576884dc8e;
        60: data_row = 128'h79b8c859788a74fe8a4a7a19e5829cfd;
        61: data_row = 128'hdb5b48333667130235592c04274fbfa2;
        62: data_row = 128'hba83d09959ed7ec8b1ee8089a66a9442;
        63: data_row = 128'haaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaa;
        default: data_row = 128'd0;
        endcase
    end
endfunction

function [63:0] guard_row;
    input integer row;
    begin
        case (row)
        0: guard_row = 64'hc118fa4c75affdbd;
        1: guard_row = 64'h9dacdd7bd6b4fa6a;
        2: guard_row = 64'h3c72dbaae207051e;
        3: guard_row = 64'h2ce34e6fe642c7e8;
        4: guard_row = 64'h694dfce4e4850f3e;
        5: guard_row = 64'h9f2cfccc65e595a2;
        6: guard_row = 64'hb7620864aa3b2fc6;
        7: guard_row = 64'h52edbb734a6c9322;
        8: guard_row = 64'h403b045427696b3a;
        9: guard_row = 64'he68a2bb89dc23794;
        10: guard_row = 64'h9bd3da01afec5712;
        11: guard_row = 64'h7af1f616b01016b6;
        12: guard_row = 64'h3c28426ba376dd96;
        13: guard_row = 64'h5a92e99a913a9e72;
        14: guard_row = 64'h5f1881c581a549ea;
        15: guard_row = 64'hc49967b0f93e4856;
        16: guard_row = 64'had4a5ea82a89b84a;
        17: guard_row = 64'hf544891dc5e6585a;
        18: guard_row = 64'hd53d155728162374;
        19: guard_row = 64'hafc2ab34576b6e50;
        20: guard_row = 64'hcfbf732cd6caf422;
        21: guard_row = 64'h159045980d97590e;
        22: guard_row = 64'hd46131b78b3fb3d4;
        23: guard_row = 64'h2c68c0dcc59c0e7e;
        24: guard_row = 64'h4d9996346628430c;
        25: guard_row = 64'hdc2263ee40c4075a;
        26: guard_row = 64'h5d4c06572cc30a0a;
        27: guard_row = 64'h26175933b71cb250;
        28: guard_row = 64'h2af2a6ed6fedc932;
        29: guard_row = 64'h64bcd5225a42491a;
        30: guard_row = 64'h57cc4bcb083ce37e;
        31: guard_row = 64'h58cf5cd797eb1e84;
        32: guard_row = 64'h8259d535a484d1d2;
        33: guard_row = 64'h779712188f52fb90;
        34: guard_row = 64'hc57483293d410c28;
        35: guard_row = 64'h495c776d6bfe7940;
        36: guard_row = 64'h3872839beb74164a;
        37: guard_row = 64'hda7b78f64a9a36b0;
        38: guard_row = 64'ha59b73c95420dbec;
        39: guard_row = 64'h53118b315518f30a;
        40: guard_row = 64'h3a43ea322b1555fe;
        41: guard_row = 64'h69040d563a8a75be;
        42: guard_row = 64'hc875c23a0a3db8d6;
        43: guard_row = 64'ha9b3b28ddf48c258;
        44: guard_row = 64'h2a57a45d2fd3a664;
        45: guard_row = 64'h00f06a7242172384;
        46: guard_row = 64'h1cd80de6d51adf92;
        47: guard_row = 64'h015ff0385458e652;
        48: guard_row = 64'had5ca423237a2d00;
        49: guard_row = 64'hc681a77c11ff6df0;
        50: guard_row = 64'hf718c36522ac2066;
        51: guard_row = 64'h80ca3996234091fa;
        52: guard_row = 64'hb80881c8d3b38264;
        53: guard_row = 64'h0bfc030557fa136a;
        54: guard_row = 64'hf699d07a0b4bade0;
        55: guard_row = 64'h9a72fd035b07d9f8;
        56: guard_row = 64'h2103319cac53daa0;
        57: guard_row = 64'h346bc71473281014;
        58: guard_row = 64'h173ab4941e7509ba;
        59: guard_row = 64'h79b8c859788a74fe;
        60: guard_row = 64'hdb5b483336671302;
        61: guard_row = 64'hd8267e2b51793944;
        62: guard_row = 64'h62a5aeb20894478c;
        63: guard_row = 64'haaaaaaaaaaaaaaaa;
        default: guard_row = 64'd0;
        endcase
    end
endfunction

wire [4*64-1:0] data_term;
wire [63:0] guard_term;
wire [63:0] state_masked;
wire [63:0] state_next;
wire state_clk;
reg [4*64-1:0] data_q;
reg [63:0] guard_q;
reg part_valid_q;
reg [7:0] part_first_q;
reg part_last_q;
reg [63:0] state_q;
reg done_q;

genvar r;
genvar k;
generate
    for (r = 0; r < 64; r = r + 1) begin : matrix
        localparam [127:0] DATA_ROW = data_row(r);
        localparam [63:0] GUARD_ROW = guard_row(r);
        for (k = 0; k < 4; k = k + 1) begin : quarter
            assign data_term[64 * k + r] = ^(DATA_ROW[32 * k +: 32] & beat_data[32 * k +: 32]);
        end
        assign guard_term[r] = ^(GUARD_ROW & guard);
    end
endgenerate

// stage 1: data term in quarters and the guard, loaded every cycle
always @(posedge clk) begin
    data_q <= data_term;
    guard_q <= guard_term;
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

// first beat restarts from zero, each copy of the flag masks eight state bits
genvar m;
generate
    for (m = 0; m < 8; m = m + 1) begin : mask
        assign state_masked[8 * m +: 8] = state_q[8 * m +: 8] & {8{~part_first_q[m]}};
    end
endgenerate

// stage 2: state update, held by a clock gate between beats
assign state_next[62:0] = {state_masked[61:0], 1'b0} ^ (FEEDBACK & {63{state_masked[62]}});
assign state_next[63] = state_masked[63];

dre_clock_gate u_state_gate (
    .clk(clk),
    .enable(part_valid_q),
    .test_enable(scan_mode),
    .reset(core_rst),
    .gated_clk(state_clk)
);

always @(posedge state_clk) begin
    state_q <= state_next ^ data_q[63:0] ^ data_q[127:64] ^ data_q[191:128] ^ data_q[255:192];
end

// valid in the crc_done cycle, when guard has been held since the cycle before
assign match = (state_q == guard_q);
assign crc_done = done_q;
assign busy = part_valid_q | done_q;

endmodule
