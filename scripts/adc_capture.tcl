set load_only 1
set check_name "ADC CAPTURE"
source [file join [file dirname [info script]] flat_timing.tcl]

# limits of the specification, which an environment variable may tighten but never relax
set lane_skew_limit [expr {min(0.4, [setting LANE_SKEW_LIMIT 0.4])}]
set insertion_limit [expr {min(2.7, [setting ADC_INSERTION_LIMIT 2.7])}]
# the ADC changes its data between these times after each adc_clk rise at the pins
set change_earliest 1.0
set change_latest 5.0

proc number {value} {
  if {$value eq ""} { return "n/a" }
  format %.3f $value
}

proc table {title header rows} {
  set text ".. list-table:: $title\n   :header-rows: 1\n"
  foreach row [linsert $rows 0 $header] {
    append text "\n   * - [join $row "\n     - "]"
  }
  return "$text\n"
}

# the tables of every session, as reStructuredText
if {$mode eq "" || $corner eq ""} {
  file delete {*}[glob -nocomplain $out/adc_capture_*.tsv]
  set status [run_sessions [info script] {func slow func fast shift slow shift fast}]
  set ports {}
  set clocks {}
  foreach {session_mode session_corner outcome} $session_status {
    set file $out/adc_capture_${session_mode}_$session_corner.tsv
    if {![file readable $file]} {
      puts "ADC CAPTURE FAIL: no results from the $session_mode $session_corner session"
      exit 1
    }
    set input [open $file]
    foreach row [split [string trim [read $input]] \n] {
      set fields [lassign [split $row \t] kind]
      switch $kind {
        lane {
          lassign $fields lane setup hold arrival offset setup_time hold_time
          set lanes($lane,$session_corner) [list $setup $hold $arrival $offset]
          set pin_times($lane,$session_corner) [list $setup_time $hold_time]
        }
        skew {
          set skews($session_corner) [lindex $fields 0]
        }
        insertion {
          set insertions($session_corner) [lindex $fields 0]
        }
        period {
          set adc_period [lindex $fields 0]
        }
        pin_clock {
          set pin_clocks($session_corner) $fields
        }
        port {
          lassign $fields group clock direction maximum minimum reference arrival setup hold period
          set key [list $session_mode $group $clock]
          if {$key ni $ports} { lappend ports $key }
          set port($key) [list $direction $maximum $minimum $reference]
          set port($key,$session_corner) [list $arrival $setup $hold $period]
        }
        clock {
          lassign $fields clock reference arrival own slowest
          set key [list $session_mode $clock]
          if {$key ni $clocks} { lappend clocks $key }
          set clock_reference($key) $reference
          set clock_arrivals($key,$session_corner) [list $arrival $own $slowest]
        }
      }
    }
    close $input
  }

  if {![info exists skews(slow)] || ![info exists skews(fast)]} {
    puts "ADC CAPTURE FAIL: a func session ended before its lane table"
    exit 1
  }
  set rows {}
  foreach name [lsort -dictionary [array names lanes *,slow]] {
    set lane [lindex [split $name ,] 0]
    set row [list "``$lane``"]
    foreach column {0 1 2 3} {
      foreach lane_corner {slow fast} { lappend row [number [lindex $lanes($lane,$lane_corner) $column]] }
    }
    lappend rows $row
  }
  set text [table "ADC capture per lane, func (ns)" {Lane "Setup slack, slow" "Setup slack, fast" "Hold slack, slow"
    "Hold slack, fast" "Clock arrival, slow" "Clock arrival, fast" "Lane offset, slow" "Lane offset, fast"} $rows]
  append text "\nLane skew: [number $skews(slow)] ns at the slow corner, [number $skews(fast)] ns at the fast one.\n"

  # setup and hold time at the pins, the largest over the lanes at each corner and over both
  set rows {}
  set statement {}
  foreach statement_corner {slow fast} {
    set worst_setup {}
    set worst_hold {}
    foreach name [array names pin_times *,$statement_corner] {
      lassign $pin_times($name) setup_time hold_time
      set lane [lindex [split $name ,] 0]
      if {$worst_setup eq "" || $setup_time > [lindex $worst_setup 0]} { set worst_setup [list $setup_time $lane] }
      if {$worst_hold eq "" || $hold_time > [lindex $worst_hold 0]} { set worst_hold [list $hold_time $lane] }
    }
    lappend rows [list $statement_corner "[number [lindex $worst_setup 0]] (``[lindex $worst_setup 1]``)" \
      "[number [lindex $worst_hold 0]] (``[lindex $worst_hold 1]``)" \
      [number [expr {$adc_period - $change_latest - [lindex $worst_setup 0]}]] [number [expr {$change_earliest - [lindex $worst_hold 0]}]] \
      [number $insertions($statement_corner)]]
    lappend statement [lindex $worst_setup 0] [lindex $worst_hold 0]
  }
  set setup_time [tcl::mathfunc::max {*}[lmap {setup hold} $statement { set setup }]]
  set hold_time [tcl::mathfunc::max {*}[lmap {setup hold} $statement { set hold }]]
  append text "\n[table "ADC pin timing, func (ns)" {Corner "Setup time, largest lane" "Hold time, largest lane"
    "Setup margin to the ADC" "Hold margin to the ADC" "adc_clk insertion, capture flops"} $rows]"
  set statement_text "At its pins the block needs each ADC lane stable from [number $setup_time] ns before to\
    [number $hold_time] ns after each ``adc_clk`` rise at the ``adc_clk`` pin, at both corners and with the\
    clock uncertainty of the constraints. The ADC changes its data [number $change_earliest] to\
    [number $change_latest] ns after each rise, so it holds the data from\
    [number [expr {$adc_period - $change_latest}]] ns before to [number $change_earliest] ns after the next one.\
    The times count from the clock at the pin, after the driving cell that the constraints put on it, whose\
    late delay is [number [lindex $pin_clocks(slow) 1]] ns at the slow corner and\
    [number [lindex $pin_clocks(fast) 1]] ns at the fast one. The slacks in the lane table include that delay."
  set line ""
  append text \n
  foreach word [regexp -all -inline {\S+} $statement_text] {
    if {[string length "$line $word"] > 80} {
      append text $line\n
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  append text $line\n
  puts [format "pin statement: setup %.3f ns, hold %.3f ns against the ADC's %.3f and %.3f ns" \
    $setup_time $hold_time [expr {$adc_period - $change_latest}] $change_earliest]

  foreach table_mode {func shift} {
    set rows {}
    foreach key $clocks {
      if {[lindex $key 0] ne $table_mode} continue
      set row [list [lindex $key 1] "``$clock_reference($key)``"]
      foreach column {0 1 2} {
        lappend row "[number [lindex $clock_arrivals($key,slow) $column]] / [number [lindex $clock_arrivals($key,fast) $column]]"
      }
      lappend rows $row
    }
    append text "\n[table "Clock arrival, $table_mode, slow / fast (ns)" {Clock "Reference register"
      "At the reference" "Mean, the top's own registers" "Largest, every sink"} $rows]"

    set rows {}
    foreach key $ports {
      lassign $key key_mode group clock
      if {$key_mode ne $table_mode} continue
      lassign $port($key) direction maximum minimum reference
      set earliest {}
      set latest {}
      foreach port_corner {slow fast} {
        lassign $port($key,$port_corner) arrival setup hold period
        if {$setup eq "" || $hold eq ""} continue
        if {$direction eq "input"} {
          lappend earliest [expr {$minimum - $hold}]
          lappend latest [expr {$maximum + $setup}]
        } else {
          lappend earliest [expr {$hold - $minimum}]
          lappend latest [expr {$period - $maximum - $setup}]
        }
      }
      if {[llength $earliest]} {
        set earliest [tcl::mathfunc::[expr {$direction eq "input" ? "max" : "min"}] {*}$earliest]
        set latest [tcl::mathfunc::[expr {$direction eq "input" ? "min" : "max"}] {*}$latest]
      }
      set reference [expr {[string match "* at the pin" $reference] ? $reference : "mean arrival"}]
      lappend rows [list "``$group``" $direction $clock $reference "[number $maximum] / [number $minimum]" \
        [number $earliest] [number $latest]]
    }
    append text "\n[table "Pin timing, $table_mode (ns)" {Ports Direction Clock Reference "Delay in the SDC, max / min"
      "Earliest change" "Latest change"} $rows]"
  }

  set rst [open $out/integration_tables.rst w]
  puts $rst ".. Generated by scripts/adc_capture.tcl (make integration_tables) from the final"
  puts $rst "   netlists and parasitics of both levels. Do not edit by hand."
  puts $rst "   Runs: [setting RUN {not named}]\n"
  puts -nonewline $rst $text
  close $rst
  foreach {session_mode session_corner outcome} $session_status {
    puts [format "adc capture %-5s %-4s %s" $session_mode $session_corner [lindex {pass FAIL estimate} $outcome]]
  }
  puts "tables: $out/integration_tables.rst"
  puts "ADC CAPTURE [lindex {PASS FAIL ESTIMATE} $status]"
  exit $status
}

