set check_name "HANDOFF CONSTRAINTS"
source [file join [file dirname [info script]] handoff_flat.tcl]

# Each mode's hand-off constraints, read into a plain timer with the hand-off netlists,
# must name only objects that exist and leave no port without a delay.
set level [setting LEVEL $top]
set mode [setting MODE func]
foreach lib $corner_libs(slow) { read_liberty $lib }
set levels [expr {$level eq $top ? [list $partition $top] : [list $level]}]
foreach netlist $levels { read_verilog $handoff/$netlist/$netlist.v }
if {[catch {link_design $level} message] || !$message} { stop "$level does not link: $message" }

set sdc $handoff/$level/${level}_$mode.sdc
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
if {$failed} { stop "$sdc: $message" }
set problems [regexp -all -line -inline {^(?:Warning|Error).*$} $log]
if {[llength $problems]} { stop "$sdc: [llength $problems] reader messages, first: [lindex $problems 0]" }

sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set clocks [llength [all_clocks]]
if {!$clocks} { stop "$sdc creates no clock" }
if {[string trim $unconstrained] ne ""} { stop "$sdc: [string trim $unconstrained]" }
puts "$sdc: $clocks clocks, read without messages, no unconstrained endpoint"
exit 0
