{
  "top": "dtu_handler",
  "files": [
    "rtl/common/*.sv",
    "rtl/handler/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dtu_tb",
    "files": [
      "build/dtu_top/synth/dtu_top.v",
      "tb/dtu_model.sv",
      "tb/dtu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_handler0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ckpt_skip",
      "+test=zero_len",
      "+test=credits_fills",
      "+test=errors",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=review"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dtu_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dtu_handler/config.mk",
    "sdc": [
      "flow/constraints/dtu_handler.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_write_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
