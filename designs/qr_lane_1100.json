{
  "top": "qr_lane",
  "files": [
    "rtl/bd_pkg.sv",
    "rtl/sync_ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/sram_rf128x64.sv",
    "rtl/lane_seeds.sv",
    "rtl/lane_load.sv",
    "rtl/lane_mac.sv",
    "rtl/lane_mem.sv",
    "rtl/lane_norm.sv",
    "rtl/lane_refl_buf.sv",
    "rtl/lane_result.sv",
    "rtl/lane_seq.sv",
    "rtl/qr_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lane_tb",
    "files": [
      "tb/lane/lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=full_scale",
      "+test=rank",
      "+test=corner",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=stalls +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=idle +seed=1",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lane.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qr_lane_1100/config.mk",
    "sdc": [
      "constraints/qr_lane_1100_func.sdc"
    ]
  },
  "goal": {
    "figure": "group_cycles_at_4_macs",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
