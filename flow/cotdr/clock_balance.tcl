# far leaves
# The gated trees of the drift tracker reach from each CORDIC stage to its tags beside
# the spine, and on run top-1 the tree builder drove one group of tags over a long last
# wire, with 155 ps of clock slew at the typical corner. Repeaters every 150 um instead
# of 300 brought the global route into overflow at the spine's mouth. Instead, each
# leaf whose slowest clock pin is over far_leaf_slew at the slow corner gets a buffer
# at its sinks' centroid.
# On signoff-clean-8 one such leaf held six adc_clk flops at x 1,300 to 1,430 um and
# lost_count[6] at x 648 um, and the buffer at their centroid left 163.6 ps of slew at
# the typical corner on that flop. So a leaf's sinks are first parted into groups that
# lie more than cts_buffer_distance apart (single linkage, Manhattan distance). The
# largest group gets its buffer at its centroid as before, and each other group a
# buffer of its own halfway between the leaf's driver and its centroid, which parts
# its long wire in two and keeps its sinks one buffer from the driver, as the rest.
proc sink_groups {points limit} {
  set groups {}
  set left [lsort -integer [dict keys $points]]
  while {[llength $left]} {
    set group [list [lindex $left 0]]
    set left [lrange $left 1 end]
    for {set i 0} {$i < [llength $group]} {incr i} {
      lassign [dict get $points [lindex $group $i]] x y
      set rest {}
      foreach index $left {
        lassign [dict get $points $index] x1 y1
        if {abs($x1 - $x) + abs($y1 - $y) <= $limit} {
          lappend group $index
        } else {
          lappend rest $index
        }
      }
      set left $rest
    }
    lappend groups [lsort -integer $group]
  }
  return $groups
}
proc iterm_pin {iterm} {
  get_pins [string cat [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
sta::worst_slack_cmd max
set far_leaves 0
set far_groups 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(buf|dlygate|s?lgcp)} [$master getName]]} {
      set loads {}
      break
    }
    lappend loads $iterm
  }
  if {$driver eq "" || ![llength $loads]} continue
  set pins [lmap iterm $loads { iterm_pin $iterm }]
  set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
  if {$slew <= $far_leaf_slew} continue
  set points [dict create]
  for {set index 0} {$index < [llength $loads]} {incr index} {
    lassign [[lindex $loads $index] getAvgXY] found x y
    dict set points $index [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set driver_x [expr {double($driver_x) / $dbu}]
  set driver_y [expr {double($driver_y) / $dbu}]
  set groups [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} \
    [sink_groups $points $cts_buffer_distance]]
  set first 1
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap index $group { lindex [dict get $points $index] 0 }]] / double([llength $group])}]
    set y [expr {[tcl::mathop::+ {*}[lmap index $group { lindex [dict get $points $index] 1 }]] / double([llength $group])}]
    if {!$first} {
      set x [expr {($x + $driver_x) / 2.0}]
      set y [expr {($y + $driver_y) / 2.0}]
      incr far_groups
    }
    set first 0
    insert_buffer -buffer_cell $cts_root_buffer -net [get_nets [$net getName]] \
      -load_pins [lmap index $group { iterm_pin [lindex $loads $index] }] \
      -location [list $x $y] -buffer_name clkfar_$far_leaves -net_name clkfar_${far_leaves}_out
    [[lindex $loads [lindex $group 0]] getNet] setSigType CLOCK
    incr far_leaves
  }
}
puts "far leaves: $far_leaves buffers, $far_groups of them for groups apart"

# far clock gates
# A clock gate on a net of the tree's upper levels is not a leaf, and on the trial of
# run top-10 the gate of core register 3's writes, 650 um from the buffer that drives
# it and six leaf buffers, read 162.9 ps of slew at the typical corner (143.3 ps on
# signoff-clean-8, from the same tree). A clock gate whose clock pin is over
# far_leaf_slew at the slow corner gets a buffer of its own halfway between that
# driver and itself.
set far_gates 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    if {[regexp {^sg13g2_s?lgcp} [[[$iterm getInst] getMaster] getName]] &&
        [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $iterm
    }
  }
  if {$driver eq "" || ![llength $gates] || [llength [$net getITerms]] <= 2} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach gate $gates {
    set pin [iterm_pin $gate]
    if {[get_property $pin slew_max] <= $far_leaf_slew} continue
    lassign [$gate getAvgXY] found x y
    insert_buffer -buffer_cell $cts_root_buffer -net [get_nets [$net getName]] -load_pins $pin \
      -location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]] \
      -buffer_name clkgate_far_$far_gates -net_name clkgate_far_${far_gates}_out
    [$gate getNet] setSigType CLOCK
    incr far_gates
  }
}
puts "far clock gates: $far_gates buffers"
estimate_parasitics -placement

