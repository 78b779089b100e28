{
  "top": "bd_eval",
  "files": [
    "build/bd_eval_1100_eco/src/rtl/bd_pkg.sv",
    "build/bd_eval_1100_eco/src/rtl/sync_ff.sv",
    "build/bd_eval_1100_eco/src/rtl/reset_sync.sv",
    "build/bd_eval_1100_eco/src/rtl/clk_gate.sv",
    "build/bd_eval_1100_eco/src/rtl/sram_256x256.sv",
    "build/bd_eval_1100_eco/src/rtl/sram_256x32.sv",
    "build/bd_eval_1100_eco/src/rtl/sram_rf128x64.sv",
    "build/bd_eval_1100_eco/src/rtl/lane_seeds.sv",
    "build/bd_eval_1100_eco/src/rtl/lane_load.sv",
    "build/bd_eval_1100_eco/src/rtl/lane_mac.sv",
    "build/bd_eval_1100_eco/src/rtl/lane_mem.sv",
    "build/bd_eval_1100_eco/src/rtl/lane_norm.sv",
    "build/bd_eval_1100_eco/src/rtl/lane_refl_buf.sv",
    "build/bd_eval_1100_eco/src/rtl/lane_result.sv",
    "build/bd_eval_1100_eco/src/rtl/lane_seq.sv",
    "build/bd_eval_1100_eco/src/rtl/qr_lane.sv",
    "build/bd_eval_1100_eco/src/rtl/chan_store.sv",
    "build/bd_eval_1100_eco/src/rtl/dispatch_load.sv",
    "build/bd_eval_1100_eco/src/rtl/dispatch_queue.sv",
    "build/bd_eval_1100_eco/src/rtl/dispatch_sched.sv",
    "build/bd_eval_1100_eco/src/rtl/dispatch.sv",
    "build/bd_eval_1100_eco/src/rtl/lane_stage.sv",
    "build/bd_eval_1100_eco/src/rtl/rate_log2_table.sv",
    "build/bd_eval_1100_eco/src/rtl/rate_engine.sv",
    "build/bd_eval_1100_eco/src/rtl/rate_frame.sv",
    "build/bd_eval_1100_eco/src/rtl/rate_unit.sv",
    "build/bd_eval_1100_eco/src/rtl/ring_rx.sv",
    "build/bd_eval_1100_eco/src/rtl/ring_regs.sv",
    "build/bd_eval_1100_eco/src/rtl/ring_node.sv",
    "build/bd_eval_1100_eco/src/rtl/bd_eval.sv"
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
      "build/bd_eval_1100_eco/src/tb/bd_chest_driver.sv",
      "build/bd_eval_1100_eco/src/tb/bd_cand_driver.sv",
      "build/bd_eval_1100_eco/src/tb/bd_rate_sink.sv",
      "build/bd_eval_1100_eco/src/tb/bd_scoreboard.sv",
      "build/bd_eval_1100_eco/src/tb/bd_ring_master.sv",
      "build/bd_eval_1100_eco/src/tb/bd_port_checker.sv",
      "build/bd_eval_1100_eco/src/tb/bd_eval_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bd_eval_1100_eco/src/tests/cases"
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
