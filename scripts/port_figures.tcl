proc ns {seconds} { expr {$seconds * 1e9} }

# Figures of the paths from or to one port, in the terms of a timing model. A check is
# the data delay less the clock delay plus the library check (setup side), or the clock
# delay less the data delay plus the check (hold side), the larger over every endpoint
# as the model keeps it. An output is its arrival after the launching clock edge.
proc port_figures {port direction} {
  set figures [dict create]
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1000]
    }
    foreach end $ends {
      # Point arrivals leave out the cycle offset between two clocks, which the path
      # end's own data arrival holds.
      set points [get_property $end points]
      set start_arrival [get_property [lindex $points 0] arrival]
      set arrival [get_property [lindex $points end] arrival]
      if {$direction eq "output"} {
        if {![$end is_output_delay]} continue
        set start [get_property $end startpoint]
        if {[llength [get_ports -quiet [get_full_name $start]]]} {
          set key [list [dict get {max late min early} $side] from [get_full_name $start]]
          set value [expr {$arrival - $start_arrival}]
        } else {
          if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [[$end path] tag] -> clock mark]} {
            error "no launching clock on [get_full_name $port]"
          }
          set edge [dict get {^ rise v fall} $mark]
          set key [list [dict get {max late min early} $side] $clock $edge]
          set value [expr {$arrival - [ns [[sta::find_clock $clock] time $edge]]}]
        }
        set worse [dict get {max max min min} $side]
      } else {
        if {![$end is_check] && ![$end is_path_delay]} continue
        if {[$end target_clk] eq "NULL" || [$end target_clk_edge] eq "NULL"} continue
        set clock [get_name [$end target_clk]]
        set edge [dict get {^ rise v fall} [[$end target_clk_edge] transition]]
        set data [expr {$arrival - $start_arrival}]
        set clock_delay [ns [$end target_clk_delay]]
        set check [ns [$end margin]]
        set value [expr {$side eq "max" ? $data - $clock_delay + $check : $clock_delay - $data + $check}]
        set key [list [dict get {max setup min hold} $side] $clock $edge]
        set worse max
      }
      if {![dict exists $figures $key] || [tcl::mathfunc::$worse $value [dict get $figures $key]] != [dict get $figures $key]} {
        dict set figures $key $value
      }
    }
  }
  return $figures
}

# clocks created on ports, by name, and those ports
proc port_clocks {} {
  set clocks [dict create]
  foreach clock [all_clocks] {
    set source [get_property $clock sources]
    if {[llength $source] != 1 || ![llength [get_ports -quiet [get_full_name $source]]]} continue
    dict set clocks [get_name $clock] [get_full_name $source]
  }
  return $clocks
}

# data ports and outputs, the ports that clocks are created on left out
proc model_ports {} {
  set clock_ports [lsort -unique [dict values [port_clocks]]]
  set data_ports {}
  set output_ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    switch [get_property $port direction] {
      input { lappend data_ports $name }
      output { lappend output_ports $name }
    }
  }
  if {![llength $clock_ports]} { error "no clock on a port" }
  return [list $clock_ports $data_ports $output_ports]
}

# Figures for a timing model over a grid of input transitions, as rows of a table: the
# checks at every clock and data transition, and the outputs at every clock
# transition. A check's clock delay and an output's clock path start at the clock
# pin, so the clock's transition there changes both.
# With a clock driver, each clock transition is the one at that cell's input, which
# drives the clock pin's net in place of an ideal transition at the pin.
proc clock_transition {clock_ports slew driver} {
  if {$driver eq ""} {
    set_input_transition $slew [get_ports $clock_ports]
  } else {
    set_driving_cell -lib_cell $driver -input_transition_rise $slew -input_transition_fall $slew [get_ports $clock_ports]
  }
}

