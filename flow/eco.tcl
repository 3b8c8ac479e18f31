source [file dirname [info script]]/common.tcl
source $flow_dir/timing.tcl
source $flow_dir/$level/backend.tcl

# Timing repair on the routed database, against the parasitics extracted from its
# wires. Global estimates read setup about 0.6 ns worse than the routed wires, and
# hold a few tens of picoseconds off, so the last misses are mended here and only the
# nets that changed are routed again.

# parasitics at the sign-off corners
# The kit's rules are nominal only, and sign-off takes 1.12 of their capacitance at the
# slow corner and 0.88 at the fast one, so each corner reads a copy with that unit.
proc scaled_spef {source target scale} {
  set input [open $source]
  set output [open $target w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $output "*C_UNIT [expr {$value * $scale}] $unit"
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
}
# A level may repair in more than one round: each round reads the database of the one
# before and the parasitics extracted from it, and the last one writes 6_3_eco.
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "6_2_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "6_3_eco"}]
foreach {corner scale} {slow 1.12 fast 0.88} {
  scaled_spef $build/$eco_in.spef $build/${eco_out}_$corner.spef $scale
}
load_mode $build/$eco_in.odb func {
  read_spef -corner func_slow $build/${eco_out}_slow.spef
  read_spef -corner func_fast $build/${eco_out}_fast.spef
}
routing_layers
set_dont_use $dont_use

proc worst_hold {scene} {
  set worst 1e9
  foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# level steps
# after_repair runs once the repairs are done, and place_changed legalizes the cells
# that they added or resized. A level may give a flow/LEVEL/eco.tcl that replaces
# either.
proc after_repair {} {}
proc place_changed {before orient_before} {
  global detail_place_args
  detailed_placement -incremental {*}$detail_place_args
}
if {[file exists $flow_dir/$level/eco.tcl]} {
  source $flow_dir/$level/eco.tcl
}

set block [ord::get_db_block]
set before [dict create]
set orient_before [dict create]
set nets_before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  dict set orient_before [$inst getName] [$inst getOrient]
  dict set nets_before [$inst getName] [lmap iterm [$inst getITerms] { $iterm getNet }]
}
utl::info FLW 519 "[format {worst setup %.3f ns, hold %.3f ns (slow) and %.3f ns (fast) before repair} \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [worst_hold func_slow] [worst_hold func_fast]]"

# repair
# Hold first and without giving up setup, then setup by sizing and pin swaps only. A
# stop of the setup repair is reported, and the moves made until then are kept.
# The routed database keeps global routes that miss the antenna diodes added after
# detailed routing, and at the top the setup repair stopped on one with RSZ-0074
# (found route to 1 pins, expected 2). There the global route is made afresh first.
if {$eco_global_route} {
  dict for {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $build/${eco_out}_congestion_start.rpt
}
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# SRAM inputs after hold repair
# Hold repair puts delay cells in front of SRAM inputs without regard to the macros'
# input slew limit of 0.5952 ns: on run backend-3 one data input read 0.623 ns here and
# 0.630 ns in sign-off. Every SRAM input whose slow-corner slew is over
# $eco_sram_input_slew gets a buffer between its driver and the pin.
set slew_buffers 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1} {
      utl::error FLW 513 "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    if {[get_property $pin slew_max] <= $eco_sram_input_slew} continue
    lassign [$iterm getAvgXY] found x y
    incr slew_buffers
    insert_buffer -buffer_cell $eco_slew_buffer -net [get_nets [$net getName]] -load_pins $pin \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
                      [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
      -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
  }
}
utl::info FLW 514 "$slew_buffers SRAM inputs buffered for slew"

# SRAM read paths
# The tree builder balances each SRAM's clock with delay buffers, and a read path from
# an SRAM can still miss setup on the routed wires (bank0 of run backend-4, by 0.048 ns
# in sign-off). While one misses the margin, the last delay buffer ahead of that SRAM's
# clock pin is taken out, together with any other SRAM that it alone drives. That
# clocks them about 0.1 ns earlier, which only adds to the hold slack at their inputs,
# whose setup has nanoseconds to spare.
proc read_slack {name} {
  sta::worst_slack_cmd max
  set worst 1e9
  foreach pin [get_pins $name/A_DOUT*] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}
set advanced 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  set clock_pin [$inst findITerm A_CLK]
  for {set step 0} {$step < $eco_sram_clock_advance} {incr step} {
    if {[read_slack $name] >= $eco_sram_read_margin} break
    set net [$clock_pin getNet]
    set buffer ""
    set sram_clocks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "A_CLK"} {
        lappend sram_clocks $iterm
      } else {
        set sram_clocks {}
        break
      }
    }
    if {$buffer eq "" || ![llength $sram_clocks] || ![string match delaybuf_* [$buffer getName]]} break
    set upstream [[$buffer findITerm A] getNet]
    foreach iterm $sram_clocks { $iterm disconnect }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    foreach iterm $sram_clocks { $iterm connect $upstream }
    set wire [$upstream getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr advanced
  }
}
utl::info FLW 515 "$advanced SRAM clock delay buffers taken out"

