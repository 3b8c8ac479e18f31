{
  "top": "cotdr",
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
    "rtl/tone/tone_channel.sv",
    "rtl/top/adc_capture.sv",
    "rtl/top/dc_gain.sv",
    "rtl/top/adc_settings.sv",
    "rtl/top/adc_fifo.sv",
    "rtl/top/sample_broadcast.sv",
    "rtl/top/sweep_plan.sv",
    "rtl/top/shot_sequencer.sv",
    "rtl/top/carry_save_multiplier.sv",
    "rtl/top/cordic_stage.sv",
    "rtl/top/loop_filter.sv",
    "rtl/top/drift_tracker.sv",
    "rtl/top/reg_port.sv",
    "rtl/top/event_counter.sv",
    "rtl/top/core_registers.sv",
    "rtl/top/reg_block.sv",
    "rtl/top/trace_readout.sv",
    "rtl/top/cotdr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.352, "target_ns": 7.352},
    {"port": "adc_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "adc_rst_n", "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cotdr_tb",
    "files": ["tb/cotdr_tb.sv"],
    "inc": [],
    "data": ["tests/cases/top"],
    "seconds": 12,
    "plusargs": ["+test=workload", "+test=consistency", "+test=drift", "+test=reset_core", "+test=reset_adc",
                 "+test=reset_reg", "+test=reset_sweep", "+test=settings", "+test=collisions", "+test=stall",
                 "+test=drift_void", "+test=plan_prep"]
  },
  "spec": "doc/plan.rst",
  "model": "model/top.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "tone_channel"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/cotdr_func.sdc"]},
  "goal": {"figure": "placed_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
