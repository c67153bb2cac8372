{
  "top": "atc_top",
  "files": [
    "rtl/common/atc_pkg.sv",
    "rtl/top/atc_top_pkg.sv",
    "rtl/common/atc_clock_gate.sv",
    "rtl/common/atc_sync.sv",
    "rtl/common/atc_reset_sync.sv",
    "rtl/common/atc_ram_256x128.sv",
    "rtl/common/atc_ram_256x64.sv",
    "rtl/slice/atc_lowest_one.sv",
    "rtl/slice/atc_output_queue.sv",
    "rtl/slice/atc_response_format.sv",
    "rtl/slice/atc_miss_queue.sv",
    "rtl/slice/atc_slice.sv",
    "rtl/top/atc_queue.sv",
    "rtl/top/atc_bus_stage.sv",
    "rtl/top/atc_cfg_port.sv",
    "rtl/top/atc_gate_control.sv",
    "rtl/top/atc_ingress.sv",
    "rtl/top/atc_invalidate.sv",
    "rtl/top/atc_lookup_arbiter.sv",
    "rtl/top/atc_registers.sv",
    "rtl/top/atc_return.sv",
    "rtl/top/atc_walker_arbiter.sv",
    "rtl/top/atc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "atc_tb",
    "files": [
      "tb/atc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=hit_stream",
      "+test=latency",
      "+test=invalidate",
      "+test=miss",
      "+test=reset",
      "+test=register",
      "+test=random +seed=1",
      "+test=stall",
      "+test=wake"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/atc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "atc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/atc_top.mk",
    "sdc": [
      "constraints/atc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_translations_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}