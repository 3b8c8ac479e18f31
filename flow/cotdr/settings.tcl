set top cotdr
set sram_sizes {256x48 256x64}
set hard_blocks {tone_channel}

# floorplan
set partition_halo 10.0
set band_height 300.0
set spine_width 150.0
set channel_width 30.0
set sram_inset 50.0
# rows in front of each partition pin group, held to this cell density in percent
set pin_escape_margin 30.0
set pin_escape_depth 40.0
set pin_escape_density 40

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
set scan_by_clock_net 1
# The band holds most of the top's cells and all of its routing. At 0.65 global
# routing overflowed on Metal3 in front of the northern partitions' pin groups, so
# placement is routability-driven and the rows in front of each pin group are held
# to 40%. At 0.55 it routed as well, but the cells spread over every free row and
# setup after the tree was 0.6 ns worse (run top-3).
set place_density 0.65
# The plan SRAMs' read registers, and the select cells ahead of them, go in the rows
# up to this depth under their SRAM's output pins, each within this slide of its pins'
# mean x (flow/place.tcl). The sequencer's plan word registers, which the outputs load
# straight, are left to the placer: with them under the SRAMs too (trial 1 of run
# top-13), global routing kept an overflow of 132 at the spine's mouth.
set sram_output_registers 1
set sram_output_direct 0
set sram_output_depth 40.0
set sram_output_slide 20.0
# The CORDIC is placed freely. With its stages' registers in columns under the east
# plan SRAM the rows there packed to about 100% and global routing overflowed, and
# with the stage of commit b3a9027 free placement is faster after the tree (run
# top-3), so the top uses no datapath columns.
set global_placement_args {-timing_driven -routability_driven}
# The first pass, which only orders the pins, diverged near an overflow of 0.21 in
# every top run and was reverted there, until on the RTL with the carry-save products
# it ran on to its 5,000th iteration at 0.92 and repair_design then added 60,000
# buffers. The pass stops at 0.3 instead.
set place_first_overflow 0.3
# Repeaters on nets that pass over a partition land where there are no rows, so the
# legalizer may carry them up to half a partition to the nearest row.
set detail_place_args {-max_displacement {1000 1100}}
set setup_margin 0.05
set hold_margin 0.03
# Hold is repaired from the tree on. Before it, with ideal clocks, the repair put a
# delay cell on each of the 256 drift measurement inputs from the partitions, which
# keep 0.28 ns of hold slack without it once the tree is built (run top-6). The
# 200 x 100 um square in front of u_tone2's pin group held 60 of those cells and
# 240 of the 311 markers left after the first detailed-routing round.
set place_hold_repair 0
