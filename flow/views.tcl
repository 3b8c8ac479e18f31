source [file dirname [info script]]/common.tcl
source $flow_dir/timing.tcl
source scripts/port_figures.tcl

# The views that the top is timed with at sign-off and that the hand-off gives, each
# bounded against flat timing (scripts/view_compare.tcl). One corner and one mode a
# session: with several corners loaded, every view gets the slow corner's
# clock-to-output, which hides hold at the top, and the constraints' port budgets take
# one mode at a time.
set corner $::env(CORNER)
set mode $::env(MODE)
set checkpoint $::env(CHECKPOINT)
set spef [file rootname $checkpoint].spef
set ::clock_tree_built [file exists $spef]
foreach lib $corner_libs($corner) { read_liberty $lib }
read_db $checkpoint

# The constraints without the port driver, which the model would otherwise count into
# every arc.
set source [open constraints/${level}_$mode.sdc]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
set copy [open $build/views_${corner}_$mode.sdc w]
puts $copy $text
close $copy
read_sdc $build/views_${corner}_$mode.sdc
source $flow_dir/rc.tcl

# the extraction at sign-off's capacitance scale of the corner, as flat timing reads it
if {$::clock_tree_built} {
  set scale [expr {[dict exists $extraction_scales $corner] ? [dict get $extraction_scales $corner] : 1.0}]
  scaled_spef $spef $build/views_${corner}_$mode.spef $scale
  read_spef $build/views_${corner}_$mode.spef
} else {
  estimate_parasitics -placement
}

# pins, clock pins and load tables, whose checks and delays are replaced below
if {$mode eq "func"} {
  write_timing_model -library_name ${top}_$corner -cell_name $top $build/views_${corner}_model.lib
}

# Checks with the derates of the constraints, since the top applies none to a check
# arc, over the transitions that the top's nets can bring to the pins: on
# signoff-clean-10 a partition input had 1.68 ns at the slow corner. The top derates
# the view's delay arcs as it does every cell's, so the delays are measured without.
# The top's trunk drives each partition's clock pin with a buffer of its own
# (trunk_buffer in flow/cotdr/backend.tcl), and sees the pin's net as one lumped load, on which that
# buffer is slower than on the net's wire: by 0.018 ns at the slow corner on
# signoff-clean-10, which made the top's clock at the pin late and the views' input
# setup optimistic. So the figures are measured with that buffer driving the clock pin
# from each clock transition, and the buffer's delay on the lumped load is written
# beside them for scripts/model_values.py to take off.
set view_clock_driver sg13g2_buf_16
set data_slews {0.0 0.15 0.3 0.5 0.8 1.2 1.6 2.0 2.5}
set clock_slews {0.03 0.1 0.2 0.4}
set figures [open $build/views_${corner}_$mode.tsv w]
write_check_figures $figures $data_slews $clock_slews $view_clock_driver
write_lumped_drive $figures $corner_libs($corner) $view_clock_driver core_clk [net_capacitance core_clk] \
  $clock_slews {0.95 1.05} $build/views_${corner}_${mode}_drive
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
write_delay_figures $figures $clock_slews $view_clock_driver
write_load_figures $figures $build/views_${corner}_${mode}_loads.sdc
close $figures
