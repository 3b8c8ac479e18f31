source [file dirname [info script]]/common.tcl
source $flow_dir/timing.tcl
source $flow_dir/$level/backend.tcl

# Timing repair on the routed database, against the parasitics extracted from its
# wires. Global estimates read setup about 0.6 ns worse than the routed wires, and
# hold a few tens of picoseconds off, so the last misses are mended here and only the
# nets that changed are routed again.

# A level may repair in more than one round: each round reads the database of the one
# before and the parasitics extracted from it, and the last one writes 6_3_eco.
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "6_2_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "6_3_eco"}]
foreach {corner scale} $extraction_scales {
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

# slow-corner load of a net, in pF
proc net_load {net} {
  sta::redirect_string_begin
  report_net -corner func_slow -digits 4 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: \S+-(\S+)} $text -> load]} {
    utl::error FLW 524 "no load capacitance for net [get_full_name $net]"
  }
  return $load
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
set start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set start_hold [expr {min([worst_hold func_slow], [worst_hold func_fast])}]
utl::info FLW 519 "[format {worst setup %.3f ns, hold %.3f ns (slow) and %.3f ns (fast) before repair} \
  $start_setup [worst_hold func_slow] [worst_hold func_fast]]"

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
# wires of the nets that the repair changes
# The extraction has no wires for a net that the repair makes or connects anew, and
# without an estimate of its own the repair reads such a net as its pins' load alone.
# On the top's second round of signoff-clean-8 it read +0.105 ns with a 146 fF last
# net that a long-net buffer drives (below) seen as one pin, and the extraction after
# the reroute read -0.123 ns at sign-off. Where the level sets eco_net_estimate, the
# repair estimates every net that it changes from its global route, with the kit's
# capacitance at each corner's sign-off scale, and the extraction stands for the rest.
if {[info exists eco_net_estimate] && $eco_net_estimate} {
  if {!$eco_global_route} {
    utl::error FLW 527 "eco_net_estimate needs eco_global_route"
  }
  foreach {corner scale} $extraction_scales { apply_rc func_$corner $scale }
  estimate_parasitics -global_routing
  read_spef -corner func_slow $build/${eco_out}_slow.spef
  read_spef -corner func_fast $build/${eco_out}_fast.spef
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


# long single-load nets
# A net with one load and more than eco_long_net_cap on a path that misses the setup
# margin is buffered at its driver, if the level gives eco_long_net_cap. Where that
# driver is a buffer already, the new one goes halfway between it and the load: in the
# second round of signoff-clean-8 a buffer at the driver of product_real[31], itself a
# long-net buffer of the first round, left the 146 fF wire on the new one. On top-9 the
# repair could not mend product_imag[31] of the drift tracker: its last gate, an xor2_1
# (the only xor of the kit), drives 79 fF to the flop 280 um away, at 1.04 ns of slew,
# which also costs 0.57 ns of setup time. Sizing cannot mend that, and the repair's
# buffering failed on the path's drivers (RSZ-0075). The same holds inside a path: on
# the trial of run top-10 the register read path into core_rdata[0] missed by 0.277 ns
# through an a22oi_1 and a nand4_1 (the kit's only sizes) that drive 64 and 72 fF to
# one load each, at 0.83 and 1.49 ns.
# A level may give eco_long_net_fanout to take nets of a few loads too, buffered as a
# whole at their driver where that is a gate or register and the load is over
# eco_long_net_fanout_cap: on trial 3 of run top-13, CORDIC stage 0's out_x[11], an
# sg13g2_sdfrbpq_1, drove 200 fF to three loads at 1.26 ns of slew (1.19 ns of
# clock-to-output), and the path into stage 1 ended 0.261 ns short. Buffers behind
# buffers and on nets of 50 fF only added a stage, and the repair ended 0.011 ns below
# its start (runs/2026-12-28-top-13.rst).
set long_net_fanout [expr {[info exists eco_long_net_fanout] ? $eco_long_net_fanout : 1}]
set long_net_fanout_cap [expr {[info exists eco_long_net_fanout_cap] ? $eco_long_net_fanout_cap : 0.0}]
set long_nets 0
if {[info exists eco_long_net_cap]} {
  sta::worst_slack_cmd max
  # the data pins of each failing path, from its endpoint back to its launch
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $eco_setup_margin] {
    foreach pin [[$path path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] != 1} continue
      set db_net [sta::sta_to_db_net $net]
      if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} break
      lappend candidates [get_full_name $pin]
    }
  }
  set seen [dict create]
  foreach driver_name $candidates {
    if {[dict exists $seen $driver_name]} continue
    dict set seen $driver_name 1
    set drivers [get_pins $driver_name]
    set net [get_nets -of_objects $drivers]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads] || [llength $loads] > $long_net_fanout} continue
    set load [net_load $net]
    if {$load <= $eco_long_net_cap} continue
    set driver [sta::sta_to_db_pin $drivers]
    if {$driver eq "NULL"} continue
    if {[llength $loads] > 1 && ($load <= $long_net_fanout_cap ||
        [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]])} continue
    lassign [$driver getAvgXY] found x y
    set where "at its driver"
    if {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set load_x 0.0
      set load_y 0.0
      foreach load_pin $loads {
        lassign [[sta::sta_to_db_pin $load_pin] getAvgXY] found pin_x pin_y
        set load_x [expr {$load_x + $pin_x / double([llength $loads])}]
        set load_y [expr {$load_y + $pin_y / double([llength $loads])}]
      }
      set x [expr {($x + $load_x) / 2.0}]
      set y [expr {($y + $load_y) / 2.0}]
      set where "halfway from its driver"
    }
    incr long_nets
    insert_buffer -buffer_cell $eco_long_net_buffer -net $net -load_pins $loads \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
                      [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
      -buffer_name eco_long_$long_nets -net_name eco_long_net_$long_nets
    utl::info FLW 525 [format "%s: %.1f fF %s %s" [join [lmap load_pin $loads { get_full_name $load_pin }] {, }] \
      [expr {$load * 1000}] $where $driver_name]
  }
}
utl::info FLW 526 "$long_nets long nets buffered"
# At the top the setup repair stops with RSZ-0074 on a net whose global route misses
# one of its pins, also on a global route made afresh. Such a net is left alone and the
# repair runs again, up to eco_setup_attempts times. A second attempt that removed
# buffers crashed in the resizer (top-2), so later attempts keep every buffer, and
# with eco_setup_keep_buffers so does the first (a crash in the first one on top-3).
proc repair_setup_attempts {args} {
  global eco_setup_attempts eco_setup_keep_buffers
  set keep_buffers {}
  if {[info exists eco_setup_keep_buffers] && $eco_setup_keep_buffers} {
    set keep_buffers -skip_buffer_removal
  }
  set swaps {}
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable output [list repair_timing -setup {*}$args {*}$keep_buffers {*}$swaps -verbose]} message]} return
    set keep_buffers -skip_buffer_removal
    utl::warn FLW 503 "setup repair stopped: $message"
    if {$attempt >= $eco_setup_attempts} return
    # A pin swap on a net held above stops the repair with ODB-0372 (trial of run
    # top-10), so later attempts swap no pins.
    if {[regexp {ODB-0372} $output]} {
      set swaps -skip_pin_swap
      continue
    }
    if {![regexp {RSZ-0074[^\n]* and net '([^']+)'} $output -> stuck]} return
    set stuck_net [get_nets -quiet $stuck]
    if {[llength $stuck_net] != 1} return
    set_dont_touch $stuck_net
    lappend ::stuck_nets $stuck_net
  }
}
# The nets held by one repair are free again after it, since the hold is kept in the
# database and the next round's pin swaps stopped on it (ODB-0372, trial of run top-10).
proc repair_setup {args} {
  set ::stuck_nets {}
  repair_setup_attempts {*}$args
  foreach net $::stuck_nets { unset_dont_touch $net }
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
  repair_setup -setup_margin $eco_setup_margin -skip_buffering
  place_changed $before $orient_before
}
foreach inst $held_at_size { $inst setDoNotTouch 0 }

