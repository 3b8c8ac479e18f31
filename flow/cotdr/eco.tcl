# Placement of the cells that the routed-database repair adds or resizes at the top,
# sourced by flow/eco.tcl in place of its plain legalization.
#
# On run top-3 the legalizer made room for 217 new and resized cells in the crowded
# band by moving 52 others over 10 um, a clock buffer by 101 um, and resized cells up
# to 52 um, so that the routes made afresh no longer matched the timing that the repair
# had seen, and setup went from -0.065 ns by the repair's estimate to -1.338 ns at
# sign-off. Here every cell that the repair left alone is held in place while the new
# and resized ones are legalized, and a resized cell that would move more than
# eco_resize_move um takes back its former size and place.
set eco_resize_move 15.0

# Long nets on failing paths are buffered as a whole up to this many loads, not only
# single-load ones, where their driver is no buffer and their load over this
# (flow/eco.tcl).
set eco_long_net_fanout 4
set eco_long_net_fanout_cap 0.100

# An SRAM input whose hold a later SRAM clock takes under the margin gets one of these
# in front of its pin, smallest delay first (flow/eco.tcl, SRAM input hold cells).
set eco_sram_hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

# The registers clocked earlier than the block's skew window allows get one of these in
# front of the clock pins of a leaf's early registers, or of one register, first that
# reaches the window (flow/eco.tcl, early register clocks).
set eco_leaf_delay_cells {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

proc hold_unchanged {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED" ||
        [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  return $held
}

# Register clock delay cells over the clock slew
# flow/eco.tcl picks a leaf's delay cell by its delay alone. On signoff-clean-18 buf_1
# and delay cells in front of two to eight registers left 34 clock pins at up to 245 ps
# at the typical corner, against the limit of 150 ps. Before the new cells are placed,
# each eco_early_* cell whose registers' clock pins are over eco_leaf_slew at the slow
# corner hands the half of them furthest along x to a second cell of its own kind on
# the same leaf net, until each is within the slew or drives one register.
proc split_leaf_delays {} {
  global eco_leaf_slew
  if {![info exists eco_leaf_slew]} return
  set block [ord::get_db_block]
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match eco_early_* [$inst getName]]} { lappend queue $inst }
  }
  set splits 0
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
    if {[llength $loads] < 2} continue
    sta::worst_slack_cmd max
    set slew [tcl::mathfunc::max {*}[lmap load $loads { get_property [get_pins [lindex $load 2]] slew_max }]]
    if {$slew <= $eco_leaf_slew} continue
    set loads [lsort -integer -index 1 $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    foreach load $moved {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $in_net
    }
    incr splits
    # A cell of the same kind at the centre of the registers that it takes. This runs
    # before flow/eco.tcl defines insert_cell too, when a second round legalizes.
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach load $moved {
      lassign [[lindex $load 0] getAvgXY] found px py
      set x [expr {$x + double($px) / $units / [llength $moved]}]
      set y [expr {$y + double($py) / $units / [llength $moved]}]
    }
    set pins [get_pins [lmap load $moved { lindex $load 2 }]]
    insert_buffer -buffer_cell [[$inst getMaster] getName] -net [get_nets [$in_net getName]] \
      -load_pins $pins -location [list $x $y] \
      -buffer_name eco_early_split_$splits -net_name eco_early_split_net_$splits
    set cell ""
    foreach iterm [[[lindex $moved 0 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set cell [$iterm getInst] }
    }
    [[$cell findITerm A] getNet] setSigType CLOCK
    [[$cell findITerm X] getNet] setSigType CLOCK
    utl::info FLW 551 [format "%s: %.3f ns of clock slew on %d registers, %d of them to %s" \
      [$inst getName] $slew [llength $loads] [llength $moved] [$cell getName]]
    lappend queue $inst $cell
  }
  utl::info FLW 552 "$splits register clock delay cells split for clock slew"
}

# Legalization with the cells that the repair left alone held in place, and the
# placement checks on its result. Where either fails, every cell that is not fixed is
# legalized again and checked, so that a cell that the held ones leave no room for, or
# an illegal place in the database read (reported at the start of the round, below),
# is moved rather than stopping the round. The log lists the cells that failed.
proc legalize {before} {
  global detail_place_args
  set held [hold_unchanged $before]
  set failed [catch {detailed_placement -incremental {*}$detail_place_args} message]
  foreach inst $held { $inst setPlacementStatus PLACED }
  if {!$failed} { set failed [catch {check_placement -verbose} message] }
  if {$failed} {
    utl::warn FLW 559 "legalization around [llength $held] held cells failed ($message): every movable cell legalized again"
    detailed_placement -incremental {*}$detail_place_args
    check_placement -verbose
  }
}

