set check_name "VIEW COMPARE"
source [file join [file dirname [info script]] handoff_flat.tcl]

set session [setting SESSION ""]
set corner [setting CORNER ""]
set out [setting OUT $handoff/compare]
# the top's model at every corner, the partition's views at slow and fast, or none
set view_corners [lsearch -all -inline -not [setting VIEW_CORNERS {slow typ fast}] none]
set partition_corners [lsearch -all -inline -not [setting PARTITION_CORNERS {slow fast}] none]
file mkdir $out

source [file join [file dirname [info script]] port_figures.tcl]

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
set mode [setting MODE func]
set constraints $out/undriven_${mode}_$corner.sdc
if {$session ne ""} { undriven_constraints $handoff/$top/${top}_$mode.sdc $constraints }

# flat: the hand-off netlists of both levels with their parasitics
if {$session eq "flat"} {
  read_flat $corner $constraints
  if {$mode eq "func" && $corner in $view_corners} { write_ports $out/ports_flat_$corner.tsv }
  if {$corner in $partition_corners} { write_boundary $out/boundary_flat_${mode}_$corner.tsv $partitions }
  exit 0
}

# The top's late and early models in a harness of its own ports, the late one for the
# latest changes and the setup checks, the early one for the rest, with every data
# port timed against every clock at no delay, and the outputs loaded as the
# constraints load them.
if {$session eq "top_view"} {
  # the kit's cells, for the driving cells of the pin statement's pass below
  read_liberty [lindex $corner_libs($corner) 0]
  foreach {side kind} {-max late -min early} {
    set lib $handoff/$top/${top}_${corner}_$kind.lib
    if {![file readable $lib]} { stop "missing Liberty $lib" }
    read_liberty $side $lib
  }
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

  # The ADC lanes' checks as the chip top reads them with the pins driven as the
  # constraints drive them, which the pin statement also assumes, so that each table is
  # read at the transitions that the driving cells give at the model's pins.
  set source [open $handoff/$top/${top}_func.sdc]
  foreach line [split [read $source] \n] {
    if {[regexp {^set_driving_cell } $line] && [catch {eval $line} message]} { stop "$line: $message" }
  }
  close $source
  set table [open $out/lanes_view_$corner.tsv w]
  foreach port [lsort -dictionary [lmap port [get_ports {adc_x[*] adc_y[*]}] { get_full_name $port }]] {
    foreach {side check} {max setup min hold} {
      set margin ""
      foreach end [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 10 -endpoint_path_count 1] {
        if {![$end is_check] || [get_name [$end target_clk]] ne "adc_clk"} continue
        set value [ns [$end margin]]
        if {$margin eq "" || $value > $margin} { set margin $value }
      }
      if {$margin eq ""} { stop "no $check check of $port against adc_clk" }
      puts $table [join [list lane $port $check [format %.5f $margin]] \t]
    }
  }
  close $table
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
  write_boundary $out/boundary_view_${mode}_$corner.tsv $instances
  exit 0
}

if {$session ne ""} { stop "unknown session $session" }

