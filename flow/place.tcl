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

# registers beside SRAM outputs
# Each SRAM of the level whose data outputs feed registers through one cell that
# drives registers alone (a select mux), and with sram_output_direct those that they
# load straight, gets those registers and cells in the rows under its output pins, at
# the mean x of the pins that reach them, before global placement. Otherwise the placer draws them toward the logic that reads them:
# on signoff-clean-12 all 64 sweep plan word registers lay beside the west plan SRAM,
# and the east one reached its 32 across 1,100 to 1,800 um through three wire buffers
# (0.82 ns) on its worst read path. They stay put through global placement and are
# then released, as the columns are.
set sram_output_insts {}
if {[info exists sram_output_registers] && $sram_output_registers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  proc is_register {inst} {
    expr {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"}
  }
  set rows [$block getRows]
  foreach sram [$block getInsts] {
    if {![string match RM_IHPSG13_1P_* [[$sram getMaster] getName]]} continue
    set sram_bottom [[$sram getBBox] yMin]
    # wanted x of each register or cell, from the output pins that reach it
    set wanted [dict create]
    foreach iterm [$sram getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[$inst isBlock]} continue
        if {[is_register $inst]} {
          if {$sram_output_direct && [[$load getMTerm] getName] eq "D"} {
            dict lappend wanted [$inst getName] $pin_x
          }
          continue
        }
        # a cell whose every output load is a register's data input
        set outputs {}
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend outputs $out }
        }
        if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} continue
        set registers {}
        foreach next [[[lindex $outputs 0] getNet] getITerms] {
          if {$next eq [lindex $outputs 0]} continue
          set next_inst [$next getInst]
          if {[$next_inst isBlock] || ![is_register $next_inst] || [[$next getMTerm] getName] ne "D"} {
            set registers {}
            break
          }
          lappend registers $next_inst
        }
        if {![llength $registers]} continue
        dict lappend wanted [$inst getName] $pin_x
        foreach register $registers { dict lappend wanted [$register getName] $pin_x }
      }
    }
    # rows under the SRAM, nearest first; the cells through which data passes go in
    # the nearest, the registers after them
    set under {}
    foreach row $rows {
      set box [$row getBBox]
      if {[$box yMax] > $sram_bottom || [$box yMax] < $sram_bottom - round($sram_output_depth * $dbu)} continue
      if {[$box xMax] < [[$sram getBBox] xMin] || [$box xMin] > [[$sram getBBox] xMax]} continue
      lappend under $row
    }
    set under [lsort -command {apply {{a b} { expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]} }}} $under]
    if {![llength $under]} { utl::error FLW 431 "no rows under [$sram getName]" }
    set entries {}
    dict for {name xs} $wanted {
      set inst [$block findInst $name]
      set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
      lappend entries [list [expr {[is_register $inst] ? 1 : 0}] $x $inst]
    }
    set next_free [dict create]
    set placed 0
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $entries]] {
      lassign $entry kind x inst
      set width [[$inst getMaster] getWidth]
      set want [expr {round($x * 1.0) - $width / 2}]
      set done 0
      foreach row $under {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set free [expr {[dict exists $next_free $row] ? [dict get $next_free $row] : [$box xMin]}]
        set left [expr {max($want, $free)}]
        set left [expr {[$box xMin] + int(ceil(($left - [$box xMin]) / double($site))) * $site}]
        if {$left - $want > round($sram_output_slide * $dbu) || $left + $width > [$box xMax]} continue
        $inst setOrient [$row getOrient]
        $inst setLocation $left [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        dict set next_free $row [expr {$left + $width}]
        lappend sram_output_insts $inst
        incr placed
        set done 1
        break
      }
      if {!$done} { utl::warn FLW 432 "[$inst getName] left to the placer: no room under [$sram getName]" }
    }
    puts "registers beside SRAM outputs: [$sram getName], $placed of [llength $entries] placed"
  }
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
foreach inst [concat $column_insts $sram_output_insts] { $inst setPlacementStatus PLACED }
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
