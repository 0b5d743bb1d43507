{
  "top": "acic",
  "files": [
    "build/acic_rel20/source/rtl/acic_clock_gate.sv",
    "build/acic_rel20/source/rtl/acic_reset_sync.sv",
    "build/acic_rel20/source/rtl/acic_sram_256x64.sv",
    "build/acic_rel20/source/rtl/acic_sram_256x32.sv",
    "build/acic_rel20/source/rtl/acic_stream_in.sv",
    "build/acic_rel20/source/rtl/acic_burst_mem.sv",
    "build/acic_rel20/source/rtl/acic_cfar.sv",
    "build/acic_rel20/source/rtl/acic_estimator.sv",
    "build/acic_rel20/source/rtl/acic_regen.sv",
    "build/acic_rel20/source/rtl/acic_branch.sv",
    "build/acic_rel20/source/rtl/acic_regfile.sv",
    "build/acic_rel20/source/rtl/acic_acs_lane.sv",
    "build/acic_rel20/source/rtl/acic_trellis.sv",
    "build/acic_rel20/source/rtl/acic_traceback.sv",
    "build/acic_rel20/source/rtl/acic_stream_out.sv",
    "build/acic_rel20/source/rtl/acic_detector.sv",
    "build/acic_rel20/source/rtl/acic_sequencer.sv",
    "build/acic_rel20/source/rtl/acic_cfg_regs.sv",
    "build/acic_rel20/source/rtl/acic.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.30, "target_ns": 7.30},
    {"port": "cfg_clk", "period_ns": 14.60, "target_ns": 14.60}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "acic_tb",
    "files": ["build/acic_rel20/source/tb/acic_tb.sv"],
    "inc": [],
    "data": ["build/acic_rel20/source/tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/acic_rel20/source/tests/cases",
      "+test=reset_core +cases=build/acic_rel20/source/tests/cases",
      "+test=reset_cfg +cases=build/acic_rel20/source/tests/cases",
      "+test=backpressure +cases=build/acic_rel20/source/tests/cases",
      "+test=fast_input +cases=build/acic_rel20/source/tests/cases",
      "+test=silence +cases=build/acic_rel20/source/tests/cases",
      "+test=malformed +cases=build/acic_rel20/source/tests/cases",
      "+test=reconfigure +cases=build/acic_rel20/source/tests/cases",
      "+test=mask_change +cases=build/acic_rel20/source/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/acic_rel20/source/model/acic_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/acic_func.sdc"]},
  "goal": {"figure": "bench_burst_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
