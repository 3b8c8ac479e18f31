source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/timing.tcl

set step $::env(STEP)
set out $::env(OUT)
set work $::env(WORK)
set checkpoint $build/7_final.odb
file mkdir $out $work

proc stop {message} {
  puts "HANDOFF FAIL: $message"
  exit 1
}

if {![file readable $checkpoint]} { stop "missing $checkpoint" }

# the hand-off abstract as a reader sees it, next to the kit's technology LEF
if {$step eq "readback"} {
  read_lef $tech_lef
  read_lef $out/$top.lef
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} { stop "$out/$top.lef holds no macro $top" }
  set gates 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT" && ![$mterm hasDefaultAntennaModel]} { stop "input [$mterm getName] has no gate area" }
    incr gates [$mterm hasDefaultAntennaModel]
  }
  puts "$out/$top.lef: [llength [$master getMTerms]] pins, [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, $gates with a gate area"
  exit 0
}

# abstract, netlists and the pins' antenna data
if {$step eq "abstract"} {
  read_db $checkpoint
  set block [ord::get_db_block]
  if {[$block getName] ne $top} { stop "$checkpoint holds [$block getName], not $top" }
  write_abstract_lef -bloat_occupied_layers $work/${top}_abstract.lef

  # Cells without a signal pin (fill) are left out of both netlists. Sign-off's LVS
  # compares the layout with a netlist without them.
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[info exists seen($name)]} continue
    set seen($name) 1
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical $name }
  }
  write_verilog -remove_cells $physical $out/$top.v
  write_verilog -include_pwr_gnd -remove_cells $physical $out/$top.pg.v
  puts "netlists without the cells [join [lsort $physical] {, }]"

  # For each signal pin: the cell pins on its net inside the block, and the area of
  # its routed wire on each layer. Segments are summed as drawn, so the metal at a
  # bend is counted twice.
  set dbu [$block getDbUnitsPerMicron]
  set antenna [open $work/${top}_antenna.tsv w]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [$bterm getName]
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      puts $antenna [join [list $pin [string tolower [$mterm getIoType]] [[$iterm getInst] getName] \
        [[$mterm getMaster] getName] [$mterm getName]] \t]
    }
    set areas [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach box [$via getBoxes] {
              set layer [$box getTechLayer]
              if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
              dict incr areas "cut [$layer getName]" [expr {[$box getDX] * [$box getDY]}]
            }
          } else {
            dict incr areas "metal [[$shape getTechLayer] getName]" [expr {[$shape getDX] * [$shape getDY]}]
          }
        }
      }
    }
    dict for {key area} $areas {
      lassign $key kind layer
      puts $antenna [join [list $pin $kind $layer [format %.4f [expr {double($area) / $dbu / $dbu}]]] \t]
    }
  }
  close $antenna

  # pins of each hardened partition as this level was built against them
  foreach name $hard_blocks {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { stop "$checkpoint holds no master $name" }
    set pins [open $work/${top}_${name}_pins.tsv w]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          puts $pins [join [list [$mterm getName] [[$box getTechLayer] getName] {*}[lmap value \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {double($value) / $dbu}] }]] \t]
        }
      }
    }
    close $pins
  }
  exit 0
}

# constraints of one mode, as the timer resolves them
# Both corners are loaded, so that each port budget's reference register is the one
# nearest the mean arrival at the slow and the fast corner together.
if {$step eq "constraints"} {
  set mode $::env(MODE)
  set spef_slow $out/${top}_slow.spef
  set spef_fast $out/${top}_fast.spef
  foreach spef [list $spef_slow $spef_fast] {
    if {![file readable $spef]} { stop "missing $spef" }
  }
  load_mode $checkpoint $mode [list apply {{mode slow fast} {
    read_spef -corner ${mode}_slow $slow
    read_spef -corner ${mode}_fast $fast
  }} $mode $spef_slow $spef_fast]
  write_sdc -no_timestamp -digits 4 $out/${top}_$mode.sdc
  exit 0
}

stop "unknown step $step"
