{
  "top": "rbs_top",
  "files": [
    "rtl/rbs_pkg.sv",
    "rtl/rbs_sync.sv",
    "rtl/rbs_clock_gate.sv",
    "rtl/rbs_skid.sv",
    "rtl/rbs_sram_256x64.sv",
    "rtl/rbs_sram_256x32.sv",
    "rtl/rbs_sram_64x256.sv",
    "rtl/rbs_lane_rx.sv",
    "rtl/rbs_fill_ctl.sv",
    "rtl/rbs_drain_ctl.sv",
    "rtl/rbs_corner_turn.sv",
    "rtl/rbs_slice_regs.sv",
    "rtl/rbs_slice.sv",
    "rtl/rbs_frame_walker.sv",
    "rtl/rbs_step_sync.sv",
    "rtl/rbs_map_lookup.sv",
    "rtl/rbs_compactor.sv",
    "rtl/rbs_compaction_lane.sv",
    "rtl/rbs_beat_fifo.sv",
    "rtl/rbs_pack.sv",
    "rtl/rbs_host_pipe.sv",
    "rtl/rbs_cfg_port.sv",
    "rtl/rbs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "step_clk",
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
      "port": "step_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rbs_tb",
    "files": [
      "model/rbs_model_pkg.sv",
      "tb/rbs_tb_pkg.sv",
      "tb/rbs_tb_if.sv",
      "tb/rbs_tb_agents_pkg.sv",
      "tb/rbs_tb_env_pkg.sv",
      "tb/rbs_tb_tests_pkg.sv",
      "tb/rbs_tb_reset_tests_pkg.sv",
      "tb/rbs_tb_monitor.sv",
      "tb/rbs_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=stalls",
      "+test=sparse",
      "+test=sparse +seed=2",
      "+test=errors,enables",
      "+test=config",
      "+test=passthrough",
      "+test=flush",
      "+test=resets",
      "+test=step_resets",
      "+test=random_resets +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rbs_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "rbs_slice",
    "rbs_pack"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rbs_top/config.mk",
    "sdc": [
      "constraints/rbs_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
