set check_name "VIEW COMPARE"
source [file join [file dirname [info script]] handoff_flat.tcl]

set session [setting SESSION ""]
set corner [setting CORNER ""]
set out [setting OUT $handoff/compare]
# the top's model at every corner, the partition's views at slow and fast, or none
set view_corners [lsearch -all -inline -not [setting VIEW_CORNERS {slow typ fast}] none]
set partition_corners [lsearch -all -inline -not [setting PARTITION_CORNERS {slow fast}] none]
file mkdir $out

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
          if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [[$end path] tag] -> clock mark]} { stop "no launching clock on [get_full_name $port]" }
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

proc write_ports {file} {
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set table [open $file w]
  foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    if {$port in $clock_ports} continue
    set direction [get_property [get_ports $port] direction]
    if {$direction ni {input output}} continue
    if {[catch {port_figures [get_ports $port] $direction} figures]} { stop "$port: $figures" }
    dict for {key value} $figures {
      puts $table [join [list port $port {*}$key [format %.4f $value]] \t]
    }
  }
  close $table
}

# worst slack through each pin of the partitions but their clock pins, setup and hold
proc write_boundary {file instances} {
  global handoff partition
  set source [open $handoff/$partition/${partition}_func.sdc]
  set clock_pins [regexp -all -inline -line {^create_clock .*\[get_ports \{(\S+)\}\]$} [read $source]]
  close $source
  set clock_pins [lmap {line name} $clock_pins { set name }]
  if {![llength $clock_pins]} { stop "no clock in $handoff/$partition/${partition}_func.sdc" }
  set table [open $file w]
  foreach instance $instances {
    foreach pin [lsort -dictionary [lmap pin [get_pins $instance/*] { get_full_name $pin }]] {
      if {[lindex [split $pin /] end] in $clock_pins} continue
      set direction [get_property [get_pins $pin] direction]
      if {$direction ni {input output}} continue
      foreach side {max min} {
        set worst ""
        foreach end [find_timing_paths -through [get_pins $pin] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        if {$worst eq "" && $direction eq "input"} {
          foreach end [find_timing_paths -to [get_pins $pin] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
          }
        }
        puts $table [join [list boundary $pin [dict get {max setup min hold} $side] [expr {$worst eq "" ? "none" : [format %.4f $worst]}]] \t]
      }
    }
  }
  close $table
}

# Every analysis reads the hand-off constraints without port drivers, as the top's model
# was written, so that the clocks count from their pins and the differences are the
# model's own.
set constraints $out/undriven_func_$corner.sdc
if {$session ne ""} { undriven_constraints $handoff/$top/${top}_func.sdc $constraints }

# flat: the hand-off netlists of both levels with their parasitics
if {$session eq "flat"} {
  read_flat $corner $constraints
  if {$corner in $view_corners} { write_ports $out/ports_flat_$corner.tsv }
  if {$corner in $partition_corners} { write_boundary $out/boundary_flat_$corner.tsv $partitions }
  exit 0
}

# The top's model in a harness of its own ports, with every data port timed against
# every clock at no delay, and the outputs loaded as the constraints load them.
if {$session eq "top_view"} {
  set lib $handoff/$top/${top}_$corner.lib
  if {![file readable $lib]} { stop "missing Liberty $lib" }
  read_liberty $lib
  set netlist [open $handoff/$top/$top.v]
  set text [read $netlist]
  close $netlist
  if {![regexp "module $top \\((.*?)\\);(.*?)\n\\s*(?:wire|sg13g2_|RM_|$partition)" $text -> names declarations]} {
    stop "no module $top in $handoff/$top/$top.v"
  }
  set harness "module harness ([join [lmap name [split $names ,] { string trim $name }] {, }]);\n$declarations\n"
  append harness "  $top block ([join [lmap name [split $names ,] { set name [string trim $name]; string cat .$name ($name) }] {, }]);\nendmodule\n"
  set file [open $out/harness_$corner.v w]
  puts $file $harness
  close $file
  read_verilog $out/harness_$corner.v
  if {[catch {link_design harness} message] || !$message} { stop "the harness does not link: $message" }

  set source [open $constraints]
  foreach line [split [read $source] \n] {
    if {[regexp {^(create_clock|set_load) } $line]} { eval $line }
  }
  close $source
  set clocks [all_clocks]
  set clock_ports [get_ports [lmap clock $clocks { get_full_name [get_property $clock sources] }]]
  foreach port [get_ports *] {
    if {$port in $clock_ports} continue
    foreach clock $clocks {
      if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock -add_delay $port
      } else {
        set_output_delay 0 -clock $clock -add_delay $port
      }
    }
  }
  # With ideal clocks the timer would take the model's clock tree delay off the
  # capture edge, as if the ideal edge were at the registers inside.
  set_propagated_clock $clocks
  write_ports $out/ports_view_$corner.tsv
  exit 0
}

# the top with the partition's timing views, as sign-off times it
if {$session eq "partition_view"} {
  foreach lib [concat $corner_libs($corner) [list $handoff/$partition/${partition}_$corner.lib]] {
    if {![file readable $lib]} { stop "missing Liberty $lib" }
    read_liberty $lib
  }
  read_verilog $handoff/$top/$top.v
  if {[catch {link_design $top} message] || !$message} { stop "$top does not link: $message" }
  read_parasitics $handoff/$top/${top}_$corner.spef
  set ::clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  suppress_msg 1010
  set instances [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] { get_full_name $cell }]]
  write_boundary $out/boundary_view_$corner.tsv $instances
  exit 0
}

if {$session ne ""} { stop "unknown session $session" }

# every session, then the comparison
set sessions {}
foreach session_corner {slow typ fast} {
  if {$session_corner in $view_corners || $session_corner in $partition_corners} { lappend sessions flat $session_corner }
}
foreach session_corner $view_corners { lappend sessions top_view $session_corner }
foreach session_corner $partition_corners { lappend sessions partition_view $session_corner }
file delete {*}[glob -nocomplain $out/*.tsv]
foreach {name session_corner} $sessions {
  set ::env(SESSION) $name
  set ::env(CORNER) $session_corner
  if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads 2 -exit [info script] >@ stdout 2>@ stderr}]} {
    stop "the $name session at the $session_corner corner failed"
  }
}

proc read_table {file} {
  if {![file readable $file]} { stop "missing $file" }
  set input [open $file]
  set rows [dict create]
  foreach line [split [string trim [read $input]] \n] {
    set fields [split $line \t]
    dict set rows [lrange $fields 1 end-1] [lindex $fields end]
  }
  close $input
  return $rows
}

set report [open $out/view_compare.rpt w]
proc line {text} {
  puts $::report $text
  puts $text
}
set failures {}

# The model is optimistic where it asks less than flat timing: a smaller setup or hold
# figure, an earlier late arrival or a later early one.
line "The top's timing model against flat timing, func, on every port path (ns)."
line "Checks are data less clock delay plus the check, outputs the arrival after the clock edge at the pin."
line "Both read the hand-off constraints without port drivers."
line "Difference is view less flat. Optimism is how much less the view asks than flat timing."
foreach view_corner $view_corners {
  set view [read_table $out/ports_view_$view_corner.tsv]
  set flat [read_table $out/ports_flat_$view_corner.tsv]
  line "\ntop view, $view_corner corner"
  line [format "%-22s %-6s %-14s %9s %9s %9s %9s" port figure clock view flat difference optimism]
  set compared 0
  foreach key [lsort -dictionary [lsort -unique [concat [dict keys $view] [dict keys $flat]]]] {
    lassign $key port kind clock edge
    if {$kind eq "early" && ![dict exists $view $key] && [dict exists $view [list $port late $clock $edge]]} {
      # the model keeps one clock-to-output delay, the late one, for both checks
      dict set view $key [dict get $view [list $port late $clock $edge]]
    }
    if {![dict exists $view $key] || ![dict exists $flat $key]} {
      lappend failures "$view_corner: [join $key] [expr {[dict exists $view $key] ? "has no flat path" : "has no arc in the view"}]"
      continue
    }
    set view_value [dict get $view $key]
    set flat_value [dict get $flat $key]
    set difference [expr {$view_value - $flat_value}]
    set optimistic [expr {$kind eq "early" ? $difference : -$difference}]
    line [format "%-22s %-6s %-14s %9.3f %9.3f %+9.3f %+9.3f" $port $kind "$clock $edge" $view_value $flat_value $difference $optimistic]
    set name "$port $clock $edge"
    if {![info exists most($view_corner,$kind)] || $optimistic > [lindex $most($view_corner,$kind) 0]} {
      set most($view_corner,$kind) [list $optimistic $name]
    }
    if {![info exists least($view_corner,$kind)] || $optimistic < [lindex $least($view_corner,$kind) 0]} {
      set least($view_corner,$kind) [list $optimistic $name]
    }
    incr compared
  }
  if {!$compared} { lappend failures "$view_corner: no port path compared" }
}

line "\nThe top timed with the partition's views against flat timing, func, worst slack through"
line "each partition pin (ns). Difference is view less flat, so a positive one is optimistic."
foreach view_corner $partition_corners {
  set view [read_table $out/boundary_view_$view_corner.tsv]
  set flat [read_table $out/boundary_flat_$view_corner.tsv]
  line "\npartition views, $view_corner corner"
  line [format "%-34s %-6s %9s %9s %9s" pin check view flat difference]
  set compared 0
  foreach key [lsort -dictionary [lsort -unique [concat [dict keys $view] [dict keys $flat]]]] {
    # a pin that one netlist lacks, such as a supply pin of the view, counts as untimed
    set view_value [expr {[dict exists $view $key] ? [dict get $view $key] : "none"}]
    set flat_value [expr {[dict exists $flat $key] ? [dict get $flat $key] : "none"}]
    if {$view_value eq "none" && $flat_value eq "none"} continue
    if {![string is double -strict $view_value] || ![string is double -strict $flat_value]} {
      lappend failures "$view_corner: [join $key] is timed in one analysis only (view $view_value, flat $flat_value)"
      continue
    }
    set difference [expr {$view_value - $flat_value}]
    line [format "%-34s %-6s %9.3f %9.3f %+9.3f" {*}$key $view_value $flat_value $difference]
    set check [lindex $key 1]
    if {![info exists highest($view_corner,$check)] || $difference > [lindex $highest($view_corner,$check) 0]} {
      set highest($view_corner,$check) [list $difference [lindex $key 0]]
    }
    if {![info exists lowest($view_corner,$check)] || $difference < [lindex $lowest($view_corner,$check) 0]} {
      set lowest($view_corner,$check) [list $difference [lindex $key 0]]
    }
    incr compared
  }
  if {!$compared} { lappend failures "$view_corner: no partition pin compared" }
}

line "\nsummary"
foreach view_corner $view_corners {
  foreach kind {setup hold late early} {
    if {![info exists most($view_corner,$kind)]} continue
    line [format "top view %-4s %-5s  optimism from %+.3f ns (%s) to %+.3f ns (%s)" $view_corner $kind \
      {*}$least($view_corner,$kind) {*}$most($view_corner,$kind)]
  }
}
foreach key [lsort [array names highest]] {
  lassign [split $key ,] view_corner check
  line [format "partition views %-4s %-5s  view less flat from %+.3f ns (%s) to %+.3f ns (%s)" $view_corner $check \
    {*}$lowest($key) {*}$highest($key)]
}
close $report
puts "report: $out/view_compare.rpt"
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] { puts "  $failure" }
  stop "[llength $failures] paths compared in one analysis only"
}
puts "VIEW COMPARE PASS: every port path and partition pin compared"
exit 0
