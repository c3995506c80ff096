{
  "top": "dpda",
  "files": [
    "rtl/dpda_params.sv",
    "rtl/dpda.sv",
    "rtl/dpda_async_fifo.sv",
    "rtl/dpda_basis.sv",
    "rtl/dpda_basis_scale.sv",
    "rtl/dpda_capture.sv",
    "rtl/dpda_clock_gate.sv",
    "rtl/dpda_control.sv",
    "rtl/dpda_correlator.sv",
    "rtl/dpda_fill.sv",
    "rtl/dpda_fill_convert.sv",
    "rtl/dpda_fill_multiply.sv",
    "rtl/dpda_fp_add.sv",
    "rtl/dpda_fp_mul.sv",
    "rtl/dpda_fp_recip.sv",
    "rtl/dpda_lane.sv",
    "rtl/dpda_link.sv",
    "rtl/dpda_link_framing.sv",
    "rtl/dpda_reset_sync.sv",
    "rtl/dpda_solver.sv",
    "rtl/dpda_sram_128x64.sv",
    "rtl/dpda_sram_2048x39.sv",
    "rtl/dpda_sram_256x128.sv",
    "rtl/dpda_sram_256x64.sv",
    "rtl/dpda_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "compute_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "compute_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpda_tb",
    "files": [
      "rtl/dpda_params.sv",
      "tb/dpda_tb_link.sv",
      "tb/dpda_tb_stream.sv",
      "tb/dpda_tb_host.sv",
      "tb/dpda_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 24,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1",
      "+test=errors +seed=2",
      "+test=random +seed=3",
      "+test=rounding +seed=4",
      "+test=pairing +seed=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tests/model/dpda_model.c",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dpda_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
