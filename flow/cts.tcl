source [file dirname [info script]]/common.tcl
source $flow_dir/$level/backend.tcl

load_checkpoint $build/4_place.odb
routing_layers
set_dont_use $dont_use

# clock tree
repair_clock_inverters
set cts_nets {}
if {[file exists $flow_dir/$level/clock_trunk.tcl]} {
  source $flow_dir/$level/clock_trunk.tcl
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets \
  {*}[expr {[info exists cts_apply_ndr] ? [list -apply_ndr $cts_apply_ndr] : {}}] \
  {*}[expr {[llength $cts_nets] ? [list -clk_nets [join $cts_nets " "]] : {}}]

# sram clocks
# The read paths from the SRAMs bind, so each SRAM leaves out the last balancing
# buffers on its own clock branch and is clocked that much ahead of its neighbours.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm A_CLK]
  if {$clock_pin eq "NULL"} continue
  for {set step 0} {$step < $sram_clock_advance} {incr step} {
    set net [$clock_pin getNet]
    if {[llength [$net getITerms]] != 2} break
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "" || ![string match delaybuf_* [$buffer getName]]} break
    set upstream [[$buffer findITerm A] getNet]
    $clock_pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $clock_pin connect $upstream
  }
}

# clock fanout
# The tree builder gives the root of some small gated trees 16 or 32 branches, over
# the Liberty fanout limit, so those branches are split by position into groups,
# each behind a buffer of its own.
proc bisect {loads axis limit} {
  if {[llength $loads] <= $limit} { return [list $loads] }
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set next [expr {3 - $axis}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $next $limit] \
    [bisect [lrange $sorted $half end] $next $limit]]
}
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  if {[llength $loads] <= $cts_cluster_size} continue
  foreach group [bisect $loads 1 $cts_cluster_size] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
    insert_buffer -net [$net getName] -load_pins [lmap load $group { lindex $load 0 }] \
      -buffer_cell $cts_root_buffer -location [list $x $y] -buffer_name clkfan_[incr index]
  }
}
puts "clock fanout: $index buffers"

detailed_placement {*}$detail_place_args
check_placement -verbose
global_connect
report_cts -out_file $build/5_1_cts.rpt

save_checkpoint $build/5_1_cts.odb
