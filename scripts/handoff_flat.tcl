proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc stop {message} {
  global check_name
  puts "$check_name FAIL: $message"
  exit 1
}

set handoff [setting HANDOFF build/handoff]
set top cotdr
set partition tone_channel

# the kit's Liberty of each corner, as the flow and flat timing read it
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach {corner cells srams} {slow slow_1p08V_125C slow_1p08V_125C typ typ_1p20V_25C typ_1p20V_25C
                              fast fast_1p32V_m40C fast_1p32V_m55C} {
  set corner_libs($corner) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib]
  foreach size {256x48 256x64} {
    lappend corner_libs($corner) $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$srams.lib
  }
}

# Every warning from the reader means nets left unannotated or wrongly bound, so any
# one of them stops the session.
proc read_parasitics {source args} {
  if {![file readable $source]} { stop "missing SPEF $source" }
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $source} message]
  set log [sta::redirect_string_end]
  if {$failed} { stop "$source: $message" }
  set problems [regexp -all -line -inline {^(?:Warning|Error).*$} $log]
  if {[llength $problems]} {
    stop "$source [join $args]: [llength $problems] reader messages, first: [lindex $problems 0]"
  }
}

# The hand-off netlists of both levels, linked flat, with the hand-off parasitics of the
# corner, and timed as flat timing times them.
proc read_flat {corner sdc} {
  global handoff top partition corner_libs partitions
  if {![info exists corner_libs($corner)]} { stop "unknown corner $corner" }
  foreach lib $corner_libs($corner) {
    if {![file readable $lib]} { stop "missing Liberty $lib" }
    read_liberty $lib
  }
  foreach level [list $partition $top] {
    set netlist $handoff/$level/$level.v
    if {![file readable $netlist]} { stop "missing netlist $netlist" }
    if {[catch {read_verilog $netlist} message]} { stop "$netlist: $message" }
  }
  if {[catch {link_design $top} message] || !$message} { stop "$top does not link: $message" }
  set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == $partition" *] { get_full_name $cell }]]
  if {![llength $partitions]} { stop "$top holds no instance of $partition" }
  foreach instance $partitions {
    if {![get_property [get_cells $instance] is_hierarchical]} { stop "$instance is not linked to its netlist" }
  }

  read_parasitics $handoff/$top/${top}_$corner.spef
  foreach instance $partitions {
    read_parasitics $handoff/$partition/${partition}_$corner.spef -path $instance
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} { stop "no parasitic annotation report" }
  set unannotated {}
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set driver [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }
    if {$driver ne ""} {
      if {$net in {"" NULL}} continue
      if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    }
    lappend unannotated $name
  }
  if {[llength $unannotated]} {
    stop "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
  }

  set ::clock_tree_built 1
  if {![file readable $sdc]} { stop "missing constraints $sdc" }
  if {[catch {read_sdc $sdc} message]} { stop "$sdc: $message" }
  if {![llength [all_clocks]]} { stop "$sdc creates no clock" }
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  suppress_msg 1010
}

# a copy of the constraints without port drivers, which a timing model would count into
# every arc
proc undriven_constraints {source target} {
  set input [open $source]
  set text [read $input]
  close $input
  regsub -all -line {^set_driving_cell .*$} $text {} text
  set output [open $target w]
  puts $output $text
  close $output
}