# long last nets
# An endpoint that misses setup through a long last net of its own, with no other load,
# is buffered at that net's driver, if the level gives eco_long_net_cap. On top-9 the repair could not mend
# product_imag[31] of the drift tracker: its last gate, an xor2_1 (the only xor of the
# kit), drives 79 fF to the flop 280 um away, at 1.04 ns of slew, which also costs
# 0.57 ns of setup time. Sizing cannot mend that, and the repair's buffering failed on
# the path's drivers (RSZ-0075).
set long_nets 0
if {[info exists eco_long_net_cap]} {
  sta::worst_slack_cmd max
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $eco_setup_margin] {
    set pin [get_property $path endpoint]
    if {[catch {get_nets -quiet -of_objects $pin} net]} continue
    if {[llength $net] != 1} continue
    sta::redirect_string_begin
    report_net -corner func_slow -digits 4 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: \S+-(\S+)} $text -> load]} {
      utl::error FLW 524 "no load capacitance for net [get_full_name $net]"
    }
    if {$load <= $eco_long_net_cap} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $drivers] != 1 || [llength $loads] != 1} continue
    set driver [sta::sta_to_db_pin $drivers]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    incr long_nets
    insert_buffer -buffer_cell $eco_long_net_buffer -net $net -load_pins $pin \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
                      [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
      -buffer_name eco_long_$long_nets -net_name eco_long_net_$long_nets
    utl::info FLW 525 [format "%s: %.1f fF at its driver %s" [get_full_name $pin] [expr {$load * 1000}] [get_full_name $drivers]]
  }
}
utl::info FLW 526 "$long_nets long last nets buffered"
# At the top the setup repair stops with RSZ-0074 on a net whose global route misses
# one of its pins, also on a global route made afresh. Such a net is left alone and the
# repair runs again, up to eco_setup_attempts times. A second attempt that removed
# buffers crashed in the resizer (top-2), so later attempts keep every buffer, and
# with eco_setup_keep_buffers so does the first (a crash in the first one on top-3).
proc repair_setup {args} {
  global eco_setup_attempts eco_setup_keep_buffers
  set keep_buffers {}
  if {[info exists eco_setup_keep_buffers] && $eco_setup_keep_buffers} {
    set keep_buffers -skip_buffer_removal
  }
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable output [list repair_timing -setup {*}$args {*}$keep_buffers -verbose]} message]} return
    set keep_buffers -skip_buffer_removal
    utl::warn FLW 503 "setup repair stopped: $message"
    if {$attempt >= $eco_setup_attempts ||
        ![regexp {RSZ-0074[^\n]* and net '([^']+)'} $output -> stuck]} return
    set stuck_net [get_nets -quiet $stuck]
    if {[llength $stuck_net] != 1} return
    set_dont_touch $stuck_net
  }
}
repair_setup -setup_margin $eco_setup_margin -skip_buffering

# At the top the drift tracker's CORDIC stages still miss after sizing, with a fifth of
# each path in buffers that repair put in on estimated wires. There a second round may
# buffer again on the extracted ones, up to 2% more cells.
if {[info exists eco_setup_buffering] && $eco_setup_buffering &&
    [sta::time_sta_ui [sta::worst_slack_cmd max]] < $eco_setup_margin} {
  repair_setup -setup_margin $eco_setup_margin -max_buffer_percent 2
}
after_repair