set results [open $out/adc_capture_${mode}_$corner.tsv w]
set failures {}

proc worst_slack {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# The mean of the early and late arrival, which takes the derate out. A clock pin counts
# its rising edge only, since the fall comes half a period later.
proc arrival {pin {edges {rise fall}}} {
  set times {}
  foreach side {max min} {
    foreach edge $edges {
      set time [get_property $pin arrival_${side}_$edge]
      if {[string is double -strict $time] && abs($time) < 1e6} { lappend times $time }
    }
  }
  if {![llength $times]} { stop "no arrival at [get_full_name $pin]" }
  expr {([tcl::mathfunc::max {*}$times] + [tcl::mathfunc::min {*}$times]) / 2}
}

# arrival at the port pin on the worst path from it, which holds the driving cell's
# delay but not the block's
proc pin_arrival {side port} {
  set path [lindex [find_timing_paths -path_delay $side -from $port -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} { stop "no $side path from [get_full_name $port]" }
  get_property [lindex [get_property $path points] 0] arrival
}

# capture flops, the one register behind each lane
if {![llength [get_ports -quiet adc_clk]]} { stop "$top has no ADC port" }
if {$mode eq "func"} {
  set period [get_property [get_clocks adc_clk] period]

  # adc_clk at its pin is the arrival at the first cell on the pin's net, early and late,
  # which leaves out the delay of the driving cell that the constraints put on the pin
  set clock_loads [get_pins -quiet -of_objects [get_nets -quiet adc_clk]]
  if {![llength $clock_loads] || [get_ports -quiet -of_objects [get_nets adc_clk]] eq ""} { stop "no net adc_clk on the pin" }
  set pin_clock_early [tcl::mathfunc::min {*}[lmap pin $clock_loads { get_property $pin arrival_min_rise }]]
  set pin_clock_late [tcl::mathfunc::min {*}[lmap pin $clock_loads { get_property $pin arrival_max_rise }]]
  set offsets {}
  set missed {}
  set window {}
  set insertion 0.0
  foreach port [get_ports {adc_x[*] adc_y[*]}] {
    set lane [get_full_name $port]
    set ends [lsort -unique [lmap path [find_timing_paths -path_delay max -from $port -group_path_count 10 -endpoint_path_count 10] {
      get_full_name [get_property $path endpoint]
    }]]
    if {[llength $ends] != 1} { stop "$lane reaches [llength $ends] endpoints, not one capture flop" }
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects [get_pins $ends]] -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1} { stop "no single clock pin at the capture flop of $lane" }
    set setup [worst_slack max -from $port]
    set hold [worst_slack min -from $port]
    if {$setup eq "" || $hold eq ""} { stop "$lane is not timed" }
    set clock_arrival [arrival $clock_pin rise]
    set offset [expr {[arrival [get_pins $ends]] - $clock_arrival}]
    lappend offsets $offset
    set late [get_property $clock_pin arrival_max_rise]
    set insertion [expr {max($insertion, $late)}]

    # Setup and hold time at the pin, against the adc_clk rise at the pin, with the
    # clock uncertainty of the constraints. The latest change that the lane takes is the
    # pin arrival plus the setup slack, the earliest the pin arrival less the hold slack.
    set setup_time [expr {$period - ([pin_arrival max $port] - $pin_clock_early) - $setup}]
    set hold_time [expr {[pin_arrival min $port] - $pin_clock_late - $hold}]
    puts $results [join [list lane $lane $setup $hold $clock_arrival $offset $setup_time $hold_time $late] \t]
    if {$setup <= 0 || $hold <= 0} { lappend missed $lane }
    if {$setup_time >= $period - $change_latest || $hold_time >= $change_earliest} { lappend window $lane }
  }
  if {[llength $offsets] != 24} { stop "[llength $offsets] ADC lanes, not 24" }
  set skew [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
  puts $results [join [list skew $skew] \t]
  puts $results [join [list insertion $insertion] \t]
  puts $results [join [list period $period] \t]
  puts $results [join [list pin_clock $pin_clock_early $pin_clock_late] \t]
  puts [format "lane skew %.3f ns, limit %.3f ns" $skew $lane_skew_limit]
  puts [format "adc_clk insertion at the capture flops %.3f ns, limit %.3f ns" $insertion $insertion_limit]
  if {$skew > $lane_skew_limit} { lappend failures "lane skew" }
  if {$insertion > $insertion_limit} { lappend failures "adc_clk insertion" }
  if {[llength $missed]} { lappend failures "setup or hold slack not positive at [join $missed {, }]" }
  if {[llength $window]} {
    lappend failures "setup or hold time at the pins outside the ADC's $change_earliest to $change_latest ns at [join $window {, }]"
  }
}

# port delays as the constraints set them, read back from the timer
write_sdc $out/adc_capture_${mode}_$corner.sdc
set written [open $out/adc_capture_${mode}_$corner.sdc]
set groups {}
foreach line [split [read $written] \n] {
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(.+)\}\]$} \
         $line -> direction delay clock options port]} continue
  regsub {\[\d+\]$} $port {} group
  set key [list $group $clock $direction]
  set reference "$clock at the pin"
  if {[regexp {\-reference_pin \[get_pins \{(\S+)\}\]} $options -> reference]} {
    set clock_references($clock) $reference
  }
  set sides [expr {[string match *-min* $options] ? "min" : [string match *-max* $options] ? "max" : "min max"}]
  foreach side $sides { dict lappend groups $key $side $delay }
  lappend members($key) $port
  set references($key) $reference
}
close $written
if {![dict size $groups]} { stop "no port delays in the constraints of $mode" }

