{
  "top": "conilon_dbt",
  "files": [
    "rtl/dbt_sync.sv",
    "rtl/dbt_clock_gate.sv",
    "rtl/dbt_sram_256x128.sv",
    "rtl/dbt_cdc_handshake.sv",
    "rtl/dbt_notice_stage.sv",
    "rtl/dbt_bitmap.sv",
    "rtl/dbt_scanner.sv",
    "rtl/dbt_mask_bank.sv",
    "rtl/dbt_mask_select.sv",
    "rtl/dbt_wb_queue.sv",
    "rtl/dbt_ack_counter.sv",
    "rtl/dbt_xbar_stage.sv",
    "rtl/dbt_core_regs.sv",
    "rtl/dbt_ring_node.sv",
    "rtl/conilon_dbt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "conilon_dbt_tb",
    "files": [
      "model/dbt_ref.sv",
      "tb/conilon_dbt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=drain +seed=4",
      "+test=errors +seed=5",
      "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_sweep +seed=7",
      "+test=ring +seed=8",
      "+test=directed +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dbt_ref.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
