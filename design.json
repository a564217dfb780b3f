{
  "top": "nereid_egu",
  "files": [
    "rtl/egu_pkg.sv",
    "rtl/egu_[!p]*.sv",
    "rtl/nereid_egu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "egu_tb",
    "files": [
      "tb/egu_ref_pkg.sv",
      "tb/egu_tb_pkg.sv",
      "tb/egu_tb_link.sv",
      "tb/egu_tb_axi.sv",
      "tb/egu_tb_ring.sv",
      "tb/egu_tb.sv"
    ],
    "inc": [],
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
      "+test=lane_corners +seed=11",
      "+test=workload_three +seed=12"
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
    },
    {
      "name": "fakeram_256x64",
      "model": "macros/fakeram_256x64.sv"
    },
    {
      "name": "egu_bank",
      "config": "signoff/egu_bank.toml"
    },
    {
      "name": "egu_update",
      "config": "signoff/egu_update.toml"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/nereid_egu.tcl",
    "sdc": [
      "constraints/nereid_egu_func.sdc"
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
