source [file dirname [info script]]/common.tcl
source $flow_dir/$level/backend.tcl

# A level that repairs here does so in two sessions. The first repairs with buffers
# and saves 6_1_grt_buffer.odb. The second starts from it, removes the runs of three
# or more rebuffers that the first strung in series (32 on one CORDIC path of run
# top-4, 3.9 ns once routed) and then only sizes and swaps. Removing every rebuffer
# beside a lone buffer, as after the tree, also took out pairs on the loop filter's
# shift select, whose path went from at least +0.068 ns to -0.142 ns (run top-6). The resizer crashes in the global router (signal 11 in
# removeNet) when it removes a buffer after global routing in the same session.
set repair [expr {[info exists grt_repair] && $grt_repair}]
set buffer_pass [expr {$repair && [info exists ::env(GRT_PASS)] && $::env(GRT_PASS) eq "buffer"}]

# A level that repairs here loads the functional mode alone, because port budgets
# from the mean clock arrival are only right with one mode loaded (the shift mode's
# scan outputs read 2.7 ns short with both).
set ::clock_tree_built 1
if {$buffer_pass} {
  source $flow_dir/timing.tcl
  load_mode $build/5_cts.odb func {}
} elseif {$repair} {
  source $flow_dir/timing.tcl
  load_mode $build/6_1_grt_buffer.odb func {}
  remove_rebuffer_series 3
} else {
  load_checkpoint $build/5_cts.odb
}
routing_layers

# global route
# Metal2 and Metal3 lose the most capacity, because crowding them slows the
# detailed router most.
dict for {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $build/6_1_grt_congestion.rpt -verbose

# timing repair on the global routes
# At the top the global routes read setup 1.1 ns worse than the placement's estimate
# after the tree (run top-3), and the repair on the routed database can only resize
# cells in the crowded band.
if {$buffer_pass} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -setup_margin $grt_setup_margin -skip_buffer_removal -verbose
  detailed_placement -incremental {*}$detail_place_args
  check_placement -verbose
  global_route -end_incremental
  save_checkpoint $build/6_1_grt_buffer.odb
  exit
}
if {$repair} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -setup_margin $grt_setup_margin -skip_buffer_removal -skip_buffering -verbose
  repair_timing -hold -hold_margin $grt_hold_margin -verbose
  detailed_placement -incremental {*}$detail_place_args
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build/6_1_grt_repair_congestion.rpt
}

# antennas
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
global_connect

save_checkpoint $build/6_1_grt.odb