# SRAM outputs
# The SRAMs' outputs may drive 64 fF. On run top-2 a plan SRAM output reached 65.3 fF
# in sign-off, so at the top every SRAM output whose load at the slow corner is over
# eco_sram_output_cap gets a buffer at its pin.
set output_buffers 0
foreach inst [$block getInsts] {
  if {![info exists eco_sram_output_cap]} break
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    sta::redirect_string_begin
    report_net -corner func_slow -digits 4 [get_full_name [get_nets [$net getName]]]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: \S+-(\S+)} $text -> load]} {
      utl::error FLW 517 "no load capacitance for net [$net getName]"
    }
    if {$load <= $eco_sram_output_cap} continue
    lassign [$iterm getAvgXY] found x y
    incr output_buffers
    insert_buffer -buffer_cell $eco_slew_buffer -net [get_nets [$net getName]] \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
                      [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
      -buffer_name eco_load_$output_buffers -net_name eco_load_net_$output_buffers
  }
}
utl::info FLW 518 "$output_buffers SRAM outputs buffered for load"

set ::reverted_cells {}
place_changed $before $orient_before

# resized cells without room
# A level's legalization may give a resized cell back its size and place when it found
# no room near that place (flow/cotdr/eco.tcl). On the trial of run top-9 that undid
# the one resize that had met setup by the repair's estimate, and setup stayed at
# -0.109 ns. While cells were given back and setup misses the margin, those cells keep
# their size and the repair runs again around them, up to eco_place_rounds times.
set held_at_size {}
for {set round 1} {[info exists eco_place_rounds] && $round <= $eco_place_rounds} {incr round} {
  if {![llength $::reverted_cells] ||
      [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $eco_setup_margin} break
  foreach inst $::reverted_cells {
    $inst setDoNotTouch 1
    lappend held_at_size $inst
  }
  utl::info FLW 523 "repair round $round around [llength $held_at_size] cells held at their size"
  set ::reverted_cells {}
  if {[info exists eco_setup_buffering] && $eco_setup_buffering} {
    repair_setup -setup_margin $eco_setup_margin -max_buffer_percent 2
  } else {
    repair_setup -setup_margin $eco_setup_margin -skip_buffering
  }
  place_changed $before $orient_before
}
foreach inst $held_at_size { $inst setDoNotTouch 0 }
orient_to_rows
check_placement -verbose

# nets to route again
# Every net on a cell that is new, moved, resized or has its pins on other nets
# (swapped, or a load moved onto a new buffer) loses its wires, since the router keeps
# a wire whose pins have gone. A swap alone leaves the cell's place and size as they
# were: on the trial of run top-9 the last repair round swapped the pins of two cells
# and nothing else, and their old wires would have been kept.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] &&
      [dict get $nets_before $name] eq [lmap iterm [$inst getITerms] { $iterm getNet }]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
utl::info FLW 501 "$changed cells new, moved or resized"
if {!$changed} {
  utl::info FLW 522 "nothing to route again"
  save_checkpoint $build/$eco_out.odb
  exit
}
global_route -end_incremental -congestion_report_file $build/${eco_out}_congestion.rpt
global_connect

detailed_route -output_drc $build/${eco_out}_drc.rpt {*}$drt_args

# antennas
# On run top-2 the reroute after the one round of antenna repair left a net over the
# ratio, so the rounds go on as after detailed routing.
for {set round 0} {1} {incr round} {
  set violations [check_antennas -report_file $build/${eco_out}_antennas.rpt]
  if {!$violations || $round == $drt_antenna_rounds} break
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  global_connect
  detailed_route -output_drc $build/${eco_out}_drc.rpt {*}$drt_args
}
set report [open $build/${eco_out}_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$markers > $drt_violations_allowed} {
  utl::error FLW 502 "$markers routing violations remain, see $build/${eco_out}_drc.rpt"
} elseif {$markers} {
  utl::warn FLW 512 "$markers routing violations left for sign-off, see $build/${eco_out}_drc.rpt"
}

save_checkpoint $build/$eco_out.odb
