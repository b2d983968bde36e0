module dre_reset_sync (
    input wire clk,
    input wire rst_n,
    input wire scan_mode,
    output wire rst
);

reg stage1;
reg stage2;
wire scan_mode_n;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
    end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
    end
end

// the tester drives reset directly in scan mode
// The bypass is one kit cell so that synthesis cannot merge it into the logic behind
// it, where case analysis on scan_mode would no longer cut the reset pin off.
INVx1_ASAP7_75t_R u_scan_mode_inverter (
    .A(scan_mode),
    .Y(scan_mode_n)
);

AOI22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode),
    .A2(rst_n),
    .B1(scan_mode_n),
    .B2(stage2),
    .Y(rst)
);

endmodule
