source [file dirname [info script]]/common.tcl

load_checkpoint $build/3_pdn.odb
routing_layers
set_dont_use $dont_use

# datapath columns
# Each entry puts the registers of a pipeline stage in a column, bit b of every word
# at one height, so that the stage's logic settles between its input and output
# columns with its carry chains and shifts running up the column rather than along
# the band. The registers stay put through global placement and are then released.
set column_insts {}
if {[info exists datapath_columns]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [$block getRows]
  foreach column $datapath_columns {
    lassign $column prefix x bottom top bits
    set words {}
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[string first $prefix $name] != 0} continue
      if {![regexp {^([a-z_]+)(?:\[(\d+)\])?\$} [string range $name [string length $prefix] end] -> word bit]} continue
      if {$bit eq ""} { set bit 0 }
      dict lappend words $word [list $bit $inst]
    }
    set pitch [expr {($top - $bottom) / double($bits)}]
    set offset 0.0
    foreach word [lsort [dict keys $words]] {
      foreach entry [dict get $words $word] {
        lassign $entry bit inst
        set y [expr {round(($bottom + ($bit + 0.5) * $pitch) * $dbu)}]
        set want [expr {round(($x + $offset) * $dbu)}]
        set best ""
        foreach row $rows {
          set row_y [lindex [$row getOrigin] 1]
          set box [$row getBBox]
          if {$row_y > $y || $want < [$box xMin] || $want > [$box xMax] - 20 * $dbu} continue
          if {$best eq "" || $row_y > [lindex [$best getOrigin] 1]} { set best $row }
        }
        if {$best eq ""} { utl::error FLW 430 "no row under [$inst getName] at $x um" }
        set site [[$best getSite] getWidth]
        set row_x [lindex [$best getOrigin] 0]
        set left [expr {$row_x + round(($want - $row_x) / double($site)) * $site}]
        $inst setOrient [$best getOrient]
        $inst setLocation $left [lindex [$best getOrigin] 1]
        $inst setPlacementStatus FIRM
        lappend column_insts $inst
      }
      set offset [expr {$offset + $column_step}]
    }
  }
  puts "datapath columns: [llength $column_insts] registers"
}

# synchronizer nets
# The net from a synchronizer's first stage to its second is kept as one wire through
# global placement, so that the first stage drives the next flop alone. The timing-
# driven pass once buffered the lost-pair toggle's (commit of the carry-save products).
# The nets are released for the scan chains, which join the same pins.
set synchronizer_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {(^|\.)(meta|stage\\?\[0\\?\])\$} [$inst getName]]} {
    lappend synchronizer_nets [[$inst findITerm Q] getNet]
  }
}
foreach net $synchronizer_nets { $net setDoNotTouch 1 }

# global placement
# The first pass places cells only, so that the pins can be ordered against them and
# the high-fanout nets buffered before the timing-driven pass.
if {[info exists place_first_overflow]} {
  global_placement -skip_io -density $place_density -overflow $place_first_overflow
} else {
  global_placement -skip_io -density $place_density
}
source $flow_dir/$level/pins.tcl
with_test_controls_free {
  estimate_parasitics -placement
  repair_design -verbose
  global_placement -density $place_density {*}$global_placement_args
}
foreach inst $column_insts { $inst setPlacementStatus PLACED }
foreach net $synchronizer_nets { $net setDoNotTouch 0 }

# scan chains
source $flow_dir/scan_chains.tcl

# port buffers
# buffer_ports skips every input under case analysis in either mode (the test controls,
# and at the top the resets in shift), so those get their buffers by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
set index 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [$master getName]]} continue
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name port_buffer_[incr index]
}
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# electrical repair
with_test_controls_free {
  estimate_parasitics -placement
  repair_design -verbose
}
detailed_placement {*}$detail_place_args

# timing repair at both corners and in both modes
# New buffers overlap until they are legalized, so each pass is judged on a legal
# placement. The last pass only sizes, swaps and clones.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -verbose
detailed_placement {*}$detail_place_args
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -verbose
detailed_placement {*}$detail_place_args
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_buffering -verbose
if {![info exists place_hold_repair] || $place_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}
detailed_placement {*}$detail_place_args
optimize_mirroring
check_placement -verbose

# supplies of the new buffers and ties
global_connect

# reports
estimate_parasitics -placement
report_stage 4_place

save_checkpoint $build/4_place.odb