# late clock gates
# A clock gate hangs on a leaf of the top's tree like a register, and the tree below it
# adds to that leaf's latency, the more the further apart its registers lie. On
# signoff-clean-16 the sequencer's plan frequency words, 128 registers from x 393 to
# 2,513 um along the band, sat five buffers and a far-leaf buffer below their gate and
# arrived at 3.721 to 4.046 ns at the slow corner once the tree was built and
# repaired, against at most 3.535 ns for the top's ungated registers and 3.371 ns
# inside the partitions. The block's skew limit then set a floor 0.5 ns higher for
# every other sink, and the routed repair put delay cells on 1,957 register clocks to
# meet it (runs/2026-12-30-signoff-clean-16.rst).
# A gate whose registers span more than late_gate_span um (half the perimeter of their
# box) and whose latest register arrives after the latest of every other core clock
# sink at the slow corner takes its clock from further up its own branch, through a
# buffer of its own placed at the driver of the net that it taps, so that the long
# wire to the gate is a net of two pins, which the placement estimate gives about as
# the global route does. The buffer taps the first net up the branch, at most up to
# the top's root, at which the gate's latest register comes no later than those
# others, its earliest stays within the skew limit less eco_skew_margin of them, and
# the gate's clock pin is within far_leaf_slew. A gate that no such net serves is left
# where the tree put it. A first form of this step placed the buffer beside the gate:
# the tapped net's estimate then counted the long wire at 0.99 ns where the global
# route found 0.37 ns, and a CORDIC stage's gate tapped from the root came 0.6 ns
# early (setup -0.567 ns at global route on the stage-to-stage paths).
proc mean_clock_arrival_at {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  foreach min_max {min max} {
    set arrival ""
    set paths [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] ne "func_slow"} continue
      if {$arrival eq "" || ($min_max eq "max" ? [$path arrival] > $arrival : [$path arrival] < $arrival)} {
        set arrival [$path arrival]
      }
    }
    $paths finish
    if {$arrival eq ""} { utl::error FLW 421 "no slow clock arrival at $pin_name" }
    lappend times [sta::time_sta_ui $arrival]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc clock_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} { return $sinks }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm X] getNet]]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}
proc sink_span {pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    lappend xs [expr {double($x) / $dbu}]
    lappend ys [expr {double($y) / $dbu}]
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc arrival_range {pins} {
  set times [lmap pin $pins { mean_clock_arrival_at $pin }]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}
sta::worst_slack_cmd max
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spread_gates {}
set gated_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} continue
  set pins [clock_sinks [[$inst findITerm GCLK] getNet]]
  if {![llength $pins]} continue
  set span [sink_span $pins]
  if {$span <= $late_gate_span} continue
  dict set spread_gates [$inst getName] $pins
  lappend gated_pins {*}$pins
}
set latency_file [open build/tone_channel/tone_channel_latency_slow.txt]
lassign [string trim [read $latency_file]] partition_latency partition_earliest partition_latest
close $latency_file
set others_latest -1e9
foreach pin [get_pins u_tone*/core_clk] {
  set others_latest [expr {max($others_latest, [mean_clock_arrival_at [get_full_name $pin]] + $partition_latest)}]
}
foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
  set name [get_full_name $pin]
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] && ![string match */A_CLK $name]} continue
  if {$name in $gated_pins} continue
  set others_latest [expr {max($others_latest, [mean_clock_arrival_at $name])}]
}
set late_floor [expr {$others_latest - $eco_skew_limit + $eco_skew_margin}]
utl::info FLW 546 [format "late clock gates: other core clock sinks up to %.3f ns, %d gates over %.0f um" \
  $others_latest [dict size $spread_gates] $late_gate_span]
