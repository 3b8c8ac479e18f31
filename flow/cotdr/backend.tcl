# clock tree
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 100
set cts_buffer_distance 300
# The tree builder gives each subtree's root net a rule of double spacing by default.
# At the top those roots are the gated leaves of the trace buffer and the ADC FIFO
# words, whose nets stay within 100 um among dense logic: after the first detailed
# routing of run top-8, 90 of its 122 markers were spacing faults or shorts on them.
# Only the trunk keeps a rule of its own (clock_trunk.tcl).
set cts_apply_ndr none
# A leaf with a clock pin over this slew at the slow corner gets a buffer beside its
# sinks, for the 150 ps limit at the typical corner
set far_leaf_slew 0.15
# A clock gate whose registers span more than this (half the perimeter of their box, um)
# and arrive after every other core clock sink takes its clock from further up its
# branch (flow/cotdr/clock_balance.tcl, late clock gates)
set late_gate_span 1000.0
# The plan SRAMs' read data is registered before it meets other logic, so they are
# clocked with their neighbours.
set sram_clock_advance 0

# trunk from the corner pin, in buffers of 16 every 300 um
set trunk_buffer sg13g2_buf_16
set trunk_first_buffer 40.0
set trunk_buffer_distance 300.0
set partition_buffer_offset 25.0
set adc_leaf_buffer sg13g2_buf_8

# balance against the partitions, in delay cells then buffers
set balance_coarse_cell sg13g2_dlygate4sd3_1
set balance_coarse_step 0.5
set balance_cell sg13g2_buf_8
set balance_step 0.1
set balance_limit 24

# repair after the tree
set cts_cap_margin 40
set cts_slew_margin 20
set cts_setup_margin 0.2
set cts_hold_margin 0.08
set cts_remove_chains 1
# No extra setup uncertainty after the tree. On signoff-clean-19, 1.2 ns on the capture
# pins of the register block's reads and clock gates, the sequencer's thresholds and
# the plan frequency gates made the repair after the tree insert 383 buffers and size
# up 262 cells (18 and 34 on signoff-clean-18), the top reached global routing with
# 41,708 cells (40,678), and detailed routing kept 557 violations after two antenna
# rounds; 317 of the 395 markers after the first antenna round lay in one 100 um
# square at x 1,540 to 1,640 um and y 1,200 to 1,300 um, whose cells, 73 hold cells
# and sequencer logic among them, covered 70% of its area (53% on signoff-clean-18).
# Whether that crowding came from this repair or from the placement of the new
# sequencer netlist was not separated. The long-net paths are left to the routed
# repair's rounds (below).
set setup_hotspots {}

# global route
# With the retimed drift tracker the band holds 38,000 cells. At the partition's
# adjustments (0.5, 0.4, 0.1) global routing did not clear its overflow under the
# east plan SRAM in over 300 extra iterations, and at 0.4 and 0.3 it still
# overflowed; at 0.3 and 0.25 it routed without overflow in 25 s (run top-3). With the
# sequencer of commit b8a6c29 and the partition of the new FIR taps, those left 74
# overflows of one track each, in a column across the band at x 1,008 um where the
# ADC, FIFO and plan word nets cross to the east, and the clock of the register
# reads detoured round it. 0.25 and 0.15 route without overflow, with Metal3 at 47%
# of its capacity (run signoff-clean-15).
set grt_layer_adjustments {Metal2 0.25 Metal3 0.15 Metal4 0.05 Metal5 0.05}
# timing repair on the global routes, before the antenna diodes
set grt_repair 1
set grt_setup_margin 0.1
set grt_hold_margin 0.05
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 30

# detailed route
# The first pass at the top kept 69 violations from its eighth pass on, and the
# router's first stubborn-tile pass had not ended after 20 minutes, so the top stops
# after the ordinary passes and leaves what remains to the sign-off routing and DRC
# checks.
set drt_args {-droute_end_iter 8 -verbose 1}
set drt_antenna_rounds 2
set drt_violations_allowed 200

