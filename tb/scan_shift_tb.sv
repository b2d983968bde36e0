`timescale 1ns/1ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam int CHAINS = 16;

  // clocks and modes
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // functional inputs held idle
  feale_dre dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .in_valid(1'b0),
    .in_ready(),
    .in_data(128'd0),
    .in_last(1'b0),
    .in_tag(9'd0),
    .in_fail(1'b0),
    .in_lba(36'd0),
    .in_guard(64'd0),
    .rd_valid(),
    .rd_ready(1'b0),
    .rd_ppa(),
    .rd_tag(),
    .out_valid(),
    .out_ready(1'b0),
    .out_data(),
    .out_last(),
    .out_tag(),
    .out_ppa(),
    .out_lba(),
    .out_guard(),
    .pg_valid(1'b0),
    .pg_ready(),
    .pg_tag(8'd0),
    .pg_fail(1'b0),
    .map_req_valid(),
    .map_req_ready(1'b0),
    .map_req_write(),
    .map_req_tag(),
    .map_req_lba(),
    .map_req_entry(),
    .map_rsp_valid(1'b0),
    .map_rsp_tag(8'd0),
    .map_rsp_entry(96'd0),
    .snp_valid(1'b0),
    .snp_lba(36'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .irq(),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both shift clocks rise together
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;

  int margin = 100;
  int seed = 1;
  int cycles;
  int longest;
  int errors = 0;
  int mismatches [CHAINS];
  int checked [CHAINS];
  bit [CHAINS-1:0] stream [];
  bit [31:0] state [CHAINS];

  // one xorshift generator for each chain
  function automatic bit next_bit(int chain);
    bit [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[31];
  endfunction

  task automatic fail(string message);
    $display("FAIL %s", message);
    errors++;
  endtask

  initial begin
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("seed=%d", seed));

    // chain file against the netlist and the ports
    if (CHAIN_COUNT != CHAINS)
      fail($sformatf("the chain file lists %0d chains, the block has %0d scan ports", CHAIN_COUNT, CHAINS));
    if (CHAIN_FILE_FLOPS != NETLIST_SCAN_FLOPS)
      fail($sformatf("the chains hold %0d flops, the netlist has %0d scan flops", CHAIN_FILE_FLOPS, NETLIST_SCAN_FLOPS));
    if (CHAIN_FILE_ERRORS != 0)
      fail($sformatf("%0d chain lines are missing, repeated or miscounted", CHAIN_FILE_ERRORS));
    if (UNKNOWN_NAMES != 0)
      fail($sformatf("%0d chain file names are no scan flop of the netlist", UNKNOWN_NAMES));
    if (REPEATED_NAMES != 0)
      fail($sformatf("%0d flops are named in more than one chain", REPEATED_NAMES));

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
      state[chain] = 32'h9E37_79B9 ^ (seed * 32'h0001_0003) ^ (chain * 32'h2545_F491);
      if (state[chain] == 0)
        state[chain] = 1;
      mismatches[chain] = 0;
      checked[chain] = 0;
    end
    cycles = longest + margin;
    stream = new[cycles];

    // drive on the falling edge, after checking what the rising edge shifted out
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        bit expected;
        first = cycle - CHAIN_LENGTH[chain];
        if (first >= 0) begin
          expected = stream[first][chain] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3)
              $display("FAIL chain %0d cycle %0d: scan_out %b, expected %b (bit %0d shifted in)",
                       chain, cycle, scan_out[chain], expected, first);
            mismatches[chain]++;
          end
        end
        stream[cycle][chain] = next_bit(chain);
      end
      scan_in = stream[cycle];
    end

    // per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %s, %5d cycles checked, %0d mismatches", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "non-inverting", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0)
        fail($sformatf("chain %0d does not shift its stream through %0d flops", chain, CHAIN_LENGTH[chain]));
      if (checked[chain] < margin)
        fail($sformatf("chain %0d is checked in only %0d cycles", chain, checked[chain]));
    end

    $display("summary: %0d chains, %0d of %0d scan flops in chains, %0d shift cycles, %0d failures",
             CHAINS, CHAIN_FILE_FLOPS, NETLIST_SCAN_FLOPS, cycles, errors);
    if (errors == 0)
      $display("PASS");
    else
      $error("scan shift failed");
    $finish;
  end

endmodule