# the instance that drives a net (insert_buffer appends a number to the name it is given)
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  utl::error FLW 545 "no driver on [$net getName]"
}
# A cell in front of some loads of a net, placed at their centre (insert_buffer); the
# cell, the net and the net that the cell adds.
proc insert_cell {net pins buffer_name net_name {master ""}} {
  global eco_leaf_delay_cells
  if {$master eq ""} { set master [lindex $eco_leaf_delay_cells 0] }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found px py
    set x [expr {$x + double($px) / $units / [llength $pins]}]
    set y [expr {$y + double($py) / $units / [llength $pins]}]
  }
  insert_buffer -buffer_cell $master -net [get_nets [$net getName]] \
    -load_pins [get_pins $pins] -location [list $x $y] -buffer_name $buffer_name -net_name $net_name
  # With every load of the net given, the net keeps its loads and the new one lies
  # between the driver and the cell; with some, the new net takes them.
  set cell [net_driver [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet]]
  set in_net [[$cell findITerm A] getNet]
  set out_net [[$cell findITerm X] getNet]
  if {[$net getSigType] eq "CLOCK"} {
    $in_net setSigType CLOCK
    $out_net setSigType CLOCK
  }
  return [list $cell $net [expr {$in_net eq $net ? $out_net : $in_net}]]
}
# the cell out again, every pin back on the net that it was on
proc remove_cell {delay} {
  lassign $delay cell net other
  set iterms {}
  foreach iterm [$other getITerms] {
    if {[$iterm getInst] ne $cell} { lappend iterms $iterm }
  }
  foreach iterm $iterms { $iterm disconnect }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $other
  foreach iterm $iterms { $iterm connect $net }
}
# a delay cell in front of one clock pin, the first of eco_clock_delay_cells, at the
# pin and on a clock net of its own (insert_cell above): the cell, the pin's net
# before and the net that the cell adds
proc add_clock_delay {clock_iterm pin_name buffer_name net_name} {
  global eco_clock_delay_cells
  set delay [insert_cell [$clock_iterm getNet] [list $pin_name] $buffer_name $net_name \
    [lindex $eco_clock_delay_cells 0]]
  foreach net [lrange $delay 1 2] { $net setSigType CLOCK }
  return $delay
}
proc remove_clock_delay {clock_iterm delay} {
  remove_cell $delay
}