set late_gates 0
dict for {gate_name pins} $spread_gates {
  sta::worst_slack_cmd max
  lassign [arrival_range $pins] low high
  if {$high <= $others_latest} {
    utl::info FLW 547 [format "%s: %d registers over %.0f um at %.3f to %.3f ns, left" $gate_name \
      [llength $pins] [sink_span $pins] $low $high]
    continue
  }
  set gate [$block findInst $gate_name]
  set clock_iterm [$gate findITerm CLK]
  set first_net [$clock_iterm getNet]
  # the nets up the gate's branch, to the top's root
  set candidates {}
  set net $first_net
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} break
    if {[$driver getName] eq "clktop_root"} break
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} break
    if {[llength [$net getITerms]] - 1 < $cts_cluster_size} { lappend candidates $net }
  }
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clkgate_tap_$late_gates]
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block clkgate_tap_${late_gates}_out]
  $tap_net setSigType CLOCK
  $clock_iterm disconnect
  $clock_iterm connect $tap_net
  [$tap findITerm X] connect $tap_net
  set clock_pin [iterm_pin $clock_iterm]
  set best ""
  foreach net $candidates {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] tap_x tap_y }
    }
    $tap setLocation $tap_x $tap_y
    set input [$tap findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    lassign [arrival_range $pins] new_low new_high
    if {$new_low < $late_floor} break
    if {$new_high <= $others_latest && [get_property $clock_pin slew_max] <= $far_leaf_slew} {
      set best $net
      break
    }
  }
  [$tap findITerm A] disconnect
  if {$best eq ""} {
    [$tap findITerm X] disconnect
    $clock_iterm disconnect
    $clock_iterm connect $first_net
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
    estimate_parasitics -placement
    utl::info FLW 548 [format "%s: %d registers over %.0f um at %.3f to %.3f ns, no net up its branch brings them within %.3f to %.3f ns with its clock pin within %.3f ns of slew" \
      $gate_name [llength $pins] [sink_span $pins] $low $high $late_floor $others_latest $far_leaf_slew]
    continue
  }
  set net $best
  [$tap findITerm A] connect $net
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lassign [arrival_range $pins] new_low new_high
  utl::info FLW 549 [format "%s: %d registers over %.0f um from %.3f to %.3f ns to %.3f to %.3f ns, clocked from %s" \
    $gate_name [llength $pins] [sink_span $pins] $low $high $new_low $new_high [$net getName]]
  incr late_gates
}
utl::info FLW 550 "$late_gates clock gates clocked from further up their branch"

# partition balance
# A partition's registers see its pin arrival plus the mean latency inside it, from its
# slow view. Delay cells go ahead of the top's own tree root until the top's registers
# meet that on average at the slow corner.
sta::worst_slack_cmd max
proc clock_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne "func_slow"} continue
    if {$arrival eq "" || [$path arrival] > $arrival} { set arrival [$path arrival] }
  }
  $paths finish
  if {$arrival eq ""} { utl::error FLW 420 "no slow clock arrival at $pin_name" }
  return [sta::time_sta_ui $arrival]
}

set partition_arrivals [lmap pin [get_pins u_tone*/core_clk] {
  expr {[clock_arrival [get_full_name $pin]] + $partition_latency}
}]
set target [expr {[tcl::mathop::+ {*}$partition_arrivals] / [llength $partition_arrivals]}]

set block [ord::get_db_block]
set root [$block findInst clktop_root]
set root_box [$root getBBox]
set dbu [$block getDbUnitsPerMicron]
set root_x [expr {double([$root_box xMin]) / $dbu}]
set root_y [expr {double([$root_box yMin]) / $dbu}]
set added 0
while {1} {
  set top_mean [mean_clock_arrival core_clk func_slow]
  set short [expr {$target - $top_mean}]
  puts [format "clock balance: partitions %.3f ns, top %.3f ns, %d delay cells" $target $top_mean $added]
  if {$short < $balance_step / 2 || $added >= $balance_limit} break
  set cell [expr {$short > $balance_coarse_step ? $balance_coarse_cell : $balance_cell}]
  insert_buffer -buffer_cell $cell -net [[[$root findITerm A] getNet] getName] -load_pins clktop_root/A \
    -location [list [expr {$root_x - 2.0 * $added}] $root_y] -buffer_name clkbalance_$added
  [[$root findITerm A] getNet] setSigType CLOCK
  incr added
  estimate_parasitics -placement
}