proc place_changed {before orient_before} {
  global eco_resize_move
  set block [ord::get_db_block]
  split_leaf_delays
  legalize $before
  set reverted 0
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] location master
    if {[[$inst getMaster] getName] eq $master} continue
    lassign $location x0 y0
    lassign [$inst getLocation] x y
    if {abs($x - $x0) + abs($y - $y0) <= $eco_resize_move * $units} continue
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setLocation $x0 $y0
    $inst setOrient [dict get $orient_before $name]
    incr reverted
    lappend ::reverted_cells $inst
  }
  utl::info FLW 520 "$reverted resized cells took back their size and place"
  if {$reverted} { legalize $before }
  utl::info FLW 521 [format "worst setup %.3f ns, hold %.3f ns (slow) and %.3f ns (fast) after placement" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [worst_hold func_slow] [worst_hold func_fast]]
}

# The partitions' core clock sinks for the block's skew window (flow/eco.tcl, early
# SRAM clocks): each partition's clock pin arrival plus the earliest and latest mean
# arrival inside it, from its slow view, as the tree's balance reads them
# (flow/cotdr/clock_balance.tcl).
proc partition_sink_ranges {} {
  set file [open build/tone_channel/tone_channel_latency_slow.txt]
  lassign [string trim [read $file]] mean earliest latest
  close $file
  set ranges {}
  foreach pin [get_pins u_tone*/core_clk] {
    set arrival [slow_mean_arrival [get_full_name $pin]]
    lappend ranges [list [expr {$arrival + $earliest}] [expr {$arrival + $latest}]]
  }
  if {[llength $ranges] != 4} { utl::error FLW 538 "[llength $ranges] partition clock pins, not 4" }
  return $ranges
}

# Slew and load on the extraction
# Nothing after the tree's electrical repair looks at data slew again: on
# signoff-clean-18 the enables of two ADC FIFO clock gates, each a nor3_1 driving one
# gate pin, reached 3.02 and 2.71 ns against the limit of 2.507 ns. The first round
# repairs slew and load once more on the extraction, with a tenth of margin.
#
# Hold cells on failing setup paths
# Hold repair before routing puts its delay cells where the paths that it mends meet,
# often on a stretch that setup-critical paths share. On signoff-clean-18 the read
# path into core_rdata[22] (-0.951 ns) crossed two such cells, hold16029 and hold16030,
# 1.34 ns at the slow corner; in the final database the hold paths through them had
# +0.585 and +0.358 ns at the fast corner, so that neither was needed any more. The
# rounds on the extraction take out each delay cell that the hold repair made (hold*)
# on a path short of the setup margin, and put it back unless every pin that it drove
# keeps the hold margin at both corners without it.
# The cells are found on the extraction that the round reads, before any repair: the
# setup repair's own figure is no guide, since it read +0.169 ns at its end in the trial
# of the second round on signoff-clean-18's database, from -0.978 ns at its start.
proc setup_hold_cells {} {
  global eco_setup_margin
  sta::worst_slack_cmd max
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $eco_setup_margin] {
    foreach pin [[$path path] pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} continue
      set inst [$db_pin getInst]
      if {[string match hold* [$inst getName]] && [string match sg13g2_dlygate* [[$inst getMaster] getName]] &&
          [$inst getName] ni $names} {
        lappend names [$inst getName]
      }
    }
  }
  return $names
}
proc remove_setup_hold_cells {names} {
  global eco_hold_margin
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set cells [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      dict set cells $name $inst
    }
  }
  set removed 0
  set kept 0
  dict for {name inst} $cells {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    if {[llength [$out_net getBTerms]]} continue
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    set load_names [lmap iterm $loads {
      string cat [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] }]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    foreach iterm $loads { $iterm disconnect }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    foreach iterm $loads { $iterm connect $in_net }
    sta::worst_slack_cmd min
    set hold 1e9
    foreach load $load_names {
      set slack [get_property [get_pins $load] slack_min]
      if {$slack ne ""} { set hold [expr {min($hold, $slack)}] }
    }
    if {$hold >= $eco_hold_margin} {
      incr removed
      utl::info FLW 553 [format "%s (%s) taken out, hold %.3f ns at its loads" $name $master $hold]
      continue
    }
    insert_buffer -buffer_cell $master -net [get_nets [$in_net getName]] -load_pins [get_pins $load_names] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name ${name}_kept -net_name ${name}_kept_net
    incr kept
  }
  sta::worst_slack_cmd max
  utl::info FLW 554 "$removed hold cells taken out of failing setup paths, $kept put back"
}

