# The routed repair's legalization (flow/cotdr/eco.tcl, legalize) on the partition's
# placed database. One cell is put onto its neighbour in the row before the cells are
# recorded, so that both count as left alone and are held in place; legalize must
# report the failed checks (FLW-0559), legalize again and end with the placement
# checks passing. Usage: ECO_SCRIPT=file CHECKPOINT=file.odb openroad -exit legalize.tcl

# the procedures hold_unchanged and legalize of the script under test
set file [open $::env(ECO_SCRIPT)]
set lines [split [read $file] \n]
close $file
foreach name {hold_unchanged legalize} {
  set start [lsearch -glob $lines "proc $name *"]
  if {$start < 0} { error "no procedure $name in $::env(ECO_SCRIPT)" }
  set body ""
  foreach line [lrange $lines $start end] {
    append body $line \n
    if {[info complete $body]} break
  }
  eval $body
}

read_db $::env(CHECKPOINT)
set detail_place_args {}
set block [ord::get_db_block]

# a placed cell and the next one to its right in the same row
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" ||
      [[$inst getMaster] getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  dict lappend row_cells $y [list $x $inst]
}
set moved ""
dict for {y cells} $row_cells {
  set cells [lsort -integer -index 0 $cells]
  if {[llength $cells] < 2} continue
  set moved [lindex $cells 1 1]
  set target [lindex $cells 0 1]
  break
}
if {$moved eq ""} { error "no row with two placed cells" }
$moved setLocation {*}[$target getLocation]
$moved setOrient [$target getOrient]
puts "[$moved getName] put onto [$target getName]"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
legalize $before
if {[$moved getLocation] eq [$target getLocation]} { error "the cell put onto its neighbour was not moved" }
check_placement -verbose
puts "legalize ended with the placement checks passing"
