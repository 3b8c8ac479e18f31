set level $::env(LEVEL)
set build build/$level
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_dir [file dirname [info script]]
# THREADS_LEVEL, where given, pins a level's thread count apart from THREADS, since a
# level's results repeat exactly only at one count.
if {[info exists ::env(THREADS_$level)]} {
  set_thread_count $::env(THREADS_$level)
} else {
  set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
}

source $flow_dir/$level/settings.tcl

# views
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_lefs [lmap size $sram_sizes {
  string cat $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}]
set corner_libs(slow) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_libs(typ) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set corner_libs(fast) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach size $sram_sizes {
  lappend corner_libs(slow) $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
  lappend corner_libs(typ) $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
  lappend corner_libs(fast) $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_fast_1p32V_m55C.lib
}
# A hardened block is timed with the views that sign the level above it off, bounded
# against flat timing (flow/views.tcl), in its build as at sign-off.
foreach block $hard_blocks {
  lappend macro_lefs build/$block/$block.lef
  foreach corner {slow typ fast} { lappend corner_libs($corner) build/$block/${block}_${corner}.lib }
}

proc read_views {} {
  global tech_lef cell_lef macro_lefs
  read_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
}

# modes and corners
# Both modes are timed at both corners in one session, so that every repair sees
# functional and shift paths together.
proc read_timing {} {
  global level corner_libs flow_dir
  foreach mode {func shift} {
    read_sdc -mode $mode constraints/${level}_$mode.sdc
  }
  foreach mode {func shift} {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    }
  }
  source $flow_dir/rc.tcl
}

proc read_libs {} {
  global corner_libs
  foreach lib [concat $corner_libs(slow) $corner_libs(fast)] { read_liberty $lib }
}

proc load_checkpoint {file} {
  read_libs
  read_db $file
  read_timing
}

proc save_checkpoint {file} {
  write_db $file
}

# cells kept out of every repair
set dont_use {
  sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll* sg13g2_fill_* sg13g2_decap_*
  sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfbbp_1
}

# test controls free
# repair_design passes over every net that is constant in some mode, which would leave
# scan_en, test_mode and the reset trees unbuffered, and timing-driven placement then
# steers by recovery slacks of tens of nanoseconds. Their case analysis is lifted
# around such steps, and the constraints are read again after them.
proc with_test_controls_free {body} {
  global level
  set held [get_ports -quiet {scan_en test_mode *_rst_n}]
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis $held
  }
  uplevel 1 $body
  foreach mode {func shift} {
    read_sdc -mode $mode constraints/${level}_$mode.sdc
  }
}

# rebuffer chains
# repair_timing can string dozens of rebuffers in series while they still sit on top
# of each other, and they cost several nanoseconds once legalized. Every rebuffer
# that drives, or is driven by, a lone buffer is removed.
proc remove_rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    if {[buffer_pair [[$inst findITerm A] getNet]] || [buffer_pair [[$inst findITerm X] getNet]]} {
      lappend names [$inst getName]
    }
  }
  utl::info FLW 101 "[llength $names] chained rebuffers removed"
  # remove_buffers with no argument would strip every buffer in the design
  if {[llength $names]} { remove_buffers {*}$names }
}

# Rebuffers in series, each driving the next alone, are removed where at least
# min_length of them follow one another. Shorter runs are kept, because the repair
# places pairs on purpose on long nets.
proc remove_rebuffer_series {min_length} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set driver [rebuffer_driver $inst]
    if {$driver ne "" && [string match rebuffer* [$driver getName]]} continue
    set series [list $inst]
    set load [rebuffer_load $inst]
    while {$load ne "" && [string match rebuffer* [$load getName]]} {
      lappend series $load
      set load [rebuffer_load $load]
    }
    if {[llength $series] >= $min_length} {
      lappend names {*}[lmap member $series { $member getName }]
    }
  }
  utl::info FLW 102 "[llength $names] rebuffers in series removed"
  # remove_buffers with no argument would strip every buffer in the design
  if {[llength $names]} { remove_buffers {*}$names }
}

