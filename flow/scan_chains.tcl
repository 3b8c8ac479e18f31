set block [ord::get_db_block]

proc clock_source {iterm} {
  # Walks back from a clock pin through buffers, inverters and clock gates to a port.
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc net_of {iterm} {
  # The net on an output pin, created where the pin is open.
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_q"]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 201 "scan flop [$inst getName] has no clock port behind its clock pin"
  }
  dict lappend domains $clock $inst
}

# Each domain's flops are cut into equal vertical slices, one per chain, and each slice
# is walked in 20 um bands, alternating direction, from south to north. A level with
# scan_by_clock_net walks the flops of each clock net of a slice in turn. At the top,
# neighbours on different nets, such as a gated tree's register beside a free one, sit
# up to 1 ns apart once the tree is built, and the hold repair gave those scan inputs
# delay cells in series (1,308 delay cells after the tree of run top-7, 707 with the
# nets walked in turn).
set band [expr {20.0 * [$block getDbUnitsPerMicron]}]
set chains [dict create]
dict for {clock flops} $domains {
  set bits [lmap chain $scan_chains {
    expr {[lindex $chain 1] eq $clock ? [lindex $chain 0] : [continue]}
  }]
  if {![llength $bits]} {
    utl::error FLW 202 "no scan chain is planned for the [llength $flops] flops on $clock"
  }
  set by_x [lsort -integer -index 1 [lmap inst $flops {
    list $inst {*}[[$inst getBBox] xMin] [[$inst getBBox] yMin]
  }]]
  set count [llength $bits]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * [llength $by_x] / $count}]
    set last [expr {($index + 1) * [llength $by_x] / $count - 1}]
    set groups [dict create]
    foreach entry [lrange $by_x $first $last] {
      lassign $entry inst x y
      set row [expr {int($y / $band)}]
      set group [expr {[info exists scan_by_clock_net] && $scan_by_clock_net ? [[[$inst findITerm CLK] getNet] getName] : ""}]
      dict lappend groups $group [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set chain {}
    foreach group [lsort [dict keys $groups]] {
      set ordered [lsort -integer -index 1 [dict get $groups $group]]
      set ordered [lsort -integer -index 0 $ordered]
      lappend chain {*}[lmap entry $ordered { lindex $entry 2 }]
    }
    dict set chains [lindex $bits $index] $chain
  }
}

# Synchronizer first stages are followed directly by their second stage, so that no
# chain ends on one and the first stage drives nothing but the next flop.
set first_stages {}
foreach inst [$block getInsts] {
  if {[regexp {(^|\.)(meta|stage\\?\[0\\?\])\$} [$inst getName]]} { lappend first_stages $inst }
}
foreach first $first_stages {
  set next ""
  foreach iterm [[net_of [$first findITerm Q]] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    utl::error FLW 203 "synchronizer stage [$first getName] drives no flop"
  }
  dict for {bit flops} $chains {
    set position [lsearch -exact $flops $next]
    if {$position >= 0} { dict set chains $bit [lreplace $flops $position $position] }
  }
  dict for {bit flops} $chains {
    set position [lsearch -exact $flops $first]
    if {$position >= 0} { dict set chains $bit [linsert $flops [expr {$position + 1}] $next] }
  }
}

# connections
set report [open $build/scan_chains.rpt w]
dict for {bit flops} $chains {
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} { $scd disconnect }
    $scd connect $net
    set net [net_of [$inst findITerm Q]]
  }

  # The RTL ties scan_out low, through a buffer from synthesis. The buffer is kept and
  # fed from the chain, and the tie cell goes once nothing else uses it.
  set out_net [$scan_out getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set tie_net ""
  if {$driver ne "" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $out_net
    $scan_out disconnect
    $scan_out connect $net
  }
  if {$tie_net ne "" && $tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  puts $report "chain $bit [llength $flops] flops, first [[lindex $flops 0] getName], last [[lindex $flops end] getName]"
}
close $report
