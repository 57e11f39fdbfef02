{
  "top": "scp_pairing",
  "files": [
    "rtl/scp_pairing*.sv",
    "rtl/scp_sram_256x128.sv",
    "rtl/scp_reset_pipeline.sv"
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
  "bench": {
    "top": "scp_tb",
    "files": [
      "rtl/scp_top*.sv",
      "rtl/scp_lane*.sv",
      "rtl/scp_sram_128x64.sv",
      "rtl/scp_clock_gate.sv",
      "tb/scp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_pairing",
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
    "fakeram_256x128"
  ],
  "flow": {
    "config": "flow/scp_pairing/config.mk",
    "sdc": [
      "constraints/scp_pairing_flow.sdc"
    ]
  }
}
