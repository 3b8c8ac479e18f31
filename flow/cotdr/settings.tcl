set top cotdr
set sram_sizes {256x48 256x64}
set hard_blocks {tone_channel}

# floorplan
set partition_halo 10.0
set band_height 300.0
set spine_width 150.0
set channel_width 30.0
set sram_inset 50.0

# power grid
set strap_width 1.8
set strap_pitch 50.0
set top_strap_width 4.0
set top_strap_pitch 100.0
# Metal4 and Metal5 straps stop this far from a partition, so that the router can
# reach the partition pins under a strap from the side
set partition_strap_halo 5.0

# placement
set clock_ports {core_clk adc_clk reg_clk}
# scan chains, each a scan_in and scan_out bit with the clock port of its flops
set scan_chains {{16 core_clk} {17 core_clk} {18 adc_clk} {19 reg_clk}}
# The band is packed tighter than a partition, because at 0.55 the placer spreads
# the drift tracker's CORDIC stages along the band and into the east strip.
set place_density 0.65
# The CORDIC's stages lie under the east plan SRAM, each stage's output registers in
# a column of five words, 26 bits high, one column every 160 um.
set column_step 12.0
# The loop filter's sum registers follow the last stage, so that the angle does not
# cross the band back to the spine before its integration.
set datapath_columns {}
foreach stage {0 1 2 3 4 5 6} {
  lappend datapath_columns [list "u_drift_tracker.g_cordic\[$stage\].u_stage.out_" \
    [expr {2160.0 + 160.0 * $stage}] 990.0 1130.0 26]
}
lappend datapath_columns [list "u_drift_tracker.u_loop_filter.sum_" 3250.0 990.0 1130.0 32]
set global_placement_args {-timing_driven}
# Repeaters on nets that pass over a partition land where there are no rows, so the
# legalizer may carry them up to half a partition to the nearest row.
set detail_place_args {-max_displacement {1000 1100}}
set setup_margin 0.05
set hold_margin 0.03
