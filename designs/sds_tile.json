{
  "top": "sds_tile",
  "files": [
    "rtl/common/sds_clock_gate.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_in",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "sds_tb",
    "files": [
      "rtl/common/sds_sync.sv",
      "rtl/common/sds_reset_sync.sv",
      "rtl/common/sds_clock_mux.sv",
      "rtl/top/*.sv",
      "tb/fakeram7_256x256.sv",
      "tb/sds_model.sv",
      "tb/sds_tb.sv"
    ],
    "inc": [],
    "instance": "dut.g_tile[0].u_tile",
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
    "timescale": "1ns/1ps",
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "tb/sds_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sds_tile/settings.tcl",
    "sdc": [
      "constraints/sds_tile/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
