{
  "top": "sds",
  "files": [
    "rtl/common/*.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sds_tb",
    "files": [
      "tb/sds_model.sv",
      "tb/sds_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=11",
      "+test=formats +seed=12",
      "+test=short_matmul +seed=13",
      "+test=swap_load +seed=14",
      "+test=illegal +seed=15",
      "+test=ring +seed=16",
      "+test=bist +seed=17 +stuck_macro=9 +stuck_bit=77 +stuck_word=200 +stuck_words=56 +stuck_value=1",
      "+test=reset_core +seed=18",
      "+test=reset_ring +seed=19",
      "+test=reset_tap_all +seed=20",
      "+test=dma +seed=21",
      "+test=bist_zero +seed=22 +stuck_macro=1 +stuck_bit=213 +stuck_word=151 +stuck_words=3 +stuck_value=0"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/sds_model.sv",
  "macros": [
    "sds_tile",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sds/sds.mk",
    "sdc": [
      "constraints/sds/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_elements_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
