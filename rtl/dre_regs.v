module dre_regs (
    input wire apb_clk,
    input wire apb_rst,
    input wire apb_psel,
    input wire apb_penable,
    input wire apb_pwrite,
    input wire [11:0] apb_paddr,
    input wire [31:0] apb_pwdata,
    output reg [31:0] apb_prdata,
    output reg apb_pslverr,
    output reg irq,

    input wire core_in_reset,
    input wire start_busy,
    input wire run_busy,
    input wire run_draining,
    input wire run_done,
    input wire run_aborted,
    input wire run_scan_done,
    output wire start_request,
    output wire abort_request,
    output reg [5:0] run_blocks,
    output reg [7:0] retire_die,
    output reg log_done,
    output wire [16*8-1:0] stripe_die,
    output wire [32*21-1:0] block_table,

    input wire [3:0] spare_level,
    output wire spare_push,
    output wire [28:0] spare_push_block,

    input wire [4:0] event_level,
    input wire [63:0] event_head,
    output wire event_pop,

    input wire access_busy,
    input wire access_done,
    input wire [63:0] access_rdata,
    output wire access_request,
    output reg access_write,
    output reg [11:0] core_address,
    output wire [63:0] core_data
);

localparam ADDR_CTRL = 12'h000;
localparam ADDR_STATUS = 12'h004;
localparam ADDR_IRQ_STATUS = 12'h008;
localparam ADDR_IRQ_ENABLE = 12'h00C;
localparam ADDR_RUN_BLOCKS = 12'h010;
localparam ADDR_RETIRE_DIE = 12'h014;
localparam ADDR_OPTIONS = 12'h018;
localparam ADDR_SPARE_PUSH = 12'h020;
localparam ADDR_SPARE_LEVEL = 12'h024;
localparam ADDR_EVENT_LO = 12'h028;
localparam ADDR_EVENT_HI = 12'h02C;
localparam ADDR_EVENT_LEVEL = 12'h030;
localparam ADDR_CORE_ADDR = 12'h040;
localparam ADDR_CORE_DATA_LO = 12'h044;
localparam ADDR_CORE_DATA_HI = 12'h048;
localparam ADDR_CORE_CMD = 12'h04C;

reg [31:0] stripe_die_word [0:3];
reg [20:0] block_table_entry [0:31];
reg [2:0] irq_status;
reg [2:0] irq_enable;
reg [31:0] core_data_low;
reg [31:0] core_data_high;
reg busy_last;
reg access_allowed;

wire setup_phase;
wire access_phase;
wire write_access;
wire read_access;
wire is_stripe_die;
wire is_block_table;
wire [3:0] stripe_select;
wire [31:0] table_select;
wire status_busy;
wire run_blocks_valid;
wire start_bit;
wire abort_bit;
wire [1:0] command;
wire spare_full;
wire event_empty;
reg [31:0] read_value;
reg access_error;
reg [2:0] irq_set;
wire [2:0] irq_clear;

// apb phases, response registered at the end of the setup phase
assign setup_phase = apb_psel & ~apb_penable;
assign access_phase = apb_psel & apb_penable;
assign write_access = access_phase & apb_pwrite & access_allowed;
assign read_access = access_phase & ~apb_pwrite & access_allowed;

assign is_stripe_die = (apb_paddr[11:4] == 8'h08) & (apb_paddr[1:0] == 2'b00);
assign is_block_table = (apb_paddr[11:7] == 5'b00010) & (apb_paddr[1:0] == 2'b00);

assign stripe_select = 4'd1 << apb_paddr[3:2];
assign table_select = 32'd1 << apb_paddr[6:2];

