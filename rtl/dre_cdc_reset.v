module dre_cdc_reset (
    input wire core_clk,
    input wire core_rst,
    input wire apb_clk,
    input wire apb_rst,
    output wire core_block,
    output wire core_clear,
    output wire core_apb_in_reset,
    output wire apb_block,
    output wire apb_clear,
    output wire apb_core_in_reset
);

wire core_request;
wire core_acknowledge;
wire apb_request;
wire apb_acknowledge;

dre_cdc_reset_side u_core_side (
    .clk(core_clk),
    .rst(core_rst),
    .other_rst(apb_rst),
    .other_request(apb_request),
    .other_acknowledge(apb_acknowledge),
    .request(core_request),
    .acknowledge(core_acknowledge),
    .block(core_block),
    .clear(core_clear),
    .other_in_reset(core_apb_in_reset)
);

dre_cdc_reset_side u_apb_side (
    .clk(apb_clk),
    .rst(apb_rst),
    .other_rst(core_rst),
    .other_request(core_request),
    .other_acknowledge(core_acknowledge),
    .request(apb_request),
    .acknowledge(apb_acknowledge),
    .block(apb_block),
    .clear(apb_clear),
    .other_in_reset(apb_core_in_reset)
);

endmodule
