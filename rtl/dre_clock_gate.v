module dre_clock_gate (
    input wire clk,
    input wire enable,
    input wire test_enable,
    input wire reset,
    output wire gated_clk
);

wire cell_enable;

// keep the clock running during reset so the synchronous reset reaches every gated flop
assign cell_enable = enable | reset;

ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(cell_enable),
    .SE(test_enable),
    .GCLK(gated_clk)
);

endmodule
