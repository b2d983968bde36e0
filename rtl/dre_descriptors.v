module dre_descriptors (
    input wire core_clk,
    input wire core_rst,
    input wire scan_mode,
    input wire run_aborting,
    input wire [7:0] cfg_retire_die,
    input wire [32*21-1:0] cfg_block_table,

    input wire alloc_valid,
    input wire [7:0] alloc_entry,
    input wire [4:0] alloc_slot,
    input wire [10:0] alloc_sector,

    input wire eg_start_valid,
    input wire [7:0] eg_start_entry,
    input wire [39:0] eg_start_ppa,

    input wire ing_done_valid,
    input wire [7:0] ing_done_entry,
    input wire ing_done_ok,

    output reg rbq_valid,
    output reg [7:0] rbq_entry,
    output reg [39:0] rbq_src_ppa,
    input wire rbq_ready,

    input wire lookup_valid,
    input wire [7:0] lookup_entry,
    output wire lookup_ready,
    output reg lookup_done,
    output reg [39:0] lookup_old_ppa,
    output reg [39:0] lookup_new_ppa
);

// descriptor word: link [63:56], slot [55:51], sector [50:40], new address [39:0].
// the link byte chains the failed primaries that wait for a rebuild, in the
// order they failed, so that queue needs no storage of its own.

localparam [2:0] IDLE = 3'd0;
localparam [2:0] WAIT = 3'd1;
localparam [2:0] WRITE = 3'd2;

localparam [1:0] OP_NEW = 2'd0;
localparam [1:0] OP_LINK = 2'd1;
localparam [1:0] OP_POP = 2'd2;
localparam [1:0] OP_LOOKUP = 2'd3;

// macro request registers
reg [1:0] mem_ce;
reg mem_we;
reg [6:0] mem_addr;
reg [63:0] mem_wdata;
wire [63:0] bank0_rdata;
wire [63:0] bank1_rdata;

dre_sram_128x64 u_bank0 (
    .clk(core_clk),
    .scan_mode(scan_mode),
    .ce(mem_ce[0]),
    .we(mem_we),
    .addr(mem_addr),
    .wdata(mem_wdata),
    .rdata(bank0_rdata)
);

dre_sram_128x64 u_bank1 (
    .clk(core_clk),
    .scan_mode(scan_mode),
    .ce(mem_ce[1]),
    .we(mem_we),
    .addr(mem_addr),
    .wdata(mem_wdata),
    .rdata(bank1_rdata)
);

// new addresses from egress
reg [1:0] egress_count;
reg [7:0] egress_entry0;
reg [39:0] egress_ppa0;
reg [7:0] egress_entry1;
reg [39:0] egress_ppa1;

// failed primaries to append
reg [7:0] append_entry [0:3];
reg [1:0] append_write_ptr;
reg [1:0] append_read_ptr;
reg [2:0] append_count;
wire [7:0] append_head;

// rebuild list
reg [7:0] list_count;
reg [7:0] list_head;
reg [7:0] list_tail;

// sequencer
reg [2:0] state;
reg [1:0] op;
reg [7:0] op_entry;
// copy of op_entry[0] that only selects the read bank
reg op_bank;
reg [39:0] op_ppa;
reg [7:0] op_link;
reg [63:0] op_word;
reg [2:0] read_stage;

wire start_new;
wire start_link;
wire start_first;
wire start_lookup;
wire start_pop;
wire start_read;
wire egress_pop;
wire append_pop;
wire append_push;
wire read_done;
wire [63:0] read_word;
wire [4:0] read_slot;
wire [39:0] read_old_ppa;

assign append_push = ing_done_valid & ~ing_done_ok & ~run_aborting;