proc write_check_figures {table data_slews clock_slews {clock_driver ""}} {
  set clocks [port_clocks]
  lassign [model_ports] clock_ports data_ports
  foreach clock_slew $clock_slews {
    clock_transition $clock_ports $clock_slew $clock_driver
    foreach data_slew $data_slews {
      set_input_transition $data_slew [get_ports $data_ports]
      foreach port $data_ports {
        dict for {key value} [port_figures [get_ports $port] input] {
          lassign $key kind clock edge
          if {![dict exists $clocks $clock]} continue
          puts $table [join [list check $port $kind [dict get $clocks $clock] $edge $clock_slew $data_slew [format %.5f $value]] \t]
        }
      }
    }
  }
}

proc write_delay_figures {table clock_slews {clock_driver ""}} {
  set clocks [port_clocks]
  lassign [model_ports] clock_ports data_ports output_ports
  set_input_transition 0.0 [get_ports $data_ports]
  foreach clock_slew $clock_slews {
    clock_transition $clock_ports $clock_slew $clock_driver
    foreach port $output_ports {
      dict for {key value} [port_figures [get_ports $port] output] {
        lassign $key kind clock edge
        if {$clock eq "from"} {
          set related $edge
          set edge none
        } elseif {[dict exists $clocks $clock]} {
          set related [dict get $clocks $clock]
        } else continue
        puts $table [join [list delay $port $kind $related $edge $clock_slew [format %.5f $value]] \t]
      }
    }
  }
}

# The load that each output drove and the part of it that the constraints add, as the
# timer writes them. The rest is the output's own wire and pins, which the model's
# tables leave out of their load axis.
proc write_load_figures {table sdc} {
  lassign [model_ports] clock_ports data_ports output_ports
  write_sdc -no_timestamp $sdc
  set source [open $sdc]
  set loads [dict create]
  foreach line [split [read $source] \n] {
    if {![regexp {^set_load -pin_load (\S+) \[get_ports (?:\{(.+)\}|(\S+))\]$} $line -> load listed single]} continue
    foreach port [concat $listed $single] { dict set loads $port $load }
  }
  close $source
  foreach port $output_ports {
    set external [expr {[dict exists $loads $port] ? [dict get $loads $port] : 0.0}]
    puts $table [join [list load $port [net_capacitance $port] $external] \t]
  }
  # the inputs' loads without their wire
  foreach port [concat $clock_ports $data_ports] {
    puts $table [join [list pins $port [net_capacitance $port Pin]] \t]
  }
}

proc net_capacitance {port {part Total}} {
  sta::redirect_string_begin
  report_net -digits 6 $port
  set text [sta::redirect_string_end]
  if {![regexp "$part capacitance: (?:\\S+-)?(\\S+)" $text -> value]} { error "no capacitance on the net of $port" }
  return $value
}

# A small timing session of its own: each input port drives a sg13g2_buf_1 (sink_PORT)
# onto an output y_PORT, clocked by a clock named drive. Returns the open script, to
# which the caller adds its body before run_harness.
proc open_harness {work libs module inputs} {
  set netlist [open $work.v w]
  puts $netlist "module $module ([join [concat $inputs [lmap port $inputs { string cat y_$port }]] {, }]);"
  foreach port $inputs { puts $netlist "  input $port;\n  output y_$port;\n  sg13g2_buf_1 sink_$port (.A($port), .X(y_$port));" }
  puts $netlist endmodule
  close $netlist
  set script [open $work.tcl w]
  foreach lib $libs { puts $script [list read_liberty $lib] }
  puts $script [list read_verilog $work.v]
  puts $script "link_design $module"
  puts $script "create_clock -name drive -period 10"
  return $script
}

# closes a session's script, runs it and returns what it printed
proc run_harness {script work} {
  close $script
  exec sta -no_init -no_splash -exit $work.tcl 2>@1
}

