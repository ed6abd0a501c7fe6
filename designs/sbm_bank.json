{
  "top": "sbm_bank",
  "files": [
    "rtl/sbm_pkg.sv",
    "rtl/sbm_sync2.sv",
    "rtl/sbm_reset_sync.sv",
    "rtl/sbm_clock_gate.sv",
    "rtl/sbm_sram_256x128.sv",
    "rtl/sbm_ring_node.sv",
    "rtl/sbm_ring_to_core.sv",
    "rtl/sbm_core_to_ring.sv",
    "rtl/sbm_bank_clock.sv",
    "rtl/sbm_bank_request_queue.sv",
    "rtl/sbm_bank_write_queue.sv",
    "rtl/sbm_bank_arbiter.sv",
    "rtl/sbm_bank_sub_bank.sv",
    "rtl/sbm_bank_xor.sv",
    "rtl/sbm_bank_return.sv",
    "rtl/sbm_bank_registers.sv",
    "rtl/sbm_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": true}
  ],
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {
    "config": "flow/sbm_bank.tcl",
    "sdc": ["constraints/sbm_bank.sdc"]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
