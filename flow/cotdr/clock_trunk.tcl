# core clock trunk
# Buffers run from the southeast corner pin north through the east strip to the band's
# middle, then west along the band to the die's centre. From there one buffer feeds each
# partition clock pin and one more roots the tree of the top's own sinks, which the tree
# builder then grows below it. The trunk keeps its buffers however the tree is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set partition_boxes [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "tone_channel" ? [$inst getBBox] : [continue]}
}]
set band_bottom 0.0
set band_top $die_top
set strip_left 0.0
foreach box $partition_boxes {
  if {[$box yMin] == 0} {
    set band_bottom [expr {max($band_bottom, double([$box yMax]) / $dbu)}]
    set strip_left [expr {max($strip_left, double([$box xMax]) / $dbu)}]
  } else {
    set band_top [expr {min($band_top, double([$box yMin]) / $dbu)}]
  }
}
set band_middle [expr {($band_bottom + $band_top) / 2}]
set strip_middle [expr {($strip_left + $die_right) / 2}]
set centre_x [expr {$die_right / 2}]

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc add_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  return $output_net
}

# trunk buffers
set port_net [[$block findBTerm core_clk] getNet]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]
set waypoints [list [list $port_x 0.0] [list $strip_middle $band_middle] [list $centre_x $band_middle]]
set loads [$port_net getITerms]
foreach iterm $loads { $iterm disconnect }
set trunk_nets [list $port_net]
set net $port_net
set index 0
set travelled 0.0
set next_stop $trunk_first_buffer
foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  while {$next_stop <= $travelled + $length} {
    set along [expr {($next_stop - $travelled) / $length}]
    set x [expr {$x0 + ($x1 - $x0) * $along}]
    set y [expr {$y0 + ($y1 - $y0) * $along}]
    set net [add_clock_buffer clktrunk_[incr index] $trunk_buffer $x $y $net]
    lappend trunk_nets $net
    set next_stop [expr {$next_stop + $trunk_buffer_distance}]
  }
  set travelled [expr {$travelled + $length}]
}
set centre_net [add_clock_buffer clktrunk_centre $trunk_buffer $centre_x $band_middle $net]
lappend trunk_nets $centre_net
puts "clock trunk: [expr {$index + 1}] buffers over [format %.0f $travelled] um"

# partition and top branches
set top_sinks {}
foreach iterm $loads {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "tone_channel"} {
    lappend top_sinks $iterm
    continue
  }
  set box [$iterm getBBox]
  set pin_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set pin_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set offset [expr {$pin_y < $band_middle ? $partition_buffer_offset : -$partition_buffer_offset}]
  set branch [add_clock_buffer clkpart_[$inst getName] $trunk_buffer $pin_x [expr {$pin_y + $offset}] $centre_net]
  $iterm connect $branch
}
set top_root [add_clock_buffer clktop_root $trunk_buffer $centre_x [expr {$band_middle - 10.0}] $centre_net]
foreach iterm $top_sinks { $iterm connect $top_root }

# trunk wiring
# Double spacing keeps crosstalk off the long trunk, up to the centre buffer's loads.
# Wires of double width were dropped: on run top-1 the detailed router, run again on the
# routed database, left five of them in pieces. The branches to the partition pins keep
# the default rule, since a wide wire at a pin on the partition's edge overlapped its
# obstruction.
create_ndr -name clock_trunk \
  -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
foreach net $trunk_nets { assign_ndr -ndr clock_trunk -net [$net getName] }

# adc capture leaves
# The 24 capture flops hang on one driver and three leaves of 8, grouped in pin order
# along the west edge, and the rest of adc_clk gets a tree of its own.
set adc_net [[$block findBTerm adc_clk] getNet]
set capture {}
set adc_loads [$adc_net getITerms]
foreach iterm $adc_loads {
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  if {![regexp {^sample_([xy])\[(\d+)\]} $name -> lane bit]} continue
  set port [$block findBTerm adc_${lane}\[$bit\]]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  lappend capture [list $iterm [expr {double([$port_box yMin]) / $dbu}]]
}
if {[llength $capture] != 24} {
  utl::error FLW 410 "found [llength $capture] adc capture flops, expected 24"
}
foreach iterm $adc_loads { $iterm disconnect }
proc centroid {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap iterm $iterms { set box [[$iterm getInst] getBBox]; expr {double([$box xMin] + [$box xMax]) / 2 / $dbu} }]
  set ys [lmap iterm $iterms { set box [[$iterm getInst] getBBox]; expr {double([$box yMin] + [$box yMax]) / 2 / $dbu} }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set capture [lmap entry [lsort -real -index 1 $capture] { lindex $entry 0 }]
lassign [centroid $capture] x y
set capture_net [add_clock_buffer adc_capture_driver $trunk_buffer $x $y $adc_net]
for {set leaf 0} {$leaf < 3} {incr leaf} {
  set group [lrange $capture [expr {8 * $leaf}] [expr {8 * $leaf + 7}]]
  lassign [centroid $group] x y
  set leaf_net [add_clock_buffer adc_capture_leaf_$leaf $adc_leaf_buffer $x $y $capture_net]
  foreach iterm $group { $iterm connect $leaf_net }
}
set rest [lmap iterm $adc_loads { expr {[lsearch -exact $capture $iterm] < 0 ? $iterm : [continue]} }]
lassign [centroid $rest] x y
set adc_rest_net [add_clock_buffer adc_clk_root $trunk_buffer $x $y $adc_net]
foreach iterm $rest { $iterm connect $adc_rest_net }

# nets for the tree builder
# Each root that it grows from is named, and so is every gated net below one, which
# otherwise gets no tree.
set cts_nets [list [$top_root getName] [$adc_rest_net getName] [[[$block findBTerm reg_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} continue
  lappend cts_nets [[[$inst findITerm GCLK] getNet] getName]
}