# The delay and transition of a clock driver on a lumped load, as a timer computes them
# at a block's clock pin from the load that its model gives, at each input transition,
# in a session of its own: the driver's input transition, the transition at the pin,
# and the driver's delay without derate, early and late. The delay is that of a driving
# cell on a port, which leaves out the cell's delay without load, as the figures
# measured with that driving cell on the clock pin do.
proc write_lumped_drive {table libs driver clock_port load slews derate work} {
  set script [open_harness $work $libs clock_drive a]
  puts $script "set_input_delay 0 -clock drive \[get_ports a\]"
  puts $script [list set load $load]
  puts $script [list set derate $derate]
  puts $script [list set slews $slews]
  puts $script [list set driver $driver]
  puts $script {
    # the sink's own pin is part of the load
    set_load $load [get_ports a]
    sta::redirect_string_begin
    report_net -digits 6 a
    set text [sta::redirect_string_end]
    regexp {Total capacitance: (?:\S+-)?(\S+)} $text -> total
    set_load [expr {2 * $load - $total}] [get_ports a]
    set pin [get_pins sink_a/A]
    foreach slew $slews {
      set_driving_cell -lib_cell $driver -input_transition_rise $slew -input_transition_fall $slew [get_ports a]
      set_timing_derate -early 1.0 -cell_delay
      set_timing_derate -late 1.0 -cell_delay
      sta::redirect_string_begin
      report_checks -to [get_ports y_a] -unconstrained
      sta::redirect_string_end
      set nominal [get_property $pin arrival_max_rise]
      set_timing_derate -early [lindex $derate 0] -cell_delay
      set_timing_derate -late [lindex $derate 1] -cell_delay
      sta::redirect_string_begin
      report_checks -to [get_ports y_a] -unconstrained
      sta::redirect_string_end
      puts [format "drive %s %.6f %.6f %.6f %.6f %.6f" $slew [get_property $pin slew_max_rise] $nominal \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $total]
    }
  }
  set output [run_harness $script $work]
  set rows 0
  foreach line [split $output \n] {
    if {![regexp {^drive (\S+) (\S+) (\S+) (\S+) (\S+) \S+$} $line -> slew pin_slew nominal early late]} continue
    puts $table [join [list drive $clock_port $slew $pin_slew $nominal $early $late] \t]
    incr rows
  }
  if {$rows != [llength $slews]} { error "the clock driver session gave $rows of [llength $slews] rows: $output" }
}

