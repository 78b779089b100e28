{
  "top": "bd_eval",
  "files": [
    "rtl/bd_pkg.sv",
    "rtl/sync_ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_rf128x64.sv",
    "rtl/lane_seeds.sv",
    "rtl/lane_load.sv",
    "rtl/lane_mac.sv",
    "rtl/lane_mem.sv",
    "rtl/lane_norm.sv",
    "rtl/lane_refl_buf.sv",
    "rtl/lane_result.sv",
    "rtl/lane_seq.sv",
    "rtl/qr_lane.sv",
    "rtl/chan_store.sv",
    "rtl/dispatch_load.sv",
    "rtl/dispatch_queue.sv",
    "rtl/dispatch_sched.sv",
    "rtl/dispatch.sv",
    "rtl/lane_stage.sv",
    "rtl/rate_log2_table.sv",
    "rtl/rate_engine.sv",
    "rtl/rate_frame.sv",
    "rtl/rate_unit.sv",
    "rtl/ring_rx.sv",
    "rtl/ring_regs.sv",
    "rtl/ring_node.sv",
    "rtl/bd_eval.sv"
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
      "tb/bd_chest_driver.sv",
      "tb/bd_cand_driver.sv",
      "tb/bd_rate_sink.sv",
      "tb/bd_scoreboard.sv",
      "tb/bd_ring_master.sv",
      "tb/bd_port_checker.sv",
      "tb/bd_eval_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
    "config": "flow/bd_eval/config.mk",
    "sdc": [
      "constraints/bd_eval_func.sdc"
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
