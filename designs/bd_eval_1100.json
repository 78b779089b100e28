{
  "top": "bd_eval",
  "files": [
    "build/top_1100_src/rtl/bd_pkg.sv",
    "build/top_1100_src/rtl/sync_ff.sv",
    "build/top_1100_src/rtl/reset_sync.sv",
    "build/top_1100_src/rtl/clk_gate.sv",
    "build/top_1100_src/rtl/sram_256x256.sv",
    "build/top_1100_src/rtl/sram_256x32.sv",
    "build/top_1100_src/rtl/sram_rf128x64.sv",
    "build/top_1100_src/rtl/lane_seeds.sv",
    "build/top_1100_src/rtl/lane_load.sv",
    "build/top_1100_src/rtl/lane_mac.sv",
    "build/top_1100_src/rtl/lane_mem.sv",
    "build/top_1100_src/rtl/lane_norm.sv",
    "build/top_1100_src/rtl/lane_refl_buf.sv",
    "build/top_1100_src/rtl/lane_result.sv",
    "build/top_1100_src/rtl/lane_seq.sv",
    "build/top_1100_src/rtl/qr_lane.sv",
    "build/top_1100_src/rtl/chan_store.sv",
    "build/top_1100_src/rtl/dispatch_load.sv",
    "build/top_1100_src/rtl/dispatch_queue.sv",
    "build/top_1100_src/rtl/dispatch_sched.sv",
    "build/top_1100_src/rtl/dispatch.sv",
    "build/top_1100_src/rtl/lane_stage.sv",
    "build/top_1100_src/rtl/rate_log2_table.sv",
    "build/top_1100_src/rtl/rate_engine.sv",
    "build/top_1100_src/rtl/rate_frame.sv",
    "build/top_1100_src/rtl/rate_unit.sv",
    "build/top_1100_src/rtl/ring_rx.sv",
    "build/top_1100_src/rtl/ring_regs.sv",
    "build/top_1100_src/rtl/ring_node.sv",
    "build/top_1100_src/rtl/bd_eval.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    }
  ],
  "bench": {
    "top": "bd_eval_tb",
    "files": [
      "build/top_1100_src/tb/bd_chest_driver.sv",
      "build/top_1100_src/tb/bd_cand_driver.sv",
      "build/top_1100_src/tb/bd_rate_sink.sv",
      "build/top_1100_src/tb/bd_scoreboard.sv",
      "build/top_1100_src/tb/bd_ring_master.sv",
      "build/top_1100_src/tb/bd_port_checker.sv",
      "build/top_1100_src/tb/bd_eval_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/top_1100_src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=consistency",
      "+test=incomplete",
      "+test=special",
      "+test=snr",
      "+test=backpressure",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/group.py",
  "macros": [
    "qr_lane",
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bd_eval_1100/config.mk",
    "sdc": [
      "constraints/bd_eval_1100_func.sdc"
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