# early SRAM clocks
# Every core clock sink of the block, the partitions' registers and SRAMs included,
# must arrive within the block's skew limit of every other. The tree builder clocks
# the top's plan SRAMs ahead of its registers: on signoff-clean-9 the two were clocked
# at 2.360 and 2.465 ns (mean of the early and late arrival at the slow corner), 0.16
# to 0.27 ns before the next sink, and with the latest register at 3.359 ns the skew
# over the block was 0.999 ns against 0.8 ns. Where a level gives eco_skew_limit, the
# latest sink less eco_skew_limit and plus eco_skew_margin is a floor, and each SRAM
# clocked below it gets a cell in front of its clock pin, the one of
# eco_clock_delay_cells (by delay, in the order given) that comes nearest the floor
# while its inputs keep eco_hold_margin of hold at both corners and it stays
# eco_skew_margin ahead of the latest sink, and another while it is still below, up to
# eco_sram_delay_limit cells. On the trial of run top-11 a buf_1 left the plan SRAM
# g_sram[1] short of its floor and the next cell, a dlygate4sd1_1, took it 0.28 ns
# past it. The read paths give that delay out of their setup slack (0.278 and 0.953 ns
# on signoff-clean-9), so this step comes after the repair above: on that trial, run
# ahead of it, the read paths' wires took 89 long-net buffers and the repair stopped
# in the global router (GRT-0228). The registers that those paths reach get later
# capture clocks below.
proc scene_arrival {pin_name scene min_max} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne $scene} continue
    if {$arrival eq "" || ($min_max eq "max" ? [$path arrival] > $arrival : [$path arrival] < $arrival)} {
      set arrival [$path arrival]
    }
  }
  $paths finish
  if {$arrival eq ""} { utl::error FLW 534 "no $scene clock arrival at $pin_name" }
  return [sta::time_sta_ui $arrival]
}
# the mean of a clock pin's early and late arrival at the slow corner, as the block's
# skew is judged
proc slow_mean_arrival {pin_name} {
  expr {([scene_arrival $pin_name func_slow min] + [scene_arrival $pin_name func_slow max]) / 2.0}
}
proc input_hold {name} {
  set hold 1e9
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] ne "input" || [string match */A_CLK [get_full_name $pin]]} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $hold} { set hold $slack }
  }
  return $hold
}
# SRAM input hold cells
# An SRAM's later clock gives its inputs less hold. On trial 3 of run top-13 the west
# plan SRAM stopped 0.13 ns short of its floor with 0.097 ns of hold at its address
# input A_ADDR[5] (fast corner), and its clock alone set the block's skew to 0.801 ns
# in scripts/clock_tree.tcl (runs/2026-12-28-top-13.rst). Where a level gives
# eco_sram_hold_cells, each input of the SRAM short of eco_hold_margin with the chosen
# clock cell then gets one of those cells (by delay, in the order given) in front of
# its pin, the smallest that meets the margin while the pin keeps eco_setup_margin of
# setup slack; if an input is left short, the clock cell is refused as before (the
# cells that served other inputs stay). The address, enable and data inputs have
# nanoseconds of setup slack (signoff-clean-12: the address over 5 ns).
set sram_hold_cells 0
proc add_sram_hold_cells {name} {
  global eco_sram_hold_cells eco_hold_margin eco_setup_margin
  set added {}
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] ne "input" || [string match */A_CLK [get_full_name $pin]]} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= $eco_hold_margin} continue
    set upstream [[sta::sta_to_db_pin $pin] getNet]
    if {$upstream eq "NULL"} continue
    set index $::sram_hold_cells
    set inserted [insert_cell $upstream [list [get_full_name $pin]] eco_sram_hold_$index \
      eco_sram_hold_net_$index [lindex $eco_sram_hold_cells 0]]
    set cell [lindex $inserted 0]
    set best ""
    foreach master $eco_sram_hold_cells {
      $cell swapMaster [[ord::get_db] findMaster $master]
      sta::worst_slack_cmd max
      if {[get_property $pin slack_max] < $eco_setup_margin} break
      set best $master
      if {[get_property $pin slack_min] >= $eco_hold_margin} break
    }
    if {$best eq "" || [get_property $pin slack_min] < $eco_hold_margin} {
      remove_cell $inserted
      sta::worst_slack_cmd max
      continue
    }
    incr ::sram_hold_cells
    lappend added [list [get_full_name $pin] $best]
  }
  return $added
}
set sram_delays 0
if {[info exists eco_skew_limit]} {
  sta::worst_slack_cmd max
  # the level's own sinks, then those inside its partitions, from the level's
  # partition_sink_ranges (its flow/LEVEL/eco.tcl)
  set sink_low 1e9
  set sink_high -1e9
  set sram_pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $eco_skew_clock]] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] &&
        ![string match */A_CLK [get_full_name $pin]]} continue
    set name [get_full_name $pin]
    set arrival [slow_mean_arrival $name]
    if {[string match */A_CLK $name]} { dict set sram_pins $name $arrival }
    set sink_low [expr {min($sink_low, $arrival)}]
    set sink_high [expr {max($sink_high, $arrival)}]
  }
  if {[llength [info procs partition_sink_ranges]]} {
    foreach range [partition_sink_ranges] {
      set sink_low [expr {min($sink_low, [lindex $range 0])}]
      set sink_high [expr {max($sink_high, [lindex $range 1])}]
    }
  }
  set sram_floor [expr {$sink_high - $eco_skew_limit + $eco_skew_margin}]
  set sram_top [expr {$sink_high - $eco_skew_margin}]
  utl::info FLW 535 [format "core clock sinks from %.3f to %.3f ns at the slow corner, skew %.3f ns; SRAM clock floor %.3f ns" \
    $sink_low $sink_high [expr {$sink_high - $sink_low}] $sram_floor]
  dict for {clock_pin arrival} $sram_pins {
    if {$arrival >= $sram_floor} continue
    set name [file dirname $clock_pin]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    set clock_iterm [$inst findITerm A_CLK]
    set start $arrival
    set start_read [read_slack $name]
    set start_hold [input_hold $name]
    for {set cell 0} {$cell < $eco_sram_delay_limit && $arrival < $sram_floor} {incr cell} {
      set delay [add_clock_delay $clock_iterm $clock_pin eco_sram_clock_$sram_delays eco_sram_clock_net_$sram_delays]
      set delay_cell [lindex $delay 0]
      set best ""
      set best_distance 1e9
      foreach master $eco_clock_delay_cells {
        $delay_cell swapMaster [[ord::get_db] findMaster $master]
        sta::worst_slack_cmd max
        set new_arrival [slow_mean_arrival $clock_pin]
        if {$new_arrival > $sram_top} break
        # with hold cells at hand, the inputs' hold is mended for the chosen cell below
        if {[input_hold $name] < $eco_hold_margin && ![info exists eco_sram_hold_cells]} break
        if {abs($new_arrival - $sram_floor) < $best_distance} {
          set best $master
          set best_distance [expr {abs($new_arrival - $sram_floor)}]
        }
        if {$new_arrival >= $sram_floor} break
      }
      if {$best ne ""} {
        $delay_cell swapMaster [[ord::get_db] findMaster $best]
        sta::worst_slack_cmd max
        if {[input_hold $name] < $eco_hold_margin} {
          foreach entry [add_sram_hold_cells $name] {
            utl::info FLW 544 [format "%s: %s in front of it for the clock's %s" {*}$entry $best]
          }
          if {[input_hold $name] < $eco_hold_margin} { set best "" }
        }
      }
      if {$best eq ""} {
        remove_clock_delay $clock_iterm $delay
        break
      }
      sta::worst_slack_cmd max
      set arrival [slow_mean_arrival $clock_pin]
      incr sram_delays
    }
    utl::info FLW 536 [format "%s: clock %.3f to %.3f ns, read setup %.3f to %.3f ns, input hold %.3f to %.3f ns" \
      $name $start $arrival $start_read [read_slack $name] $start_hold [input_hold $name]]
  }
}
utl::info FLW 537 "$sram_delays SRAM clock delay cells added, $sram_hold_cells SRAM input hold cells"

