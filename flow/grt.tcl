source [file dirname [info script]]/common.tcl
source $flow_dir/$level/backend.tcl

# A level that repairs here loads the functional mode alone, because port budgets
# from the mean clock arrival are only right with one mode loaded (the shift mode's
# scan outputs read 2.7 ns short with both).
set ::clock_tree_built 1
if {[info exists grt_repair] && $grt_repair} {
  source $flow_dir/timing.tcl
  load_mode $build/5_cts.odb func {}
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
# A level with grt_repair repairs here, where new buffers can still be placed and
# routed. At the top the global routes read setup 1.1 ns worse than the placement's
# estimate after the tree (run top-3), and the repair on the routed database can only
# resize cells in the crowded band.
if {[info exists grt_repair] && $grt_repair} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -setup_margin $grt_setup_margin -skip_buffer_removal -verbose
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