# every session, a few at a time, then the comparison
set modes [setting MODES {func shift}]
set sessions {}
foreach session_corner {slow typ fast} {
  foreach session_mode $modes {
    if {($session_mode eq "func" && $session_corner in $view_corners) || $session_corner in $partition_corners} {
      lappend sessions flat $session_mode $session_corner
    }
  }
}
foreach session_corner $view_corners { lappend sessions top_view func $session_corner }
foreach session_corner $partition_corners {
  foreach session_mode $modes { lappend sessions partition_view $session_mode $session_corner }
}
file delete {*}[glob -nocomplain $out/*.tsv]

proc session_output {channel label} {
  if {[gets $channel line] >= 0} {
    puts "$label: $line"
    return
  }
  if {![eof $channel]} return
  fconfigure $channel -blocking 1
  if {[catch {close $channel}]} { lappend ::session_failures $label }
  set ::session_done $label
}
set ::session_failures {}
set jobs [setting JOBS 4]
set running 0
while {[llength $sessions] || $running} {
  while {$running < $jobs && [llength $sessions]} {
    set sessions [lassign $sessions name session_mode session_corner]
    set command [list env SESSION=$name MODE=$session_mode CORNER=$session_corner \
      [info nameofexecutable] -no_init -no_splash -threads 2 -exit [info script] 2>@1]
    set channel [open |$command r]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list session_output $channel "$name $session_mode $session_corner"]
    incr running
  }
  vwait ::session_done
  incr running -1
}
if {[llength $::session_failures]} {
  stop "sessions failed: [join $::session_failures {, }]"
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
set bounds {}

# bounds
# No model may ask less than flat timing by more than the tolerance, and the top's
# model may ask no more than its pessimism limits, tighter on the ADC lanes.
set tolerance 0.010
set top_pessimism 0.100
set lane_pessimism 0.050
proc lane {port} { regexp {^adc_[xy]\[\d+\]$} $port }

# The model is optimistic where it asks less than flat timing: a smaller setup or hold
# figure, an earlier late arrival or a later early one.
line "The top's timing models against flat timing, func, on every port path (ns)."
line "Checks are data less clock delay plus the check, outputs the arrival after the clock edge at the pin."
line "Both read the hand-off constraints without port drivers. Late changes and setup come from the late"
line "model, early changes and hold from the early one."
line "Difference is view less flat. Optimism is how much less the view asks than flat timing."
line [format "Bounds: optimism at most %.3f ns, pessimism at most %.3f ns (%.3f ns on the ADC lanes)." \
  $tolerance $top_pessimism $lane_pessimism]
foreach view_corner $view_corners {
  set view [read_table $out/ports_view_$view_corner.tsv]
  set flat [read_table $out/ports_flat_$view_corner.tsv]
  line "\ntop view, $view_corner corner"
  line [format "%-22s %-6s %-14s %9s %9s %9s %9s" port figure clock view flat difference optimism]
  set compared 0
  foreach key [lsort -dictionary [lsort -unique [concat [dict keys $view] [dict keys $flat]]]] {
    lassign $key port kind clock edge
    if {![dict exists $view $key] || ![dict exists $flat $key]} {
      lappend failures "$view_corner: [join $key] [expr {[dict exists $view $key] ? "has no flat path" : "has no arc in the view"}]"
      continue
    }
    set view_value [dict get $view $key]
    set flat_value [dict get $flat $key]
    set difference [expr {$view_value - $flat_value}]
    set optimistic [expr {$kind eq "early" ? $difference : -$difference}]
    set limit [expr {[lane $port] ? $lane_pessimism : $top_pessimism}]
    set mark ""
    if {$optimistic > $tolerance} {
      set mark " optimistic"
      lappend failures [format "%s: %s %s optimistic by %.3f ns" $view_corner $port "$kind $clock $edge" $optimistic]
    } elseif {-$optimistic > $limit} {
      set mark " pessimistic"
      lappend failures [format "%s: %s %s pessimistic by %.3f ns" $view_corner $port "$kind $clock $edge" [expr {-$optimistic}]]
    }
    line [format "%-22s %-6s %-14s %9.3f %9.3f %+9.3f %+9.3f%s" $port $kind "$clock $edge" $view_value $flat_value $difference $optimistic $mark]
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

# The ADC lanes' checks in the models with the pins driven as the constraints drive
# them, plus the clock uncertainty of the constraints, against the setup and hold time
# at the pins that the pin statement gives from the same routed design
# (scripts/adc_capture.tcl), at the corners that it covers.
set statement_corners [lsearch -all -inline -not [setting STATEMENT_CORNERS {slow fast}] none]
proc uncertainty {sdc clock side} {
  set source [open $sdc]
  set text [read $source]
  close $source
  foreach line [split $text \n] {
    if {[regexp "^set_clock_uncertainty -$side (\\S+) .*\\m$clock\\M" $line -> value]} { return $value }
  }
  return 0.0
}
foreach statement_corner $statement_corners {
  if {$statement_corner ni $view_corners} {
    lappend failures "$statement_corner: no model compared at a corner of the pin statement"
    continue
  }
  set file [setting TABLES $handoff/tables]/adc_capture_func_$statement_corner.tsv
  if {![file readable $file]} { lappend failures "$statement_corner: missing pin statement $file"; continue }
  set view [read_table $out/lanes_view_$statement_corner.tsv]
  set setup_margin [uncertainty $out/undriven_func_$statement_corner.sdc adc_clk setup]
  set hold_margin [uncertainty $out/undriven_func_$statement_corner.sdc adc_clk hold]
  line "\nADC lanes against the pin statement, $statement_corner corner (ns), checks with the clock uncertainty"
  line [format "%-12s %-6s %9s %9s %9s" lane check model statement optimism]
  set source [open $file]
  set lanes 0
  foreach row [split [string trim [read $source]] \n] {
    set fields [split $row \t]
    if {[lindex $fields 0] ne "lane"} continue
    lassign $fields - port - - - - setup_time hold_time
    foreach {check statement margin} [list setup $setup_time $setup_margin hold $hold_time $hold_margin] {
      set key [list $port $check]
      if {![dict exists $view $key]} {
        lappend failures "$statement_corner: $port has no $check arc against adc_clk rise"
        continue
      }
      set model [expr {[dict get $view $key] + $margin}]
      set optimistic [expr {$statement - $model}]
      set mark ""
      if {$optimistic > $tolerance || -$optimistic > $lane_pessimism} {
        set mark [expr {$optimistic > 0 ? " optimistic" : " pessimistic"}]
        lappend failures [format "%s: %s %s %.3f ns against the pin statement's %.3f ns" $statement_corner $port $check $model $statement]
      }
      line [format "%-12s %-6s %9.3f %9.3f %+9.3f%s" $port $check $model $statement $optimistic $mark]
      if {![info exists statement_most($statement_corner)] || $optimistic > [lindex $statement_most($statement_corner) 0]} {
        set statement_most($statement_corner) [list $optimistic "$port $check"]
      }
      if {![info exists statement_least($statement_corner)] || $optimistic < [lindex $statement_least($statement_corner) 0]} {
        set statement_least($statement_corner) [list $optimistic "$port $check"]
      }
    }
    incr lanes
  }
  close $source
  if {$lanes != 24} { lappend failures "$statement_corner: $lanes lanes in the pin statement, not 24" }
}

# The partition's views must read no better than flat timing for setup at the slow
# corner and hold at the fast one, on every pin in every mode. The other two are given
# for the record.
line "\nThe top timed with the partition's views against flat timing, worst slack through"
line "each partition pin (ns). Difference is view less flat, so a positive one is optimistic."
line [format "Bound: setup at the slow corner and hold at the fast one at most %+.3f ns." $tolerance]
foreach view_corner $partition_corners {
  foreach view_mode $modes {
    set view [read_table $out/boundary_view_${view_mode}_$view_corner.tsv]
    set flat [read_table $out/boundary_flat_${view_mode}_$view_corner.tsv]
    line "\npartition views, $view_mode mode, $view_corner corner"
    line [format "%-34s %-6s %9s %9s %9s" pin check view flat difference]
    set compared 0
    foreach key [lsort -dictionary [lsort -unique [concat [dict keys $view] [dict keys $flat]]]] {
      # a pin that one netlist lacks, such as a supply pin of the view, counts as untimed
      set view_value [expr {[dict exists $view $key] ? [dict get $view $key] : "none"}]
      set flat_value [expr {[dict exists $flat $key] ? [dict get $flat $key] : "none"}]
      if {$view_value eq "none" && $flat_value eq "none"} continue
      if {![string is double -strict $view_value] || ![string is double -strict $flat_value]} {
        lappend failures "$view_mode $view_corner: [join $key] is timed in one analysis only (view $view_value, flat $flat_value)"
        continue
      }
      set difference [expr {$view_value - $flat_value}]
      set check [lindex $key 1]
      set bounded [expr {($check eq "setup" && $view_corner eq "slow") || ($check eq "hold" && $view_corner eq "fast")}]
      set mark ""
      if {$bounded && $difference > $tolerance} {
        set mark " optimistic"
        lappend failures [format "%s %s: %s %s optimistic by %.3f ns" $view_mode $view_corner {*}$key $difference]
      }
      line [format "%-34s %-6s %9.3f %9.3f %+9.3f%s" {*}$key $view_value $flat_value $difference $mark]
      set group "$view_mode,$view_corner,$check"
      if {![info exists highest($group)] || $difference > [lindex $highest($group) 0]} {
        set highest($group) [list $difference [lindex $key 0] $view_value $flat_value]
      }
      if {![info exists lowest($group)] || $difference < [lindex $lowest($group) 0]} {
        set lowest($group) [list $difference [lindex $key 0]]
      }
      if {![info exists least_flat($group)] || $flat_value < [lindex $least_flat($group) 0]} {
        set least_flat($group) [list $flat_value [lindex $key 0]]
      }
      incr compared
    }
    if {!$compared} { lappend failures "$view_mode $view_corner: no partition pin compared" }
  }
}

line "\nsummary"
foreach view_corner $view_corners {
  foreach kind {setup hold late early} {
    if {![info exists most($view_corner,$kind)]} continue
    line [format "top view %-4s %-5s  optimism from %+.3f ns (%s) to %+.3f ns (%s)" $view_corner $kind \
      {*}$least($view_corner,$kind) {*}$most($view_corner,$kind)]
  }
}
foreach statement_corner [lsort [array names statement_most]] {
  line [format "ADC lanes %-4s against the pin statement  optimism from %+.3f ns (%s) to %+.3f ns (%s)" $statement_corner \
    {*}$statement_least($statement_corner) {*}$statement_most($statement_corner)]
}
foreach key [lsort [array names highest]] {
  lassign [split $key ,] view_mode view_corner check
  line [format "partition views %-5s %-4s %-5s  view less flat from %+.3f ns (%s) to %+.3f ns (%s, view %.3f, flat %.3f), least flat slack %.3f ns (%s)" \
    $view_mode $view_corner $check {*}$lowest($key) {*}$highest($key) {*}$least_flat($key)]
}
close $report
puts "report: $out/view_compare.rpt"

# the same ranges as tables for the integration notes
set table [open $out/view_compare.rst w]
puts $table ".. generated by scripts/view_compare.tcl (make integration_compare) from the hand-off of [setting RUN {no named run}]\n"
proc rst_table {channel title header rows} {
  puts $channel ".. list-table:: $title\n   :header-rows: 1\n"
  foreach row [concat [list $header] $rows] {
    puts $channel "   * - [lindex $row 0]"
    foreach cell [lrange $row 1 end] { puts $channel "     - $cell" }
  }
  puts $channel ""
}
proc span {low high} {
  format "%+.3f (``%s``) to %+.3f (``%s``)" {*}$low {*}$high
}
set rows {}
foreach view_corner $view_corners {
  foreach kind {setup hold late early} {
    if {![info exists most($view_corner,$kind)]} continue
    lappend rows [list $view_corner $kind [span $least($view_corner,$kind) $most($view_corner,$kind)]]
  }
}
rst_table $table "The top's models against flat timing, optimism in ns (negative is pessimism)" {Corner Figure Range} $rows
set rows {}
foreach statement_corner [lsort [array names statement_most]] {
  lappend rows [list $statement_corner [span $statement_least($statement_corner) $statement_most($statement_corner)]]
}
rst_table $table "The models' ADC lane checks against the pin statement, optimism in ns" {Corner Range} $rows
set rows {}
foreach key [lsort [array names highest]] {
  lassign [split $key ,] view_mode view_corner check
  set bounded [expr {($check eq "setup" && $view_corner eq "slow") || ($check eq "hold" && $view_corner eq "fast")}]
  lappend rows [list $view_mode $view_corner $check [span $lowest($key) [lrange $highest($key) 0 1]] \
    [expr {$bounded ? [format "at most %+.3f" $tolerance] : "none"}] [format "%.3f (``%s``)" {*}$least_flat($key)]]
}
rst_table $table "The top timed with the partition's views against flat timing, slack through each pin, view less flat in ns" \
  {Mode Corner Check Range Bound "Least flat slack"} $rows
close $table
if {[llength $failures]} {
  foreach failure [lrange $failures 0 29] { puts "  $failure" }
  stop "[llength $failures] paths outside their bounds or compared in one analysis only"
}
puts "VIEW COMPARE PASS: every port path and partition pin compared and within its bounds"
exit 0