# capture clocks later
# Where a level gives eco_clock_delay_cells, each register that still misses the setup
# margin gets a cell of its own in front of its clock pin, the smallest of those cells
# (by delay, in the order given) that meets the margin at the register's data pin
# while every path that it launches keeps the margin and every input pin keeps
# eco_hold_margin of hold at both corners, and whose clock stays within the ceiling
# below; if none meets the margin, the one that
# comes nearest, and none if no cell betters the setup slack within those bounds. On
# signoff-clean-8 the four endpoints that missed (by up to 0.123 ns) launched paths
# with 0.60 to 3.70 ns of setup slack and had 0.18 to 0.32 ns of hold slack.
# The shift mode is not loaded here: its hold at the scan inputs of these registers is
# left to sign-off.
proc register_slacks {name} {
  set setup 1e9
  foreach pin [get_pins -quiet $name/D] {
    set slack [get_property $pin slack_max]
    if {$slack ne ""} { set setup [expr {min($setup, $slack)}] }
  }
  set launch 1e9
  foreach pin [get_pins -quiet $name/Q] {
    set slack [get_property $pin slack_max]
    if {$slack ne ""} { set launch [expr {min($launch, $slack)}] }
  }
  set hold 1e9
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] ne "input" || [string match */CLK [get_full_name $pin]]} continue
    set slack [get_property $pin slack_min]
    if {$slack ne ""} { set hold [expr {min($hold, $slack)}] }
  }
  return [list $setup $launch $hold]
}
# A later clock stays within the latest clock arrival at any register of the level
# before this step, at the slow corner, so that the step does not widen the skew over
# the block: on the trial of run top-10 a delay cell took CORDIC stage 0's sign_fill
# 0.4 ns past the latest sink, and the skew over every core_clk sink from 0.99 ns to
# 1.34 ns. The ceiling is taken from the registers that the tree clocks, not from those
# behind an earlier round's delay cell: on trial A of run top-12 each of three rounds
# raised it by the delays of the round before (3.767, 3.899, 4.111 ns), and the sinks
# spread from 1.162 to 1.251 ns (runs/2026-12-28-top-13.rst).
proc tree_clocked {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match eco_clock_* [[$iterm getInst] getName]]} { return 0 }
  }
  return 1
}
proc late_clock {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} { utl::error FLW 531 "no clock arrival at [get_full_name $pin]" }
  return $arrival
}
set clock_delays 0
if {[info exists eco_clock_delay_cells]} {
  sta::worst_slack_cmd max
  set clock_ceiling -1e9
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $clock_ceiling && [tree_clocked $pin]} { set clock_ceiling $arrival }
  }
  utl::info FLW 532 [format "latest register clock %.3f ns at the slow corner" $clock_ceiling]
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count $eco_clock_delay_limit \
                  -endpoint_path_count 1 -slack_max $eco_setup_margin] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  foreach endpoint $endpoints {
    if {![regexp {^(.*)/D$} $endpoint -> name]} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
    lassign [register_slacks $name] setup launch hold
    if {$setup >= $eco_setup_margin} continue
    set delay [add_clock_delay $clock_iterm $name/CLK eco_clock_$clock_delays eco_clock_net_$clock_delays]
    set delay_cell [lindex $delay 0]
    set best ""
    set best_setup $setup
    foreach master $eco_clock_delay_cells {
      $delay_cell swapMaster [[ord::get_db] findMaster $master]
      lassign [register_slacks $name] new_setup new_launch new_hold
      if {$new_launch < $eco_setup_margin || $new_hold < $eco_hold_margin ||
          [late_clock [get_pins $name/CLK]] > $clock_ceiling} break
      if {$new_setup > $best_setup} {
        set best $master
        set best_setup $new_setup
      }
      if {$new_setup >= $eco_setup_margin} break
    }
    if {$best eq ""} {
      remove_clock_delay $clock_iterm $delay
      utl::info FLW 528 [format "%s: %.3f ns, no clock delay within its launch and hold slack" $name $setup]
      continue
    }
    $delay_cell swapMaster [[ord::get_db] findMaster $best]
    lassign [register_slacks $name] new_setup new_launch new_hold
    utl::info FLW 529 [format "%s: %s on its clock, setup %.3f to %.3f ns, launch %.3f to %.3f ns, hold %.3f to %.3f ns" \
      $name $best $setup $new_setup $launch $new_launch $hold $new_hold]
    incr clock_delays
  }
}
utl::info FLW 530 "$clock_delays registers clocked later"