# timing repair on the routed wires
set eco_hold_margin 0.03
# The reroute of the changed nets takes back part of what the repair estimates: on the
# trials of run top-9, 0.041 ns (+0.006 to -0.035 ns) with a margin of 0 and 0.18 ns
# (+0.151 to -0.031 ns) with 0.15, after which every endpoint but one kept +0.01 ns.
set eco_setup_margin 0.15
set eco_setup_attempts 10
set eco_global_route 1
# The repair's buffering on the routed top stopped on routes that miss a pin
# (RSZ-0074) and left worse timing than it began with: on the trial of run top-10 from
# +0.075 ns to -0.091 ns. Long single-load nets and later capture clocks (below) take
# its place, and the routed repair only sizes and swaps.
set eco_setup_buffering 0
# setup endpoints on a last net of more than this load get a buffer at its driver
set eco_long_net_cap 0.050
set eco_long_net_buffer sg13g2_buf_4
# The resizer's buffer removal crashed (signal 11) in the first setup repair of run
# top-3, so every setup repair on the routed top keeps its buffers.
set eco_setup_keep_buffers 1
# repair rounds around resized cells that found no room (flow/eco.tcl)
set eco_place_rounds 3
# registers still short of the setup margin get one of these, smallest delay first, in
# front of their clock pin (flow/eco.tcl), up to so many registers a round; the
# registers behind the SRAM read paths that the early SRAM clocks below shorten come on
# top of the drift tracker's
set eco_clock_delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set eco_clock_delay_limit 100
# The block's core clock skew limit of the specification (0.8 ns, every sink, at both
# corners), less a margin for the reroute: SRAMs clocked earlier than the latest sink
# less that window get delay cells on their clock pins, up to so many each (flow/eco.tcl)
set eco_skew_clock core_clk
set eco_skew_limit 0.8
set eco_skew_margin 0.06
# a delay cell on register clocks keeps their clock pins within this slew at the slow
# corner, as the tree's leaves are kept for the 150 ps limit at the typical corner
set eco_leaf_slew $far_leaf_slew
set eco_sram_delay_limit 2
# nets that the repair changes are estimated from their global routes (flow/eco.tcl);
# the partition meets its targets without it (signoff-clean-8) and is left as it was
set eco_net_estimate 1
# a round whose repair ends worse than it began keeps the database it read (flow/eco.tcl)
set eco_keep_worse 0
# Three rounds (eco_rounds_cotdr in the Makefile). On signoff-clean-18 the one round read
# +0.165 ns at its end and the extraction after its reroute -0.951 ns, because every net
# that the repair touched was estimated from its global route, and the long nets of the
# register block's read paths were routed at up to 2.5 times that estimate. The later
# rounds repair on the extraction of the round before: they estimate nothing, so a
# resized cell keeps its nets' extracted wires, and they only size and swap, adding no
# long-net buffer whose new net they would read as its pins alone.
if {[info exists ::env(ECO_IN)] && $::env(ECO_IN) ne "6_2_route"} {
  set eco_net_estimate 0
  unset eco_long_net_cap
}

# SRAM inputs over this slew at the slow corner after hold repair get a buffer
set eco_sram_input_slew 0.50
set eco_slew_buffer sg13g2_buf_2
set eco_sram_output_cap 0.060
# SRAM read paths short of this setup slack get their clock up to so many delay buffers earlier
set eco_sram_read_margin 0.05
set eco_sram_clock_advance 3

# final
# Plain fill only, since the decap cells' Metal1 breaks M1.b. The partition's own layout
# is read first, and brings its cells and SRAMs with it.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set stream_tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
set stream_map $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
set stream_gds [list build/tone_channel/7_final.gds $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  {*}[lmap size $sram_sizes { string cat $kit/sg13g2_sram/gds/RM_IHPSG13_1P_${size}_c2_bm_bist.gds }]]
set stream_allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
