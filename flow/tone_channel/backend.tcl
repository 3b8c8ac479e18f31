# clock tree
# The Liberty fanout limit of 8 holds on clock nets too, so no leaf takes more than
# 8 sinks. Repeaters every 300 um rather than 100 took the slowest sink from 2.62 to
# 2.18 ns after the tree.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 100
set cts_buffer_distance 300

# The SRAMs' clock to output is 5.6 ns at the slow corner, and four fewer buffers
# (about 0.4 ns) on their clocks put them inside the flops' spread.
set sram_clock_advance 4

# repair after the tree
# The SRAMs' outputs (64 fF at most) gained up to 26 fF of wire in routing, and input
# hold at the fast corner came out 0.05 ns below the repair's target.
set cts_cap_margin 40
set cts_slew_margin 20
set cts_setup_margin 0.2
set cts_hold_margin 0.08
set cts_remove_chains 0

# The NCO adds its 32-bit frequency word in one cycle beside the pins, where routing
# detours around the port and hold buffers. On two placements sign-off read that path
# 0.98 ns slower than the estimate after the tree, so its registers are repaired
# against 1.2 ns more setup uncertainty than the clock's 0.221 ns.
set setup_hotspots {func {u_nco.frequency*/CLK 1.421}}

# global route
# Adjustments of 0.65, 0.5 and 0.15 left 178 overflows in the pin group at the south
# edge, where the pins need the vertical layers. These route clean.
set grt_layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.1 Metal5 0.1}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 30

# detailed route
set drt_args {-droute_end_iter 64 -verbose 1}
set drt_antenna_rounds 2
set drt_violations_allowed 0

# timing repair on the routed wires
set eco_hold_margin 0.03
set eco_setup_margin 0.12
set eco_setup_attempts 10
set eco_global_route 0

# SRAM inputs over this slew at the slow corner after hold repair get a buffer
set eco_sram_input_slew 0.50
set eco_slew_buffer sg13g2_buf_2
# SRAM read paths short of this setup slack get their clock up to so many delay buffers earlier
set eco_sram_read_margin 0.05
set eco_sram_clock_advance 3

# final
# Plain fill only, since the decap cells' Metal1 breaks M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set stream_tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
set stream_map $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
set stream_gds [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  {*}[lmap size $sram_sizes { string cat $kit/sg13g2_sram/gds/RM_IHPSG13_1P_${size}_c2_bm_bist.gds }]]
# the SRAM layouts' empty bit-cell placeholders
set stream_allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