# the lanes must be timed against the ADC's own window, from the clock at the pin
if {$mode eq "func"} {
  foreach group {adc_x adc_y} {
    set key [list $group adc_clk input]
    if {![dict exists $groups $key]} { stop "no input delay on $group against adc_clk" }
    set delays [dict get $groups $key]
    if {[tcl::mathfunc::max {*}[dict get $delays max]] != $change_latest || [tcl::mathfunc::min {*}[dict get $delays max]] != $change_latest
        || [tcl::mathfunc::max {*}[dict get $delays min]] != $change_earliest || [tcl::mathfunc::min {*}[dict get $delays min]] != $change_earliest
        || $references($key) ne "adc_clk at the pin"} {
      lappend failures "$group is not timed from adc_clk at the pin with input delays of $change_latest and $change_earliest ns"
    }
  }
}

set missed {}
dict for {key delays} $groups {
  lassign $key group clock direction
  set maximum [tcl::mathfunc::max {*}[dict get $delays max]]
  set minimum [tcl::mathfunc::min {*}[dict get $delays min]]
  set ports [get_ports [lsort -unique $members($key)]]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set setup [worst_slack max $through $ports]
  set hold [worst_slack min $through $ports]
  set reference $references($key)
  set reference_arrival ""
  if {[llength [get_pins -quiet $reference]]} { set reference_arrival [arrival [get_pins $reference] rise] }
  set period [get_property [get_clocks $clock] period]
  puts $results [join [list port $group $clock $direction $maximum $minimum $reference $reference_arrival $setup $hold $period] \t]
  if {($setup ne "" && $setup < 0) || ($hold ne "" && $hold < 0)} { lappend missed $group }
}
if {[llength $missed]} { lappend failures "negative slack at [join [lsort -unique $missed] {, }]" }

# clock arrival for the chip top to balance
# Sign-off counts the mean over the top's own registers, without SRAMs or partitions.
foreach clock [lsort [array names clock_references]] {
  set reference $clock_references($clock)
  if {![llength [get_pins -quiet $reference]]} continue
  set own {}
  set slowest ""
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} { stop "no clock arrival at [get_full_name $pin]" }
    if {$slowest eq "" || $late > $slowest} { set slowest $late }
    set name [get_full_name $pin]
    if {[lindex [split $name /] 0] in $partitions} continue
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend own [arrival $pin rise]
  }
  set mean [expr {[llength $own] ? [tcl::mathop::+ {*}$own] / [llength $own] : ""}]
  puts $results [join [list clock $clock $reference [arrival [get_pins $reference] rise] $mean $slowest] \t]
}
close $results

if {[llength $failures]} {
  puts "ADC CAPTURE FAIL: [join $failures {; }] ($mode, $corner)"
  exit 1
}
if {!$top_parasitics || $estimate} {
  puts "ADC CAPTURE ESTIMATE: no sign-off result without the routed top's parasitics ($mode, $corner)"
  exit 2
}
puts "ADC CAPTURE PASS ($mode, $corner)"
exit 0