# early register clocks
# Later capture clocks can take the latest sink past the block's skew limit from the
# earliest registers: on trial 3 of run top-13 the skew over every core clock sink was
# 0.924 ns at the slow corner, from u_trace_readout.last_bin[4] to CORDIC stage 2's
# out_y[25], which had a later clock (runs/2026-12-28-top-13.rst). Where a level gives
# eco_skew_limit, the registers of the level whose clock arrives earlier than the
# latest sink (the partitions' included) less eco_skew_limit plus eco_skew_margin, by
# the mean of their early and late arrival at the slow corner as the skew is judged,
# get a delay cell in front of their clock pins: one for the early registers of each
# clock net, so that a leaf of the tree moves as one. The cell is the first of
# eco_leaf_delay_cells (by delay on a leaf's load, in the order given) that brings the
# leaf's earliest register up to that floor, or the last short of it, while its latest
# stays eco_skew_margin below the latest sink, the paths that the registers launch keep
# the setup margin and their inputs the hold margin (or what they had, if less). Where
# one cell cannot serve a leaf, each of its registers is tried alone. A cell for every
# register, as first tried on trial 3, took 551 cells; a buf_1 in front of a whole leaf
# of six or eight registers took them about 0.4 ns later, and their inputs below the
# hold margin.
# One delay cell in front of the clock pins of the registers of entries ({clock pin,
# arrival} each) on one clock net; 1 if a cell stays.
proc leaf_delay {net_name entries} {
  global eco_leaf_delay_cells eco_setup_margin eco_hold_margin register_floor register_top
  global early_delays early_registers
  set block [ord::get_db_block]
  set pins [lmap entry $entries { lindex $entry 0 }]
  set names [lmap pin $pins { file dirname $pin }]
  set low [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 1 }]]
  set slacks_before {}
  foreach name $names { dict set slacks_before $name [register_slacks $name] }
  set delay [insert_cell [$block findNet $net_name] $pins eco_early_$early_delays eco_early_net_$early_delays]
  set delay_cell [lindex $delay 0]
  set best ""
  set refusal ""
  foreach master $eco_leaf_delay_cells {
    $delay_cell swapMaster [[ord::get_db] findMaster $master]
    sta::worst_slack_cmd max
    set arrivals [lmap pin $pins { slow_mean_arrival $pin }]
    if {[tcl::mathfunc::max {*}$arrivals] > $register_top} {
      set refusal [format "%s: latest clock %.3f ns" $master [tcl::mathfunc::max {*}$arrivals]]
      break
    }
    foreach name $names {
      lassign [dict get $slacks_before $name] setup launch hold
      lassign [register_slacks $name] new_setup new_launch new_hold
      if {$new_launch < min($launch, $eco_setup_margin) || $new_hold < min($hold, $eco_hold_margin)} {
        set refusal [format "%s: %s launch %.3f to %.3f ns, hold %.3f to %.3f ns" $master $name \
          $launch $new_launch $hold $new_hold]
        break
      }
    }
    if {$refusal ne ""} break
    set best $master
    if {[tcl::mathfunc::min {*}$arrivals] >= $register_floor} break
  }
  if {$best eq ""} {
    remove_cell $delay
    sta::worst_slack_cmd max
    utl::info FLW 541 [format "%s: %d registers from %.3f ns, no delay (%s)" \
      $net_name [llength $pins] $low $refusal]
    return 0
  }
  $delay_cell swapMaster [[ord::get_db] findMaster $best]
  sta::worst_slack_cmd max
  set arrivals [lmap pin $pins { slow_mean_arrival $pin }]
  utl::info FLW 542 [format "%s: %s in front of %d registers, %.3f to %.3f ns" $net_name $best \
    [llength $pins] $low [tcl::mathfunc::min {*}$arrivals]]
  incr early_delays
  incr early_registers [llength $pins]
  return 1
}
set early_delays 0
set early_registers 0
if {[info exists eco_skew_limit] && [info exists eco_leaf_delay_cells]} {
  sta::worst_slack_cmd max
  set latest -1e9
  set registers {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $eco_skew_clock]] {
    set name [get_full_name $pin]
    set arrival [slow_mean_arrival $name]
    set latest [expr {max($latest, $arrival)}]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend registers [list $name $arrival]
  }
  if {[llength [info procs partition_sink_ranges]]} {
    foreach range [partition_sink_ranges] { set latest [expr {max($latest, [lindex $range 1])}] }
  }
  set register_floor [expr {$latest - $eco_skew_limit + $eco_skew_margin}]
  set register_top [expr {$latest - $eco_skew_margin}]
  utl::info FLW 540 [format "latest core clock sink %.3f ns at the slow corner, register clock floor %.3f ns" \
    $latest $register_floor]
  # the early registers by clock net
  set leaves {}
  foreach entry $registers {
    lassign $entry clock_pin arrival
    if {$arrival >= $register_floor} continue
    set inst [[sta::sta_to_db_pin [get_pins $clock_pin]] getInst]
    if {[$inst isDoNotTouch]} continue
    set net [[sta::sta_to_db_pin [get_pins $clock_pin]] getNet]
    if {$net eq "NULL"} continue
    dict lappend leaves [$net getName] $entry
  }
  dict for {net_name entries} $leaves {
    if {[leaf_delay $net_name $entries]} continue
    # a leaf that one cell cannot serve: its registers one by one
    if {[llength $entries] > 1} {
      foreach entry $entries { leaf_delay $net_name [list $entry] }
    }
  }
}
utl::info FLW 543 "$early_delays delay cells on $early_registers register clocks up to the skew floor"
# What a later clock leaves is sized once more, on the paths into those registers, and
# every cell added since the last legalization is placed: the delay cells, and the SRAM
# input hold cells, which stay when the clock cell that they were added for is refused.
if {$clock_delays || $sram_delays || $early_delays} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $eco_setup_margin} {
    repair_setup -setup_margin $eco_setup_margin -skip_buffering
  }
}
if {$clock_delays || $sram_delays || $sram_hold_cells || $early_delays} {
  place_changed $before $orient_before
}

orient_to_rows
check_placement -verbose

# a round that ends worse
# A repair whose own figure ends below its start, with hold met at the start, is not
# routed: the round keeps the database that it read, if the level sets
# eco_keep_worse 0. On the trial of run top-10 a fourth round began at +0.063 ns and
# ended at -0.008 ns, after its legalization gave two resized cells back their size.
set end_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {[info exists eco_keep_worse] && !$eco_keep_worse && $start_hold >= 0 && $end_setup < $start_setup} {
  utl::warn FLW 533 [format "the repair ended at %.3f ns of setup, below its start at %.3f ns: %s kept as it was read" \
    $end_setup $start_setup $eco_in]
  file copy -force $build/$eco_in.odb $build/$eco_out.odb
  exit
}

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
