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
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "sbm_bank_tb",
    "files": [
      "tb/sbm_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=queues",
      "+test=returns",
      "+test=xor",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring +bank=2",
      "+test=random +seed=1",
      "+test=random +seed=2 +bank=3",
      "+test=random +seed=3 +bank=1 +resets",
      "+test=random +seed=4 +resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/sbm_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sbm_bank.tcl",
    "sdc": [
      "constraints/sbm_bank.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
