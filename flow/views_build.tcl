source [file dirname [info script]]/common.tcl

# The views that the top's build reads, as OpenSTA writes them from the partition's
# nominal parasitics, with the abstract and the clock arrivals inside the partition.
# The top is timed at sign-off with the views of flow/views.tcl instead.
# One corner a session: with several corners loaded, every view gets the slow corner's
# clock-to-output, which hides hold at the top.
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
if {$::clock_tree_built} {
  read_spef $spef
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

write_timing_model -library_name ${top}_$corner -cell_name $top $build/${top}_${corner}_build.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$top.lef
}
