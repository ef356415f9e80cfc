{
  "top": "yucay_gemv",
  "files": [
    "rtl/yucay_acc_banks.v",
    "rtl/yucay_act_buffer.v",
    "rtl/yucay_bank_queue.v",
    "rtl/yucay_clock_gate.v",
    "rtl/yucay_dense_lane.v",
    "rtl/yucay_dense_multiply.v",
    "rtl/yucay_dense_scale.v",
    "rtl/yucay_drain.v",
    "rtl/yucay_fp16_mul.v",
    "rtl/yucay_fp16_round.v",
    "rtl/yucay_fp32_add.v",
    "rtl/yucay_gemv.v",
    "rtl/yucay_ingress.v",
    "rtl/yucay_outlier.v",
    "rtl/yucay_outlier_fifo.v",
    "rtl/yucay_skid_buffer.v",
    "rtl/yucay_sram_256x64.v"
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
      "tb/yucay_gemv_tb.sv"
    ],
    "inc": [],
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
      "+test=overwrite",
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
