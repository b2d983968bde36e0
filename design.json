{
  "top": "feale_dre",
  "files": [
    "rtl/dre_accumulator.v",
    "rtl/dre_cdc_access.v",
    "rtl/dre_cdc_control.v",
    "rtl/dre_cdc_event.v",
    "rtl/dre_cdc_reset.v",
    "rtl/dre_cdc_reset_side.v",
    "rtl/dre_cdc_spare.v",
    "rtl/dre_cdc_status.v",
    "rtl/dre_clock_gate.v",
    "rtl/dre_commit.v",
    "rtl/dre_crc64.v",
    "rtl/dre_datapath.v",
    "rtl/dre_descriptors.v",
    "rtl/dre_egress.v",
    "rtl/dre_find_first.v",
    "rtl/dre_ingress.v",
    "rtl/dre_page_buffer.v",
    "rtl/dre_rebuild.v",
    "rtl/dre_regs.v",
    "rtl/dre_reset_sync.v",
    "rtl/dre_scanner.v",
    "rtl/dre_sram_128x64.v",
    "rtl/dre_sram_256x128.v",
    "rtl/dre_sram_256x64.v",
    "rtl/dre_sync.v",
    "rtl/dre_window.v",
    "rtl/feale_dre.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "feale_dre_tb",
    "files": [
      "tb/dre_ref.sv",
      "tb/feale_dre_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rebuild",
      "+test=mixed +seed=1",
      "+test=races",
      "+test=abort",
      "+test=core_reset +seed=1",
      "+test=apb_reset +seed=1",
      "+test=both_reset +seed=1",
      "+test=apb",
      "+test=spare",
      "+test=stalls +seed=1",
      "+test=window"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dre_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
