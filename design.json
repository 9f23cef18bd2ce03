{
  "top": "ipu",
  "files": [
    "rtl/ipu.v",
    "rtl/ipu_reset.v",
    "rtl/ipu_link_rx.v",
    "rtl/ipu_write_path.v",
    "rtl/ipu_config.v",
    "rtl/ipu_route.v",
    "rtl/ipu_route_cost.v",
    "rtl/ipu_route_choice.v",
    "rtl/ipu_congestion.v",
    "rtl/ipu_pending.v",
    "rtl/ipu_vc_buffer.v",
    "rtl/ipu_vc_request.v",
    "rtl/ipu_vc_tail_flags.v",
    "rtl/ipu_route_queue.v",
    "rtl/ipu_xbar_if.v",
    "rtl/ipu_sram_bank.v",
    "rtl/ipu_table_sram.v",
    "rtl/ipu_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ipu_tb",
    "files": [
      "model/ipu_model.sv",
      "tb/ipu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=headrate",
      "+test=declines +seed=3",
      "+test=collide +seed=4",
      "+test=full +seed=5",
      "+test=config +seed=6",
      "+test=adaptive +seed=7",
      "+test=reset +seed=8",
      "+test=mixed +seed=10",
      "+test=mixed +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ipu_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
