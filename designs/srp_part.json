{
  "top": "srp_part",
  "files": [
    "rtl/srp_sync.sv",
    "rtl/srp_skid.sv",
    "rtl/srp_clock_gate.sv",
    "rtl/srp_sram_256x64.sv",
    "rtl/srp_ring_access.sv",
    "rtl/srp_ring_node.sv",
    "rtl/srp_part_aggressor.sv",
    "rtl/srp_part_control.sv",
    "rtl/srp_part_lane_half.sv",
    "rtl/srp_part_llr_buffer.sv",
    "rtl/srp_part_registers.sv",
    "rtl/srp_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "srp_tb",
    "instance": "dut.u_part_nw",
    "files": [
      "rtl/srp_reset_sync.sv",
      "rtl/srp_sram_256x128.sv",
      "rtl/srp_top_cache.sv",
      "rtl/srp_top_fill.sv",
      "rtl/srp_top_regs.sv",
      "rtl/srp_top_reset.sv",
      "rtl/srp_top_sched.sv",
      "rtl/srp_top.sv",
      "tb/models/fakeram_256x128.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "model/srp_model_pkg.sv",
      "tb/srp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=core_reset,ring_core_reset",
      "+test=ring_reset,neighbor,nbr_stall,ring_write_slow",
      "+test=backpressure +seed=2",
      "+test=registers +core_period_ns=3.7",
      "+test=decisions,ring_write_sweep",
      "+test=table",
      "+test=ring_release,commit_search,ring_write_bound,ring_read_bound",
      "+test=stall",
      "+test=stall_workload",
      "+test=skip",
      "+test=skip_workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/srp_model_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "tb/models/fakeram_256x64.v"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/srp_part/config.mk",
    "sdc": [
      "constraints/srp_part_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
