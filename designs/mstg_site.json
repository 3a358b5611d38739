{
  "top": "mstg_site",
  "files": [
    "rtl/lib/mstg_clock_gate.sv",
    "rtl/site/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mstg_tb",
    "files": [
      "rtl/lib/mstg_reset_sync.sv",
      "rtl/lib/mstg_sram.sv",
      "rtl/lib/mstg_sync.sv",
      "rtl/top/*.sv",
      "model/*.sv",
      "tb/*.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=loops",
      "+test=tags",
      "+test=edges",
      "+test=compare",
      "+test=locate +seed=3",
      "+test=tsets",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_sweep",
      "+test=registers",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_site0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/*.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mstg_site_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_edges_per_cycle",
    "claimed": 192
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