// priority: new address, append, lookup, pop; an allocation write takes the
// port in its own cycle and the sequencer waits
assign append_head = append_entry[append_read_ptr];
assign start_new = (state == IDLE) & ~alloc_valid & (egress_count != 2'd0);
assign start_link = (state == IDLE) & ~alloc_valid & (egress_count == 2'd0) & (append_count != 3'd0) & (list_count != 8'd0) & ~run_aborting;
assign start_first = (state == IDLE) & (egress_count == 2'd0) & (append_count != 3'd0) & (list_count == 8'd0) & ~run_aborting;
assign start_lookup = (state == IDLE) & ~alloc_valid & (egress_count == 2'd0) & ((append_count == 3'd0) | run_aborting) & lookup_valid;
assign start_pop = (state == IDLE) & ~alloc_valid & (egress_count == 2'd0) & (append_count == 3'd0) & ~lookup_valid & (list_count != 8'd0) & ~rbq_valid & ~run_aborting;
assign start_read = start_new | start_lookup | start_link | start_pop;
assign lookup_ready = start_lookup;
assign egress_pop = start_new;
assign append_pop = start_link | start_first;

assign read_done = read_stage[2];
assign read_word = op_bank ? bank1_rdata : bank0_rdata;
assign read_slot = read_word[55:51];
assign read_old_ppa = {cfg_retire_die, cfg_block_table[21*read_slot +: 21], read_word[50:40]};

always @(posedge core_clk) begin
    if (core_rst) begin
        egress_count <= 2'd0;
        egress_entry0 <= 8'd0;
        egress_ppa0 <= 40'd0;
        egress_entry1 <= 8'd0;
        egress_ppa1 <= 40'd0;
    end else begin
        if (egress_pop) begin
            egress_entry0 <= egress_entry1;
            egress_ppa0 <= egress_ppa1;
        end
        if (eg_start_valid) begin
            if ((egress_count == 2'd0) | ((egress_count == 2'd1) & egress_pop)) begin
                egress_entry0 <= eg_start_entry;
                egress_ppa0 <= eg_start_ppa;
            end else begin
                egress_entry1 <= eg_start_entry;
                egress_ppa1 <= eg_start_ppa;
            end
        end
        egress_count <= egress_count + {1'b0, eg_start_valid} - {1'b0, egress_pop};
    end
end

integer k;

always @(posedge core_clk) begin
    if (core_rst) begin
        for (k = 0; k < 4; k = k + 1) begin
            append_entry[k] <= 8'd0;
        end
    end else if (append_push) begin
        append_entry[append_write_ptr] <= ing_done_entry;
    end
end

always @(posedge core_clk) begin
    if (core_rst | run_aborting) begin
        append_write_ptr <= 2'd0;
        append_read_ptr <= 2'd0;
        append_count <= 3'd0;
    end else begin
        if (append_push) begin
            append_write_ptr <= append_write_ptr + 2'd1;
        end
        if (append_pop) begin
            append_read_ptr <= append_read_ptr + 2'd1;
        end
        append_count <= append_count + {2'd0, append_push} - {2'd0, append_pop};
    end
end

// sequencer and rebuild list
reg [2:0] state_next;
reg [63:0] op_word_next;

always @* begin
    state_next = state;
    op_word_next = op_word;
    if (start_read) begin
        state_next = WAIT;
    end else if ((state == WAIT) & read_done) begin
        if (op == OP_NEW) begin
            state_next = WRITE;
            op_word_next = {read_word[63:40], op_ppa};
        end else if (op == OP_LINK) begin
            state_next = WRITE;
            op_word_next = {op_link, read_word[55:0]};
        end else begin
            state_next = IDLE;
        end
    end else if ((state == WRITE) & ~alloc_valid) begin
        state_next = IDLE;
    end
end

always @(posedge core_clk) begin
    if (core_rst) begin
        state <= IDLE;
        op <= OP_NEW;
        op_entry <= 8'd0;
        op_ppa <= 40'd0;
        op_link <= 8'd0;
        op_word <= 64'd0;
        read_stage <= 3'd0;
        list_count <= 8'd0;
        list_head <= 8'd0;
        list_tail <= 8'd0;
    end else begin
        read_stage <= {read_stage[1:0], start_read};

        state <= state_next;
        op_word <= op_word_next;
        if (start_new) begin
            op <= OP_NEW;
            op_entry <= egress_entry0;
            op_bank <= egress_entry0[0];
            op_ppa <= egress_ppa0;
        end else if (start_lookup) begin
            op <= OP_LOOKUP;
            op_entry <= lookup_entry;
            op_bank <= lookup_entry[0];
        end else if (start_link) begin
            op <= OP_LINK;
            op_entry <= list_tail;
            op_bank <= list_tail[0];
            op_link <= append_head;
        end else if (start_pop) begin
            op <= OP_POP;
            op_entry <= list_head;
            op_bank <= list_head[0];
        end

        // the count changes when a pop is issued and when a link is written,
        // so no append can see a list that a pop in flight is emptying
        if (run_aborting) begin
            list_count <= 8'd0;
        end else if (start_first) begin
            list_count <= 8'd1;
            list_head <= append_head;
            list_tail <= append_head;
        end else if (start_pop) begin
            list_count <= list_count - 8'd1;
        end else if ((state == WAIT) & read_done & (op == OP_POP)) begin
            list_head <= read_word[63:56];
        end else if ((state == WRITE) & ~alloc_valid & (op == OP_LINK)) begin
            list_count <= list_count + 8'd1;
            list_tail <= op_link;
        end
    end
end

// macro port
always @(posedge core_clk) begin
    if (core_rst) begin
        mem_ce <= 2'b00;
        mem_we <= 1'b0;
        mem_addr <= 7'd0;
        mem_wdata <= 64'd0;
    end else if (alloc_valid) begin
        mem_ce <= {alloc_entry[0], ~alloc_entry[0]};
        mem_we <= 1'b1;
        mem_addr <= alloc_entry[7:1];
        mem_wdata <= {8'd0, alloc_slot, alloc_sector, 40'd0};
    end else if (state == WRITE) begin
        mem_ce <= {op_entry[0], ~op_entry[0]};
        mem_we <= 1'b1;
        mem_addr <= op_entry[7:1];
        mem_wdata <= op_word;
    end else if (start_read) begin
        mem_ce <= start_new ? {egress_entry0[0], ~egress_entry0[0]} : start_lookup ? {lookup_entry[0], ~lookup_entry[0]} : start_link ? {list_tail[0], ~list_tail[0]} : {list_head[0], ~list_head[0]};
        mem_we <= 1'b0;
        mem_addr <= start_new ? egress_entry0[7:1] : start_lookup ? lookup_entry[7:1] : start_link ? list_tail[7:1] : list_head[7:1];
        mem_wdata <= 64'd0;
    end else begin
        mem_ce <= 2'b00;
        mem_we <= 1'b0;
        mem_addr <= 7'd0;
        mem_wdata <= 64'd0;
    end
end

// rebuild queue output
always @(posedge core_clk) begin
    if (core_rst) begin
        rbq_valid <= 1'b0;
        rbq_entry <= 8'd0;
        rbq_src_ppa <= 40'd0;
    end else if ((state == WAIT) & read_done & (op == OP_POP) & ~run_aborting) begin
        rbq_valid <= 1'b1;
        rbq_entry <= op_entry;
        rbq_src_ppa <= read_old_ppa;
    end else if (rbq_ready | run_aborting) begin
        rbq_valid <= 1'b0;
        rbq_entry <= 8'd0;
        rbq_src_ppa <= 40'd0;
    end
end

// lookup response
always @(posedge core_clk) begin
    if (core_rst) begin
        lookup_done <= 1'b0;
        lookup_old_ppa <= 40'd0;
        lookup_new_ppa <= 40'd0;
    end else begin
        lookup_done <= (state == WAIT) & read_done & (op == OP_LOOKUP);
        if ((state == WAIT) & read_done & (op == OP_LOOKUP)) begin
            lookup_old_ppa <= read_old_ppa;
            lookup_new_ppa <= read_word[39:0];
        end
    end
end

endmodule
