{
  "top": "bpf_tile",
  "files": [
    "rtl/bpf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/instruction_register.sv",
    "rtl/register_writeback.sv",
    "rtl/packet_access_stage.sv",
    "rtl/alu_execute.sv",
    "rtl/alu_stage.sv",
    "rtl/output_rank.sv",
    "rtl/bpf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bpf_tile_tb",
    "files": [
      "model/bpf_model.sv",
      "tb/bpf_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1 +period_ns=0.833",
      "+test=random +seed=2 +period_ns=0.833",
      "+test=random +seed=3 +period_ns=0.833",
      "+test=workload +seed=1 +period_ns=0.833",
      "+test=byteswap +seed=1 +period_ns=0.833",
      "+test=guard +seed=1 +period_ns=0.833",
      "+test=access +seed=1 +period_ns=0.833",
      "+test=alu32 +seed=1 +period_ns=0.833",
      "+test=registers +seed=1 +period_ns=0.833",
      "+test=classes +seed=1 +period_ns=0.833",
      "+test=config +seed=1 +period_ns=0.833",
      "+test=reset +seed=1 +period_ns=0.833"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bpf_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bpf_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
