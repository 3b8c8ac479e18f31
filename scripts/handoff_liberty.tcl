set check_name "HANDOFF LIBERTY"
source [file join [file dirname [info script]] handoff_flat.tcl]
source [file join [file dirname [info script]] port_figures.tcl]

# The top's models are written from the flat design, so that the paths through the
# partitions take their own netlist and parasitics rather than their timing views.
# One corner a session, as for the partition's views.
set corner [setting CORNER ""]
set work [setting WORK $handoff/work/$top]
file mkdir $work
undriven_constraints $handoff/$top/${top}_func.sdc $work/views_$corner.sdc
read_flat $corner $work/views_$corner.sdc

# pins, clock pins and load tables, whose checks and delays scripts/model_values.py
# replaces with the figures below
write_timing_model -library_name ${top}_$corner -cell_name $top $work/${top}_${corner}_model.lib

# Checks and delays with the block's derates, which the chip top then leaves off the
# block's arcs.
set figures [open $work/${top}_$corner.tsv w]
if {[catch {
  write_check_figures $figures {0.0 0.3 0.8 1.6} {0.0 0.15 0.4}
  write_delay_figures $figures {0.0 0.15 0.4}
  write_load_figures $figures $work/loads_$corner.sdc
  write_clock_pins $figures {0.0 0.15 0.4} $handoff/$top/${top}_func.sdc $corner_libs($corner) $work/clock_pins_$corner
} message]} { stop $message }
close $figures
puts "$work/${top}_$corner.tsv written"
exit 0