# The clock pins as a chip top reads them behind a driving cell. Behind the cell, a
# timer puts the pin wire's delay into the cell's own delay on the net's resistance and
# capacitance, and the pin statement (scripts/adc_capture.tcl) takes its clock at the
# first cell on the net; with an ideal transition at the pin, as the figures are
# measured, that delay stays in the clock path. So each clock gets a drive figure whose
# early delay, the earliest arrival at a cell on the net after the arrival at the pin,
# scripts/model_values.py adds to the setup checks. Hold checks keep it, where it adds
# to the clock delay and so asks for more.
# A timer also reads the pin's load as lumped, on which the cell gives a larger
# transition than on the wire. The transition at the first cell behind the driving
# cells of the constraints, less what the wire adds to an ideal one, is the one that
# the model's checks are to be read at; the pin's capacitance is the lumped load on
# which that cell gives it, from a session of the cell alone on lumped loads.
proc write_clock_pins {table clock_slews constraints libs work} {
  set clocks [port_clocks]
  set firsts [dict create]
  dict for {clock port} $clocks {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $port]]
    if {![llength $loads]} { error "no cell on the net of clock pin $port" }
    foreach slew $clock_slews {
      set_input_transition $slew [get_ports $port]
      lassign [first_cell $port $loads] first arrival pin_slew
      puts $table [join [list drive $clock $slew $slew 0.0 [format %.6f $arrival] 0.0] \t]
      if {$slew == 0.0} { dict set firsts $port [list $first [expr {$pin_slew - $slew}]] }
    }
  }
  if {![dict size $firsts]} { error "no clock pin measured at an ideal transition" }

  set source [open $constraints]
  set drivers [dict create]
  foreach line [split [read $source] \n] {
    if {![regexp {^set_driving_cell } $line]} continue
    if {[catch {eval $line} message]} { error "$line: $message" }
    if {![regexp -- {-lib_cell (\S+) .*\[get_ports (?:\{(.+)\}|(\S+))\]$} $line -> cell listed single]} { error "unread driving cell: $line" }
    foreach port [concat $listed $single] { dict set drivers $port [list $cell $line] }
  }
  close $source
  set targets [dict create]
  dict for {port first} $firsts {
    if {![dict exists $drivers $port]} { error "no driving cell on clock pin $port in $constraints" }
    lassign $first pin added
    set loads [get_pins -quiet -of_objects [get_nets -quiet $port]]
    lassign [first_cell $port $loads] - - driven_slew
    dict set targets $port [list [expr {$driven_slew - $added}] [net_capacitance $port]]
  }

  # the driving cells alone on lumped loads, from a twentieth of each pin's load to
  # twice it
  set names [dict keys $targets]
  set ports [lmap port $names { string map {[ _ ] _} $port }]
  set script [open_harness $work $libs clock_pins $ports]
  foreach name $names port $ports {
    lassign [dict get $targets $name] target load
    set line [lindex [dict get $drivers $name] 1]
    regsub {\[get_ports .*\]$} $line "\[get_ports $port\]" line
    puts $script $line
    puts $script "set_input_delay 0 -clock drive \[get_ports $port\]"
    puts $script [list set load($port) $load]
    puts $script [list set driver($port) $line]
  }
  puts $script [list set ports $ports]
  puts $script {
    foreach port $ports {
      foreach fraction {0.05 0.1 0.2 0.3 0.4 0.5 0.6 0.7 0.8 0.9 1.0 1.2 1.5 2.0} {
        # a new load alone leaves the driving cell's delay as it was
        set_load [expr {$fraction * $load($port)}] [get_ports $port]
        eval $driver($port)
        sta::redirect_string_begin
        report_checks -to [get_ports y_$port] -unconstrained
        sta::redirect_string_end
        puts [format "lumped %s %.6f %.6f" $port [expr {$fraction * $load($port)}] [get_property [get_pins sink_$port/A] slew_max_rise]]
      }
    }
  }
  set output [run_harness $script $work]
  foreach name $names port $ports {
    lassign [dict get $targets $name] target load
    set points {}
    foreach line [split $output \n] {
      if {[regexp {^lumped (\S+) (\S+) (\S+)$} $line -> row cap slew] && $row eq $port} { lappend points [list $cap $slew] }
    }
    if {[llength $points] != 14} { error "the clock pin session gave [llength $points] of 14 loads for $name: $output" }
    set effective ""
    foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
      lassign $low c0 s0
      lassign $high c1 s1
      if {$target >= $s0 && $target <= $s1 && $s1 > $s0} {
        set effective [expr {$c0 + ($target - $s0) * ($c1 - $c0) / ($s1 - $s0)}]
        break
      }
    }
    if {$effective eq ""} { error "clock pin $name: transition [format %.4f $target] ns lies outside the lumped loads' [lindex $points 0 1] to [lindex $points end 1] ns" }
    puts $table [join [list clock_pin $name [format %.6f $effective] [format %.6f $target] $load] \t]
  }
}

# the earliest cell on a clock pin's net, its arrival after the pin's and its transition
proc first_cell {port loads} {
  sta::redirect_string_begin
  report_checks -path_delay min_max -group_path_count 1
  sta::redirect_string_end
  set start [get_property [sta::find_pin $port] arrival_min_rise]
  set first ""
  foreach load $loads {
    set arrival [get_property $load arrival_min_rise]
    if {![string is double -strict $arrival]} continue
    if {$first eq "" || $arrival < [lindex $first 1]} {
      set first [list [get_full_name $load] $arrival [get_property $load slew_max_rise]]
    }
  }
  if {$first eq ""} { error "no arrival at the cells of clock pin $port" }
  lset first 1 [expr {[lindex $first 1] - $start}]
  return $first
}