proc rebuffer_driver {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc rebuffer_load {inst} {
  set net [[$inst findITerm X] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
  if {[llength $loads] == 1 && ![llength [$net getBTerms]]} { return [lindex $loads 0] }
  return ""
}

proc buffer_pair {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]]} { return 0 }
  foreach iterm $iterms {
    if {![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

# keep-outs
# cut_rows can leave row pieces inside a halo where it meets another macro's halo, so
# each halo also gets hard placement blockages, four strips around the macro clipped
# to the core.
proc block_halos {halo_x halo_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_left [expr {double([$core xMin]) / $dbu}]
  set core_bottom [expr {double([$core yMin]) / $dbu}]
  set core_right [expr {double([$core xMax]) / $dbu}]
  set core_top [expr {double([$core yMax]) / $dbu}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $dbu}]
    set bottom [expr {double([$box yMin]) / $dbu}]
    set right [expr {double([$box xMax]) / $dbu}]
    set top [expr {double([$box yMax]) / $dbu}]
    set outer_left [expr {max($core_left, $left - $halo_x)}]
    set outer_bottom [expr {max($core_bottom, $bottom - $halo_y)}]
    set outer_right [expr {min($core_right, $right + $halo_x)}]
    set outer_top [expr {min($core_top, $top + $halo_y)}]
    set strips [list \
      [list $outer_left $outer_bottom $outer_right $bottom] \
      [list $outer_left $top $outer_right $outer_top] \
      [list $outer_left $bottom $left $top] \
      [list $right $bottom $outer_right $top]]
    foreach strip $strips {
      lassign $strip x0 y0 x1 y1
      if {$x1 - $x0 > 0.001 && $y1 - $y0 > 0.001} {
        create_blockage -region $strip
      }
    }
  }
}

# row orientation
# An incremental legalization leaves a new cell that already sits on a legal site in
# its default orientation, which puts its supply pins on the wrong rails of a flipped
# row. Each such cell takes the orientation of its row.
proc orient_to_rows {} {
  set block [ord::get_db_block]
  set row_orient [dict create]
  foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  }
  set flipped {R0 MX MX R0 MY R180 R180 MY}
  set fixed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set y [lindex [$inst getLocation] 1]
    if {![dict exists $row_orient $y]} continue
    set row [dict get $row_orient $y]
    set orient [$inst getOrient]
    if {$orient eq $row || $orient eq [dict get {R0 MY MX R180} $row]} continue
    set location [$inst getLocation]
    $inst setOrient [dict get $flipped $orient]
    $inst setLocation {*}$location
    incr fixed
  }
  utl::info FLW 110 "$fixed cells turned to their row's orientation"
}

proc routing_layers {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# stage report
# Worst and total negative slack per clock: setup at the slow corner, hold at the fast
# one, in both modes. Cell counts leave out fill, decap and tie cells.
proc report_stage {stage} {
  global build
  set report [open $build/$stage.rpt w]
  foreach {side corner} {max slow min fast} {
    foreach mode {func shift} {
      set scene ${mode}_$corner
      set worst [dict create]
      set total [dict create]
      foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_property $path endpoint_clock]
        set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
      }
      foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
        set clock [get_property $path endpoint_clock]
        set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        set slack [get_property $path slack]
        dict set total $name [expr {([dict exists $total $name] ? [dict get $total $name] : 0.0) + $slack}]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
      }
      dict for {name slack} $worst {
        puts $report [format "%-6s %-10s %-14s worst %8.3f ns  total %10.3f ns" \
          [expr {$side eq "max" ? "setup" : "hold"}] $scene $name $slack [expr {[dict exists $total $name] ? [dict get $total $name] : 0.0}]]
      }
      foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 5 \
                      -endpoint_path_count 1 -sort_by_slack] {
        lappend paths($scene) [format "  %8.3f ns  %s -> %s" [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }

  foreach scene [lsort [array names paths]] {
    puts $report "worst paths, $scene"
    puts $report [join [lrange [lsort -real -index 0 $paths($scene)] 0 4] \n]
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macros 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^sg13g2_(fill|decap|tiehi|tielo)} [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  puts $report [format "cells       %8d  %12.1f um2" $cells $cell_area]
  puts $report [format "macros      %8d  %12.1f um2" $macros $macro_area]
  puts $report [format "utilization %8.1f %%  (cells and macros over the core)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $report [format "density     %8.1f %%  (cells over the rows)" [expr {100.0 * $cell_area / $row_area}]]
  close $report
  puts [exec cat $build/$stage.rpt]
}
