source [file dirname [info script]]/common.tcl
source $flow_dir/timing.tcl

# The partition's abstract and the clock arrivals inside it, which the top's tree is
# balanced against (flow/cotdr/clock_balance.tcl). The top is timed in its build, at
# sign-off and at the hand-off with the views of flow/views.tcl alone.
# One corner a session, as for the views.
set corner $::env(CORNER)
set checkpoint $::env(CHECKPOINT)
set spef [file rootname $checkpoint].spef
set ::clock_tree_built [file exists $spef]
foreach lib $corner_libs($corner) { read_liberty $lib }
read_db $checkpoint

# The functional constraints without the port driver, which the model would otherwise
# count into every arc.
set source [open constraints/${level}_func.sdc]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
set copy [open $build/views_${corner}.sdc w]
puts $copy $text
close $copy
read_sdc $build/views_${corner}.sdc
source $flow_dir/rc.tcl
# the extraction at sign-off's capacitance scale of the corner, as the views and flat
# timing read it
if {$::clock_tree_built} {
  set scale [expr {[dict exists $extraction_scales $corner] ? [dict get $extraction_scales $corner] : 1.0}]
  scaled_spef $spef $build/views_build_$corner.spef $scale
  read_spef $build/views_build_$corner.spef
} else {
  estimate_parasitics -placement
}

# The top balances its own tree against the mean arrival at the registers, and
# keeps its own sinks within the block's skew of the earliest and latest ones here,
# SRAMs included. Each arrival is the mean of its early and late one, as in the
# block's skew figure.
set sink_arrivals {}
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */A_CLK]] {
  lappend sink_arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
set latency [open $build/${top}_latency_$corner.txt w]
puts $latency [format "%.4f %.4f %.4f" [mean_clock_arrival core_clk] \
  [tcl::mathfunc::min {*}$sink_arrivals] [tcl::mathfunc::max {*}$sink_arrivals]]
close $latency

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$top.lef
}
