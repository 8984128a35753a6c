{
  "top": "penwortham_pid",
  "files": [
    "rtl/pid_pkg.sv",
    "rtl/pid_clock_gate.sv",
    "rtl/pid_reset_sync.sv",
    "rtl/pid_sram_512x64.sv",
    "rtl/pid_sram_512x32_2p.sv",
    "rtl/pid_sram_64x64.sv",
    "rtl/pid_log.sv",
    "rtl/pid_accum_update.sv",
    "rtl/pid_lane.sv",
    "rtl/pid_hit_pipe.sv",
    "rtl/pid_loader.sv",
    "rtl/pid_track_table.sv",
    "rtl/pid_argmax.sv",
    "rtl/pid_sequencer.sv",
    "rtl/pid_result.sv",
    "rtl/pid_regs.sv",
    "rtl/penwortham_pid.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "lite_clk", "period_ns": 16.0, "target_ns": 16.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "lite_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "penwortham_pid_tb",
    "files": ["tb/penwortham_pid_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=corners",
      "+test=malformed",
      "+test=longlist",
      "+test=lanemix",
      "+test=queue",
      "+test=stream",
      "+test=hitbus",
      "+test=regs",
      "+test=resets_alone",
      "+test=resets_min"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pid_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_event_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
