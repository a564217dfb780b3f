{
  "top": "egu_bank",
  "files": [
    "rtl/egu_pkg.sv",
    "rtl/egu_checks_armed.sv",
    "rtl/egu_clock_gate.sv",
    "rtl/egu_sram_table.sv",
    "rtl/egu_sram_sums.sv",
    "rtl/egu_bank_*.sv",
    "rtl/egu_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "egu_tb",
    "files": [
      "rtl/egu_sync.sv",
      "rtl/egu_sram_staging.sv",
      "rtl/egu_update*.sv",
      "rtl/egu_hub*.sv",
      "rtl/egu_regs.sv",
      "rtl/egu_ring_node.sv",
      "rtl/nereid_egu.sv",
      "tb/egu_ref_pkg.sv",
      "tb/egu_tb_pkg.sv",
      "tb/egu_tb_link.sv",
      "tb/egu_tb_axi.sv",
      "tb/egu_tb_ring.sv",
      "tb/egu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=2",
      "+test=markers +seed=3",
      "+test=full_set +seed=4",
      "+test=evict_merge +seed=5",
      "+test=release_lookup +seed=6",
      "+test=core_reset +seed=7",
      "+test=ring_reset +seed=8",
      "+test=axi_errors +seed=9",
      "+test=one_bank +seed=10",
      "+test=lane_corners +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/egu_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeram7_256x34",
      "model": "macros/fakeram7_256x34.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "macros/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/egu_bank.tcl",
    "sdc": [
      "constraints/egu_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_intake_cycles_per_row",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
