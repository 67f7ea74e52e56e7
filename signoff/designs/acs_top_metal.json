{
  "top": "acs_top",
  "files": [
    "build/release_1_2/src/rtl/common/acs_pkg.sv",
    "build/release_1_2/src/rtl/common/acs_sync.sv",
    "build/release_1_2/src/rtl/common/acs_clock_gate.sv",
    "build/release_1_2/src/rtl/common/acs_sram_256x64.sv",
    "build/release_1_2/src/rtl/common/acs_secded_dec.sv",
    "build/release_1_2/src/rtl/common/acs_reset_mux.sv",
    "build/release_1_2/src/rtl/lane/lane_ingress.sv",
    "build/release_1_2/src/rtl/lane/lane_decode.sv",
    "build/release_1_2/src/rtl/lane/lane_rid_check.sv",
    "build/release_1_2/src/rtl/lane/lane_rid_table.sv",
    "build/release_1_2/src/rtl/lane/lane_pasid_check.sv",
    "build/release_1_2/src/rtl/lane/lane_access_check.sv",
    "build/release_1_2/src/rtl/lane/lane_rewrite.sv",
    "build/release_1_2/src/rtl/lane/lane_payload.sv",
    "build/release_1_2/src/rtl/lane/lane_egress.sv",
    "build/release_1_2/src/rtl/lane/lane_status.sv",
    "build/release_1_2/src/rtl/lane/acs_lane.sv",
    "build/release_1_2/src/rtl/top/acs_reset_sync.sv",
    "build/release_1_2/src/rtl/top/reset_ctrl.sv",
    "build/release_1_2/src/rtl/top/bank_sram.sv",
    "build/release_1_2/src/rtl/top/bank_arbiter.sv",
    "build/release_1_2/src/rtl/top/return_xbar.sv",
    "build/release_1_2/src/rtl/top/group_ctrl.sv",
    "build/release_1_2/src/rtl/top/cfg_decoder.sv",
    "build/release_1_2/src/rtl/top/table_init.sv",
    "build/release_1_2/src/rtl/top/mbist_ctrl.sv",
    "build/release_1_2/src/rtl/top/tap_ctrl.sv",
    "build/release_1_2/src/rtl/top/acs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acs_tb",
    "files": [
      "build/release_1_2/src/model/acs_model.sv",
      "build/release_1_2/src/tb/acs_fault_pkg.sv",
      "build/release_1_2/src/tb/acs_tb_pkg.sv",
      "build/release_1_2/src/tb/acs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=conflicts",
      "+test=backpressure",
      "+test=config",
      "+test=checks",
      "+test=ecc",
      "+test=resets",
      "+test=reset_timing",
      "+test=tap",
      "+test=bist",
      "+test=bist_fault"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/release_1_2/src/model/acs_model.sv",
  "macros": [
    "fakeram_256x64",
    "acs_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/modes/func.sdc",
      "constraints/acs_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_headers_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
