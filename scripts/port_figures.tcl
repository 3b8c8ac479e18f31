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

# The delay and transition of a clock driver on a lumped load, as a timer computes them
# at a block's clock pin from the load that its model gives, at each input transition,
# in a session of its own: the driver's input transition, the transition at the pin,
# and the driver's delay without derate, early and late. The delay is that of a driving
# cell on a port, which leaves out the cell's delay without load, as the figures
# measured with that driving cell on the clock pin do.
proc write_lumped_drive {table libs driver clock_port load slews derate work} {
  set netlist [open $work.v w]
  puts $netlist "module clock_drive (input a, output y);\n  sg13g2_buf_1 sink (.A(a), .X(y));\nendmodule"
  close $netlist
  set script [open $work.tcl w]
  foreach lib $libs { puts $script [list read_liberty $lib] }
  puts $script [list read_verilog $work.v]
  puts $script "link_design clock_drive"
  puts $script "create_clock -name drive -period 10"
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
    set pin [get_pins sink/A]
    foreach slew $slews {
      set_driving_cell -lib_cell $driver -input_transition_rise $slew -input_transition_fall $slew [get_ports a]
      set_timing_derate -early 1.0 -cell_delay
      set_timing_derate -late 1.0 -cell_delay
      sta::redirect_string_begin
      report_checks -to [get_ports y] -unconstrained
      sta::redirect_string_end
      set nominal [get_property $pin arrival_max_rise]
      set_timing_derate -early [lindex $derate 0] -cell_delay
      set_timing_derate -late [lindex $derate 1] -cell_delay
      sta::redirect_string_begin
      report_checks -to [get_ports y] -unconstrained
      sta::redirect_string_end
      puts [format "drive %s %.6f %.6f %.6f %.6f %.6f" $slew [get_property $pin slew_max_rise] $nominal \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $total]
    }
  }
  close $script
  set output [exec sta -no_init -no_splash -exit $work.tcl 2>@1]
  set rows 0
  foreach line [split $output \n] {
    if {![regexp {^drive (\S+) (\S+) (\S+) (\S+) (\S+) \S+$} $line -> slew pin_slew nominal early late]} continue
    puts $table [join [list drive $clock_port $slew $pin_slew $nominal $early $late] \t]
    incr rows
  }
  if {$rows != [llength $slews]} { error "the clock driver session gave $rows of [llength $slews] rows: $output" }
}
