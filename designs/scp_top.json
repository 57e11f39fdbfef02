{
  "top": "scp_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/interface.rst",
  "model": "model/scp_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_cycles_per_pair",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "scp_tb",
    "files": [
      "tb/scp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=limits",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=config",
      "+test=credit7",
      "+test=credit3",
      "+test=registers",
      "+test=cases",
      "+test=pairing16"
    ]
  },
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "scp_lane",
    "scp_pairing"
  ],
  "flow": {
    "config": "flow/scp_top/config.mk",
    "sdc": [
      "constraints/scp_top_flow.sdc"
    ]
  }
}
