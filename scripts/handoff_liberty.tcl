set check_name "HANDOFF LIBERTY"
source [file join [file dirname [info script]] handoff_flat.tcl]

# The top's model is written from the flat design, so that the paths through the
# partitions take their own netlist and parasitics rather than their timing views.
# One corner a session, as for the partition's views.
set corner [setting CORNER ""]
set work [setting WORK $handoff/work/$top]
file mkdir $work
undriven_constraints $handoff/$top/${top}_func.sdc $work/views_$corner.sdc
read_flat $corner $work/views_$corner.sdc

write_timing_model -library_name ${top}_$corner -cell_name $top $handoff/$top/${top}_$corner.lib
puts "$handoff/$top/${top}_$corner.lib written"
exit 0
