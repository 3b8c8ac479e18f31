{
  "top": "tone_channel",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x48.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_cell.sv",
    "rtl/tone/comp_fir_coef_pkg.sv",
    "rtl/tone/quarter_sine.sv",
    "rtl/tone/nco.sv",
    "rtl/tone/mixer.sv",
    "rtl/tone/cic3.sv",
    "rtl/tone/comp_fir.sv",
    "rtl/tone/power_stage.sv",
    "rtl/tone/averager.sv",
    "rtl/tone/drift_meas.sv",
    "rtl/tone/tone_channel.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 7.352, "target_ns": 7.352}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "tone_channel_tb",
    "files": ["tb/tone_channel_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tone"],
    "seconds": 10,
    "plusargs": ["+test=rate", "+test=burst", "+test=settle", "+test=repeat", "+test=reset", "+test=full", "+test=droop"]
  },
  "spec": "doc/plan.rst",
  "model": "model/tone.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/tone_channel_func.sdc"]},
  "goal": {"figure": "placed_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
