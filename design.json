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
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "binner_tb",
    "files": ["tb/binner_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/binner_model.py",
  "macros": ["fakeram7_256x32", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