# skew window
# Every core_clk sink of the block, those inside the partitions too, must arrive within
# the block's skew limit of every other. The partitions' sinks span their slow view's
# range from each clock pin, and the top's own range is reported beside it. The top's
# gated trees are built apart from the rest of its tree, below their clock gates, so
# their sinks come late. Two corrections were tried on the trial placement of commit
# 32c141c and both made things worse: delay cells ahead of early leaves took 200 cells
# and widened the top's range to 2.708 to 3.824 ns, and moving each late gate one
# buffer up its branch clocked some CORDIC stages 0.8 ns before the stage ahead of
# them (setup -4.66 ns after repair). Only the gates of registers spread far apart
# are moved, and only as far as the latest of the other sinks (late clock gates
# above); the routed repair lifts the earliest registers (flow/eco.tcl).
# sinks of the top's own tree by the cell that drives them
proc leaf_groups {net} {
  set groups {}
  if {$net eq "NULL"} { return $groups }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set groups [dict merge $groups [leaf_groups [[$inst findITerm X] getNet]]]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set groups [dict merge $groups [leaf_groups [[$inst findITerm GCLK] getNet]]]
    } else {
      lappend sinks [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $sinks]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { dict set groups [[$iterm getInst] getName] $sinks }
    }
  }
  return $groups
}

proc window_arrivals {} {
  global top_root_net
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {driver sinks} [leaf_groups $top_root_net] {
    set times [lmap pin $sinks { mean_clock_arrival_at $pin }]
    dict set arrivals $driver [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $arrivals
}

set top_root_net [[$root findITerm X] getNet]
set partition_low 1e9
set partition_high -1e9
foreach pin [get_pins u_tone*/core_clk] {
  set arrival [mean_clock_arrival_at [get_full_name $pin]]
  set partition_low [expr {min($partition_low, $arrival + $partition_earliest)}]
  set partition_high [expr {max($partition_high, $arrival + $partition_latest)}]
}

set arrivals [window_arrivals]
set top_low [tcl::mathfunc::min {*}[lmap {driver range} $arrivals { lindex $range 0 }]]
set top_high [tcl::mathfunc::max {*}[lmap {driver range} $arrivals { lindex $range 1 }]]
puts [format "skew window: partitions %.3f to %.3f ns, top %.3f to %.3f ns" \
  $partition_low $partition_high $top_low $top_high]

# adc capture balance
# The capture flops hang on one driver and three leaves, and arrive well ahead of the
# rest of adc_clk, while their port budgets count from the domain's mean arrival. Delay
# cells go ahead of the capture driver until the capture flops meet the mean of the
# rest of the domain at the slow corner.
proc mean_arrival {pins} {
  set arrivals [lmap pin $pins { clock_arrival $pin }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set capture_driver [$block findInst adc_capture_driver]
set capture_pins [clock_sinks [[$capture_driver findITerm X] getNet]]
set rest_pins [clock_sinks [[[$block findInst adc_clk_root] findITerm X] getNet]]
set driver_box [$capture_driver getBBox]
set driver_x [expr {double([$driver_box xMin]) / $dbu}]
set driver_y [expr {double([$driver_box yMin]) / $dbu}]
set added 0
while {1} {
  sta::worst_slack_cmd max
  set capture_mean [mean_arrival $capture_pins]
  set rest_mean [mean_arrival $rest_pins]
  set short [expr {$rest_mean - $capture_mean}]
  puts [format "adc capture balance: %d capture flops %.3f ns, %d others %.3f ns, %d delay cells" \
    [llength $capture_pins] $capture_mean [llength $rest_pins] $rest_mean $added]
  if {$short < $balance_step / 2 || $added >= $balance_limit} break
  set cell [expr {$short > $balance_coarse_step ? $balance_coarse_cell : $balance_cell}]
  set driver_input [$capture_driver findITerm A]
  set upstream [$driver_input getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] adcbalance_$added]
  $delay setLocation [expr {round(($driver_x - 2.0 * $added) * $dbu)}] [expr {round($driver_y * $dbu)}]
  $delay setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block adcbalance_${added}_out]
  $delayed setSigType CLOCK
  $driver_input disconnect
  [$delay findITerm A] connect $upstream
  [$delay findITerm X] connect $delayed
  $driver_input connect $delayed
  incr added
  estimate_parasitics -placement
}
