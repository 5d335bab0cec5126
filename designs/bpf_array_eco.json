{
  "top": "bpf_array",
  "files": [
    "build/eco/src/rtl/bpf_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/instruction_register.sv",
    "build/eco/src/rtl/register_writeback.sv",
    "build/eco/src/rtl/packet_access_stage.sv",
    "build/eco/src/rtl/alu_execute.sv",
    "build/eco/src/rtl/alu_stage.sv",
    "build/eco/src/rtl/output_rank.sv",
    "build/eco/src/rtl/bpf_tile.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/ingress_port.sv",
    "build/eco/src/rtl/row_crossing.sv",
    "build/eco/src/rtl/egress_port.sv",
    "build/eco/src/rtl/verdict_counters.sv",
    "build/eco/src/rtl/drain_monitor.sv",
    "build/eco/src/rtl/cfg_sync.sv",
    "build/eco/src/rtl/cfg_distribute.sv",
    "build/eco/src/rtl/apb_slave.sv",
    "build/eco/src/rtl/bpf_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bpf_array_tb",
    "files": [
      "build/eco/src/model/bpf_model.sv",
      "build/eco/src/tb/bpf_array_tb.sv"
    ],
    "inc": [
      "build/eco/src",
      "build/eco/src/tb/array"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +pclk_ps=10370",
      "+test=program",
      "+test=compare",
      "+test=registers",
      "+test=counters",
      "+test=reset_open",
      "+test=reset_traffic",
      "+test=reset_min +seed=3",
      "+test=reset_sweep",
      "+test=reset_sweep +seed=4 +pclk_ps=9730"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/bpf_model.sv",
  "macros": [
    "bpf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bpf_array.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
