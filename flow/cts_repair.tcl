source [file dirname [info script]]/common.tcl
source $flow_dir/timing.tcl
source $flow_dir/$level/backend.tcl

# The functional mode is repaired first. It times the scan data pins too, so the
# shift repair after it has little left to mend.
set mode $::env(MODE)
set stages {func {5_1_cts 5_2_cts} shift {5_2_cts 5_cts}}
lassign [dict get $stages $mode] input output
load_mode $build/$input.odb $mode {estimate_parasitics -placement}
routing_layers
set_dont_use $dont_use
if {$mode eq "func" && [file exists $flow_dir/$level/clock_balance.tcl]} {
  source $flow_dir/$level/clock_balance.tcl
  read_sdc -mode $mode constraints/${level}_$mode.sdc
}

# electrical repair
# Case analysis on the test controls would keep repair_design off their nets, so it
# is lifted for the repair and the mode is read again.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -cap_margin $cts_cap_margin -slew_margin $cts_slew_margin -verbose
read_sdc -mode $mode constraints/${level}_$mode.sdc
detailed_placement -incremental {*}$detail_place_args
estimate_parasitics -placement

# timing repair at both corners
# A pin's uncertainty replaces its clock's, and holds for this repair only.
set hotspots {}
if {[dict exists $setup_hotspots $mode]} {
  lassign [dict get $setup_hotspots $mode] pattern uncertainty
  set hotspots [get_pins $pattern]
  set_clock_uncertainty -setup $uncertainty $hotspots
}
repair_timing -setup -setup_margin $cts_setup_margin -verbose
repair_timing -hold -hold_margin $cts_hold_margin -verbose

# A full legalization of the hold buffers beside the pins moved the logic there by up
# to 80 um, which cost the NCO adder 1.6 ns. An incremental one leaves legal cells in
# place, and setup is repaired once more after it. At the top that repair starts
# without the chains of rebuffers that the first one strung along the drift tracker
# (15 in one path).
# The second repair strung new chains at the top too (23 buffers on one CORDIC path
# of the trial of commit c0f41e9, -3.27 ns), so there it only sizes, swaps and clones.
detailed_placement -incremental {*}$detail_place_args
if {$cts_remove_chains} {
  remove_rebuffer_chains
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin {*}[expr {$cts_remove_chains ? "-skip_buffering" : ""}] -verbose
detailed_placement -incremental {*}$detail_place_args
check_placement -verbose
global_connect
if {[llength $hotspots]} {
  unset_clock_uncertainty -setup $hotspots
}

# reports
estimate_parasitics -placement
report_mode 5_cts $mode

save_checkpoint $build/$output.odb
