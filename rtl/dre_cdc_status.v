module dre_cdc_status (
    input wire apb_clk,
    input wire stat_busy,
    input wire stat_draining,
    input wire stat_done,
    input wire stat_aborted,
    input wire stat_scan_done,
    output wire run_busy,
    output wire run_draining,
    output wire run_done,
    output wire run_aborted,
    output wire run_scan_done
);

// independent levels, each bit synchronized on its own
dre_sync #(.WIDTH(5)) u_sync_status (
    .clk(apb_clk),
    .d({stat_busy, stat_draining, stat_done, stat_aborted, stat_scan_done}),
    .q({run_busy, run_draining, run_done, run_aborted, run_scan_done})
);

endmodule