assign status_busy = start_busy | run_busy;
assign run_blocks_valid = (run_blocks != 6'd0) & (run_blocks <= 6'd32);
assign start_bit = apb_pwdata[0];
assign abort_bit = apb_pwdata[1];
assign command = apb_pwdata[1:0];
assign spare_full = spare_level[3];
assign event_empty = (event_level == 5'd0);

// read mux
always @(*) begin
    read_value = 32'd0;
    if (is_stripe_die) begin
        read_value = stripe_die_word[apb_paddr[3:2]];
    end else if (is_block_table) begin
        read_value = {11'd0, block_table_entry[apb_paddr[6:2]]};
    end else begin
        case (apb_paddr)
            ADDR_STATUS: read_value = {26'd0, run_scan_done, run_aborted, run_done, core_in_reset, run_draining, status_busy};
            ADDR_IRQ_STATUS: read_value = {29'd0, irq_status};
            ADDR_IRQ_ENABLE: read_value = {29'd0, irq_enable};
            ADDR_RUN_BLOCKS: read_value = {26'd0, run_blocks};
            ADDR_RETIRE_DIE: read_value = {24'd0, retire_die};
            ADDR_OPTIONS: read_value = {31'd0, log_done};
            ADDR_SPARE_LEVEL: read_value = {28'd0, spare_level};
            ADDR_EVENT_LO: read_value = event_head[31:0];
            ADDR_EVENT_HI: read_value = event_head[63:32];
            ADDR_EVENT_LEVEL: read_value = {27'd0, event_level};
            ADDR_CORE_ADDR: read_value = {20'd0, core_address};
            ADDR_CORE_DATA_LO: read_value = core_data_low;
            ADDR_CORE_DATA_HI: read_value = core_data_high;
            ADDR_CORE_CMD: read_value = {31'd0, access_busy};
            default: read_value = 32'd0;
        endcase
    end
end

// refused accesses
always @(*) begin
    access_error = 1'b0;
    if (apb_pwrite) begin
        case (apb_paddr)
            ADDR_CTRL: access_error = core_in_reset | (start_bit & (status_busy | ~run_blocks_valid));
            ADDR_SPARE_PUSH: access_error = core_in_reset | spare_full;
            ADDR_CORE_ADDR: access_error = access_busy;
            ADDR_CORE_DATA_LO: access_error = access_busy;
            ADDR_CORE_DATA_HI: access_error = access_busy;
            ADDR_CORE_CMD: access_error = core_in_reset | access_busy | ((command == 2'd2) & (core_address[11:10] != 2'b00));
            default: access_error = 1'b0;
        endcase
    end else begin
        access_error = (apb_paddr == ADDR_EVENT_HI) & event_empty;
    end
end

// an access whose setup phase falls in reset gets pslverr and has no effect
always @(posedge apb_clk) begin
    if (setup_phase) begin
        apb_prdata <= (apb_pwrite | apb_rst) ? 32'd0 : read_value;
        apb_pslverr <= apb_rst | access_error;
        access_allowed <= ~apb_rst & ~access_error;
    end else begin
        apb_prdata <= 32'd0;
        apb_pslverr <= 1'b0;
        access_allowed <= 1'b0;
    end
end

// control and crossings
assign start_request = write_access & (apb_paddr == ADDR_CTRL) & start_bit;
assign abort_request = write_access & (apb_paddr == ADDR_CTRL) & ~start_bit & abort_bit & status_busy & ~run_draining;
assign spare_push = write_access & (apb_paddr == ADDR_SPARE_PUSH);
assign spare_push_block = apb_pwdata[28:0];
assign event_pop = read_access & (apb_paddr == ADDR_EVENT_HI);
assign access_request = write_access & (apb_paddr == ADDR_CORE_CMD) & ((command == 2'd1) | (command == 2'd2));

// configuration
always @(posedge apb_clk) begin
    if (apb_rst) begin
        run_blocks <= 6'd32;
        retire_die <= 8'd0;
        log_done <= 1'b0;
        irq_enable <= 3'd0;
    end else if (write_access) begin
        case (apb_paddr)
            ADDR_RUN_BLOCKS: run_blocks <= apb_pwdata[5:0];
            ADDR_RETIRE_DIE: retire_die <= apb_pwdata[7:0];
            ADDR_OPTIONS: log_done <= apb_pwdata[0];
            ADDR_IRQ_ENABLE: irq_enable <= apb_pwdata[2:0];
            default: begin
            end
        endcase
    end
end

genvar slot;
generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_stripe_die
        always @(posedge apb_clk) begin
            if (apb_rst) begin
                stripe_die_word[slot] <= 32'd0;
            end else if (write_access & is_stripe_die & stripe_select[slot]) begin
                stripe_die_word[slot] <= apb_pwdata;
            end
        end

        assign stripe_die[32*slot+31:32*slot] = stripe_die_word[slot];
    end

    for (slot = 0; slot < 32; slot = slot + 1) begin : g_block_table
        always @(posedge apb_clk) begin
            if (apb_rst) begin
                block_table_entry[slot] <= 21'd0;
            end else if (write_access & is_block_table & table_select[slot]) begin
                block_table_entry[slot] <= apb_pwdata[20:0];
            end
        end

        assign block_table[21*slot+20:21*slot] = block_table_entry[slot];
    end
endgenerate

// core access holding registers, no reset
always @(posedge apb_clk) begin
    if (write_access & (apb_paddr == ADDR_CORE_ADDR)) begin
        core_address <= apb_pwdata[11:0];
    end
    if (access_request) begin
        access_write <= command[1];
    end
    if (access_done & ~access_write) begin
        core_data_low <= access_rdata[31:0];
    end else if (write_access & (apb_paddr == ADDR_CORE_DATA_LO)) begin
        core_data_low <= apb_pwdata;
    end
    if (access_done & ~access_write) begin
        core_data_high <= access_rdata[63:32];
    end else if (write_access & (apb_paddr == ADDR_CORE_DATA_HI)) begin
        core_data_high <= apb_pwdata;
    end
end

assign core_data = {core_data_high, core_data_low};

// interrupts, a set wins over a clear in the same cycle
always @(*) begin
    irq_set[0] = busy_last & ~status_busy;
    irq_set[1] = ~event_empty;
    irq_set[2] = status_busy & ~run_draining & ~core_in_reset & (spare_level == 4'd0);
end

assign irq_clear = (write_access & (apb_paddr == ADDR_IRQ_STATUS)) ? apb_pwdata[2:0] : 3'd0;

always @(posedge apb_clk) begin
    if (apb_rst) begin
        busy_last <= 1'b0;
        irq_status <= 3'd0;
        irq <= 1'b0;
    end else begin
        busy_last <= status_busy;
        irq_status <= irq_set | (irq_status & ~irq_clear);
        irq <= |(irq_status & irq_enable);
    end
end

endmodule
