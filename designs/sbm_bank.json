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
    "top": "sbm_tb",
    "files": [
      "rtl/sbm_allocator.sv",
      "rtl/sbm_clock_reset.sv",
      "rtl/sbm_command.sv",
      "rtl/sbm_context_table.sv",
      "rtl/sbm_control.sv",
      "rtl/sbm_egress.sv",
      "rtl/sbm_holders.sv",
      "rtl/sbm_ingress.sv",
      "rtl/sbm_reference_unit.sv",
      "rtl/sbm_regfile_128x64.sv",
      "rtl/sbm_spine.sv",
      "rtl/sbm_sram_32x46.sv",
      "rtl/sbm_sweep.sv",
      "rtl/sbm_top.sv",
      "rtl/sbm_top_registers.sv",
      "rtl/sbm_walk_queue.sv",
      "tb/sbm_ref_model.sv",
      "tb/sbm_bench_if.sv",
      "tb/sbm_bench.sv",
      "tb/sbm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=xor",
      "+test=commands",
      "+test=release",
      "+test=drops",
      "+test=idle",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0"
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