# Registers that launch failing setup paths into a large load
# In trial x3 of signoff-clean-19 the worst path, plan_addr[7] to core_rdata[10] at
# -0.227 ns, began at an sdfrbpq_1 that drove 176 fF to six loads with 0.999 ns of
# clock-to-output; the same database with that register at sdfrbpq_2 read +0.107 ns on
# the same wires. Every register that launches a path short of the setup margin on the
# extraction that the round reads, and whose output load is over
# eco_register_upsize_cap, takes its family's next size after the repair where the
# repair left it at the smallest, unless the hold slack at its output then falls under
# the hold margin. In trial x5 of signoff-clean-20 (x3 again with this step) the repair
# itself had resized three of the four such registers and this step took the fourth;
# setup ended at -0.191 ns against x3's -0.227 ns, and plan_addr[7] was still at
# sdfrbpq_1 after legalization, which gives a resized cell back its size where it finds
# no room.
set eco_register_upsize_cap 0.050
proc upsize_candidates {} {
  global eco_setup_margin eco_register_upsize_cap
  sta::worst_slack_cmd max
  set db [ord::get_db]
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $eco_setup_margin] {
    set start [sta::sta_to_db_pin [get_property $path startpoint]]
    if {$start eq "NULL"} continue
    set inst [$start getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_s?dfrbpq?n?)_1$} $master -> family] || [$db findMaster ${family}_2] eq "NULL" ||
        [$inst getName] in $names} continue
    set output [get_pins [string map {\\ {}} [$inst getName]]/Q]
    if {[net_load [get_nets -of_objects $output]] > $eco_register_upsize_cap} {
      lappend names [$inst getName]
    }
  }
  return $names
}
proc upsize_registers {names} {
  global eco_hold_margin
  set block [ord::get_db_block]
  set upsized 0
  set kept 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_1$} $master -> family]} {
      utl::info FLW 558 "$name left at $master, which the repair chose"
      continue
    }
    set cell [get_cells [string map {\\ {}} $name]]
    replace_cell $cell ${family}_2
    sta::worst_slack_cmd min
    set hold [get_property [get_pins [string map {\\ {}} $name]/Q] slack_min]
    if {$hold ne "" && $hold < $eco_hold_margin} {
      replace_cell $cell $master
      incr kept
      utl::info FLW 556 [format "%s kept at %s: hold %.3f ns at its output as %s_2" $name $master $hold $family]
      continue
    }
    incr upsized
    utl::info FLW 555 "$name from $master to ${family}_2"
  }
  sta::worst_slack_cmd max
  utl::info FLW 557 "$upsized launching registers upsized, $kept kept for hold"
}

# The first round repairs slew and load, the later ones take hold cells off setup paths;
# both upsize the launching registers found at their start.
proc after_repair {} {
  global eco_net_estimate
  if {!$eco_net_estimate} {
    remove_setup_hold_cells $::setup_hold_cells
  } else {
    repair_design -slew_margin 10 -cap_margin 10 -verbose
  }
  upsize_registers $::upsize_candidates
}
set setup_hold_cells {}
if {!$eco_net_estimate} { set setup_hold_cells [setup_hold_cells] }
# Early register clocks in the first round only. A later round reads a net that it
# makes as its pins alone, and in the second round of signoff-clean-20 the step put
# 798 more delay cells on 1,705 register clocks, behind the first round's, with its
# own figures at +0.151 ns of setup and +0.007 ns of hold; the final extraction read a
# core clock skew of 2.74 ns and hold at -0.440 ns (slow) into the drift tracker's
# meas_hold registers, which sit behind such cells. That cause is read from the logs
# and the final report, not shown by a run without the step.
if {!$eco_net_estimate} { unset -nocomplain eco_leaf_delay_cells }
set upsize_candidates [upsize_candidates]

# the database as read
# Every cell that the round leaves alone is held in place while the others are
# legalized, so an illegal place in the database read would stay; the checks are
# reported here, and legalize above moves such a cell if the checks still fail.
if {[catch {check_placement -verbose} message]} {
  utl::warn FLW 560 "$eco_in as read fails the placement checks: $message"
} else {
  utl::info FLW 561 "$eco_in as read passes the placement checks"
}
