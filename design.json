{
  "top": "binner",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/setup_input.sv",
    "rtl/region_test.sv",
    "rtl/append_engine.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bank_port.sv",
    "rtl/setup_store.sv",
    "rtl/rescan_engine.sv",
    "rtl/fine_test.sv",
    "rtl/output_queue.sv",
    "rtl/ahb_slave.sv",
    "rtl/register_bridge.sv",
    "rtl/register_file.sv",
    "rtl/binner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "binner_tb",
    "files": [
      "tb/binner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed +hclk_phase_ps=130",
      "+test=flush +hclk_phase_ps=370",
      "+test=random +seed=1 +hclk_phase_ps=610",
      "+test=random +seed=2 +hclk_phase_ps=1450",
      "+test=workload +fine_tiles_per_cycle=16 +hclk_phase_ps=890",
      "+test=sorted +hclk_phase_ps=250",
      "+test=stall +hclk_phase_ps=1720",
      "+test=core_reset +seed=3 +hclk_phase_ps=450",
      "+test=core_reset +seed=4 +hclk_phase_ps=1610",
      "+test=ahb_reset +seed=5 +hclk_phase_ps=1130",
      "+test=registers +hclk_phase_ps=1310",
      "+test=arbitration +hclk_phase_ps=770"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/binner_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
