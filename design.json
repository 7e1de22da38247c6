{
  "top": "dsc_top",
  "files": [
    "rtl/dsc_clock_gate.sv",
    "rtl/dsc_row_buffer.sv",
    "rtl/dsc_dw_weight_ram.sv",
    "rtl/dsc_pw_bank.sv",
    "rtl/dsc_prefix_adder.sv",
    "rtl/dsc_decoder.sv",
    "rtl/dsc_tile_sched.sv",
    "rtl/dsc_walker.sv",
    "rtl/dsc_dw_engine.sv",
    "rtl/dsc_pw_lane.sv",
    "rtl/dsc_requant_unit.sv",
    "rtl/dsc_requant.sv",
    "rtl/dsc_out.sv",
    "rtl/dsc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dsc_tb",
    "files": [
      "tb/dsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=shapes",
      "+case=arithmetic",
      "+case=capacity,pacing,slots +min_checks=pacing,row=1500,row_change=36,strip_change=12,skipped_rows=10",
      "+case=errors",
      "+case=backpressure +seed=1",
      "+case=channels +seed=2",
      "+case=errors +seed=3",
      "+case=reset +reset=config,tile",
      "+case=reset +reset=request,stall",
      "+case=backpressure +reset=output,pulse",
      "+case=shapes +reset=tile,request,stall,pulse"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dsc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dsc_func.sdc"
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
