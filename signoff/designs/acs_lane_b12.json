{
  "top": "acs_lane",
  "files": [
    "rtl/common/acs_pkg.sv",
    "rtl/common/acs_sync.sv",
    "rtl/common/acs_clock_gate.sv",
    "rtl/common/acs_sram_256x64.sv",
    "rtl/common/acs_secded_dec.sv",
    "rtl/lane/lane_ingress.sv",
    "rtl/lane/lane_decode.sv",
    "rtl/lane/lane_rid_check.sv",
    "rtl/lane/lane_rid_table.sv",
    "rtl/lane/lane_pasid_check.sv",
    "rtl/lane/lane_access_check.sv",
    "rtl/lane/lane_rewrite.sv",
    "rtl/lane/lane_payload.sv",
    "rtl/lane/lane_egress.sv",
    "rtl/lane/lane_status.sv",
    "rtl/lane/acs_lane.sv"
  ],
  "inc": [],
  "defines": ["ACS_NUM_BANKS=12"],
  "clocks": [
    {"port": "clk", "period_ns": 0.8, "target_ns": 0.8}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "acs_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/common/acs_reset_mux.sv",
      "tb/cells/INVx1_ASAP7_75t_R.v",
      "tb/cells/AO22x1_ASAP7_75t_R.v",
      "rtl/top/acs_reset_sync.sv",
      "rtl/top/reset_ctrl.sv",
      "rtl/top/bank_sram.sv",
      "rtl/top/bank_arbiter.sv",
      "rtl/top/return_xbar.sv",
      "rtl/top/group_ctrl.sv",
      "rtl/top/cfg_decoder.sv",
      "rtl/top/table_init.sv",
      "rtl/top/mbist_ctrl.sv",
      "rtl/top/tap_ctrl.sv",
      "rtl/top/acs_top.sv",
      "model/acs_model.sv",
      "tb/acs_fault_pkg.sv",
      "tb/acs_tb_pkg.sv",
      "tb/acs_tb.sv"
    ],
    "inc": [],
    "defines": ["ACS_NUM_BANKS=12"],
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
  "model": "model/acs_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": ["constraints/grades/1250.sdc", "constraints/modes/func.sdc", "constraints/acs_lane.sdc"]
  },
  "goal": {"figure": "bench_headers_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
