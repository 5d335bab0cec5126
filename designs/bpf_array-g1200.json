{
  "top": "bpf_array",
  "files": [
    "rtl/bpf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/instruction_register.sv",
    "rtl/register_writeback.sv",
    "rtl/packet_access_stage.sv",
    "rtl/alu_execute.sv",
    "rtl/alu_stage.sv",
    "rtl/output_rank.sv",
    "rtl/bpf_tile.sv",
    "rtl/reset_sync.sv",
    "rtl/ingress_port.sv",
    "rtl/row_crossing.sv",
    "rtl/egress_port.sv",
    "rtl/verdict_counters.sv",
    "rtl/drain_monitor.sv",
    "rtl/cfg_sync.sv",
    "rtl/cfg_distribute.sv",
    "rtl/apb_slave.sv",
    "rtl/bpf_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "model/bpf_model.sv",
      "tb/bpf_array_tb.sv"
    ],
    "inc": [
      "tb/array"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=random +seed=1 +period_ns=0.833",
      "+test=random +seed=2 +pclk_ps=10370 +period_ns=0.833",
      "+test=program +period_ns=0.833",
      "+test=compare +period_ns=0.833",
      "+test=registers +period_ns=0.833",
      "+test=counters +period_ns=0.833",
      "+test=reset_open +period_ns=0.833",
      "+test=reset_traffic +period_ns=0.833",
      "+test=reset_min +seed=3 +period_ns=0.833",
      "+test=reset_sweep +period_ns=0.833",
      "+test=reset_sweep +seed=4 +pclk_ps=9730 +period_ns=0.833"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bpf_model.sv",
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
