`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD_NS = 0.6896;
  localparam real APB_PERIOD_NS = 5.0;
  localparam real RESET_NS = 160.0;
  localparam int SETTLE_CYCLES = 4;
  localparam int READY_CYCLES = 8;
  localparam int WINDOW_ENTRIES = 192;

  // clocks and resets
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  // outputs
  wire in_ready;
  wire rd_valid;
  wire [39:0] rd_ppa;
  wire [8:0] rd_tag;
  wire out_valid;
  wire [127:0] out_data;
  wire out_last;
  wire [7:0] out_tag;
  wire [39:0] out_ppa;
  wire [35:0] out_lba;
  wire [63:0] out_guard;
  wire pg_ready;
  wire map_req_valid;
  wire map_req_write;
  wire [7:0] map_req_tag;
  wire [35:0] map_req_lba;
  wire [95:0] map_req_entry;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  wire [15:0] scan_out;

  // every input idle and known, functional mode
  feale_dre dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(128'd0),
    .in_last(1'b0),
    .in_tag(9'd0),
    .in_fail(1'b0),
    .in_lba(36'd0),
    .in_guard(64'd0),
    .rd_valid(rd_valid),
    .rd_ready(1'b0),
    .rd_ppa(rd_ppa),
    .rd_tag(rd_tag),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_data(out_data),
    .out_last(out_last),
    .out_tag(out_tag),
    .out_ppa(out_ppa),
    .out_lba(out_lba),
    .out_guard(out_guard),
    .pg_valid(1'b0),
    .pg_ready(pg_ready),
    .pg_tag(8'd0),
    .pg_fail(1'b0),
    .map_req_valid(map_req_valid),
    .map_req_ready(1'b0),
    .map_req_write(map_req_write),
    .map_req_tag(map_req_tag),
    .map_req_lba(map_req_lba),
    .map_req_entry(map_req_entry),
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
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;

  int window_cycles = 1000;
  int errors = 0;
  int cycles_checked = 0;
  int reported [string];
  string phase = "power-up";

  // after the first release every output is checked on every core_clk falling edge
  bit checking = 1'b0;

  // consecutive edges that sample each reset pin low or high
  int core_low_edges = 0;
  int core_high_edges = 0;
  int apb_low_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges <= 0;
      core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n)
      apb_low_edges <= apb_low_edges + 1;
    else
      apb_low_edges <= 0;
  end

  // the first three failures of each rule are printed
  task automatic fail(string rule, string message);
    if (!reported.exists(rule))
      reported[rule] = 0;
    if (reported[rule] < 3)
      $display("FAIL %0.2f ns, %s: %s", $realtime, phase, message);
    reported[rule]++;
    errors++;
  endtask

  task automatic known(string name, logic value);
    if ($isunknown(value))
      fail({name, " unknown"}, $sformatf("%s is %b", name, value));
  endtask

  task automatic held(string name, logic value, logic expected, string reason);
    if (value !== expected)
      fail({name, " ", reason}, $sformatf("%s is %b, expected %b %s", name, value, expected, reason));
  endtask

  task automatic zero(string name, logic [127:0] value, string reason);
    if (value !== '0)
      fail({name, " not zero"}, $sformatf("%s is %0h, zero %s", name, value, reason));
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      cycles_checked++;

      // control outputs
      known("in_ready", in_ready);
      known("rd_valid", rd_valid);
      known("out_valid", out_valid);
      known("pg_ready", pg_ready);
      known("map_req_valid", map_req_valid);
      known("map_req_write", map_req_write);
      known("apb_pready", apb_pready);
      known("apb_pslverr", apb_pslverr);
      known("irq", irq);

      // no run is started, so no request leaves the engine
      held("rd_valid", rd_valid, 1'b0, "while idle");
      held("out_valid", out_valid, 1'b0, "while idle");
      held("map_req_valid", map_req_valid, 1'b0, "while idle");

      // payload hygiene
      if (rd_valid !== 1'b1) begin
        zero("rd_ppa", rd_ppa, "while rd_valid is low");
        zero("rd_tag", rd_tag, "while rd_valid is low");
      end
      if (out_valid !== 1'b1) begin
        zero("out_data", out_data, "while out_valid is low");
        zero("out_last", out_last, "while out_valid is low");
        zero("out_tag", out_tag, "while out_valid is low");
        zero("out_ppa", out_ppa, "while out_valid is low");
        zero("out_lba", out_lba, "while out_valid is low");
        zero("out_guard", out_guard, "while out_valid is low");
      end
      if (map_req_valid !== 1'b1) begin
        zero("map_req_write", map_req_write, "while map_req_valid is low");
        zero("map_req_tag", map_req_tag, "while map_req_valid is low");
        zero("map_req_lba", map_req_lba, "while map_req_valid is low");
        zero("map_req_entry", map_req_entry, "while map_req_valid is low");
      end
      zero("apb_prdata", apb_prdata, "outside a read access");
      zero("scan_out", scan_out, "in functional operation");

`ifdef RESET_TB_WINDOW
      // every window entry is free and known once the core is out of reset
      if (core_rst_n && core_high_edges >= READY_CYCLES)
        for (int entry = 0; entry < WINDOW_ENTRIES; entry++)
          if (dut.u_window.entry_free[entry] !== 1'b1)
            fail("window entry not free", $sformatf("window entry %0d free flag %b after core reset", entry,
                 dut.u_window.entry_free[entry]));
`endif
    end

    // values during a core reset, from its second edge
    if (!core_rst_n && core_low_edges >= 2) begin
      held("in_ready", in_ready, 1'b0, "in core reset");
      held("pg_ready", pg_ready, 1'b0, "in core reset");
      held("rd_valid", rd_valid, 1'b0, "in core reset");
      held("out_valid", out_valid, 1'b0, "in core reset");
      held("map_req_valid", map_req_valid, 1'b0, "in core reset");
    end

    // ready again by the eighth edge after release
    if (checking && core_rst_n && core_high_edges >= READY_CYCLES) begin
      held("in_ready", in_ready, 1'b1, "after core reset");
      held("pg_ready", pg_ready, 1'b1, "after core reset");
    end

    // values during an apb reset, from its first edge
    if (!apb_rst_n && apb_low_edges >= 1)
      held("irq", irq, 1'b0, "in apb reset");
  end

  task automatic hold_reset(bit core, bit apb);
    // pins move 0.2 ns after a core_clk edge, so the release is away from both clocks' edges
    #(0.2);
    if (core)
      core_rst_n = 1'b0;
    if (apb)
      apb_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
  endtask

  task automatic run_window();
    repeat (window_cycles)
      @(posedge core_clk);
  endtask

  initial begin
    void'($value$plusargs("window=%d", window_cycles));

    // power-up: both pins low together for the minimum length
    phase = "both resets";
    hold_reset(1'b1, 1'b1);
    repeat (SETTLE_CYCLES)
      @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b1;
    run_window();

    phase = "core reset alone";
    hold_reset(1'b1, 1'b0);
    run_window();

    phase = "apb reset alone";
    hold_reset(1'b0, 1'b1);
    run_window();

    foreach (reported[rule])
      $display("failures of %s: %0d", rule, reported[rule]);
    $display("summary: %0d core cycles after 3 resets of %0.0f ns, 9 control and 14 payload outputs, %0d failures",
             cycles_checked, RESET_NS, errors);
    if (errors == 0)
      $display("PASS");
    else
      $error("reset check failed");
    $finish;
  end

endmodule
