{
  "top": "yucay_gemv",
  "files": [
    "build/eco/tree/rtl/yucay_acc_banks.v",
    "build/eco/tree/rtl/yucay_act_buffer.v",
    "build/eco/tree/rtl/yucay_bank_queue.v",
    "build/eco/tree/rtl/yucay_clock_gate.v",
    "build/eco/tree/rtl/yucay_dense_lane.v",
    "build/eco/tree/rtl/yucay_dense_multiply.v",
    "build/eco/tree/rtl/yucay_dense_scale.v",
    "build/eco/tree/rtl/yucay_drain.v",
    "build/eco/tree/rtl/yucay_fp16_mul.v",
    "build/eco/tree/rtl/yucay_fp16_round.v",
    "build/eco/tree/rtl/yucay_fp32_add.v",
    "build/eco/tree/rtl/yucay_gemv.v",
    "build/eco/tree/rtl/yucay_ingress.v",
    "build/eco/tree/rtl/yucay_outlier.v",
    "build/eco/tree/rtl/yucay_outlier_fifo.v",
    "build/eco/tree/rtl/yucay_skid_buffer.v",
    "build/eco/tree/rtl/yucay_sram_256x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "yucay_gemv_tb",
    "files": [
      "build/eco/tree/tb/yucay_gemv_tb.sv"
    ],
    "inc": [
      "build/eco/tree"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=outlier_rate",
      "+test=hazards",
      "+test=dimensions",
      "+test=special",
      "+test=eco",
      "+test=sequence",
      "+test=reset",
      "+test=errors",
      "+test=hazards +seed=2",
      "+test=reset +seed=3",
      "+test=errors +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/yucay_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles_at_8_columns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
