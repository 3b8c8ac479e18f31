source [file dirname [info script]]/../common.tcl

read_views
read_verilog $build/1_synth.v
link_design $top
read_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# Two partitions side by side in each half, with the spine between the northern pair
# and the plain channel between the southern pair, and the band between the halves.
# The east strip takes what the spine and its halos add over the channel.
set partitions [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "tone_channel" ? [$inst getName] : [continue]}
}]]
set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]

# Offsets across are whole tracks, so that the mirrored partitions' pins stay on the
# 0.48 um track grid, and offsets up are whole rows, so that the rows of the top meet
# the partitions' edges.
proc on_grid {value pitch} {
  expr {round(ceil($value / $pitch - 1e-6) * $pitch * 1000) / 1000.0}
}
set halo_x [on_grid $partition_halo 0.48]
set halo_y [on_grid $partition_halo 3.78]
set spine_width [on_grid $spine_width 0.48]
set band_height [on_grid $band_height 3.78]
# the plain channel may not exceed its width, so it is rounded down
set channel_width [expr {round(floor($channel_width / 0.48 + 1e-6) * 0.48 * 1000) / 1000.0}]
set spine_left [expr {$partition_width + $halo_x}]
set die_width [expr {2 * $spine_left + $spine_width}]
set band_bottom [expr {$partition_height + $halo_y}]
set die_height [expr {2 * $band_bottom + $band_height}]
set strip_left [expr {2 * $partition_width + $channel_width}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

set report [open $build/floorplan.rpt w]
puts $report [format "partition       %8.2f x %8.2f um" $partition_width $partition_height]
puts $report [format "die             %8.2f x %8.2f um" $die_width $die_height]
puts $report [format "band            %8.2f um from y %.2f" $band_height $band_bottom]
puts $report [format "spine           %8.2f um from x %.2f" $spine_width $spine_left]
puts $report [format "east strip      %8.2f um from x %.2f" [expr {$die_width - $strip_left}] $strip_left]
close $report

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# partitions
# u_tone0 to u_tone3 go NW, NE, SW and SE. The mirrored copies keep every pin group on
# the band-facing edge beside the spine.
set north_bottom [expr {$band_bottom + $band_height + $halo_y}]
set places [list \
  [list 0.0 $north_bottom R0] \
  [list [expr {$spine_left + $spine_width + $halo_x}] $north_bottom MY] \
  [list 0.0 0.0 MX] \
  [list [expr {$partition_width + $channel_width}] 0.0 R180]]
foreach name $partitions place $places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# plan srams
# One along the band's north edge in each arm, pins down towards the band's logic, and
# clear of the partitions' pin groups beside the spine.
set pin_xs {}
foreach name $partitions {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend pin_xs [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
  }
}
set pins_left [tcl::mathfunc::min {*}$pin_xs]
set pins_right [tcl::mathfunc::max {*}$pin_xs]
set srams [lsort [lmap inst [$block getInsts] {
  expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set band_top [expr {$band_bottom + $band_height}]
set index 0
foreach name $srams {
  set master [[$block findInst $name] getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {$index == 0} {
    set x [on_grid [expr {$pins_left - $sram_inset - $width}] 0.48]
  } else {
    set x [on_grid [expr {$pins_right + $sram_inset}] 0.48]
  }
  place_macro -macro_name $name -location [list $x [expr {$band_top - $height}]] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
block_halos $halo_x $halo_y

# rows at the partitions' edges and the die's
# cut_rows leaves whole rows under a partition's halo where an SRAM's halo meets it,
# and their rails then touch the partition's obstruction. Rows on the die's top and
# bottom edges put rails and their via stacks on the edge, over the pins there. Both
# kinds are removed, and a row that is only partly under a halo is cut back.
set die_top [expr {[[$block getDieArea] yMax]}]
set halo_boxes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tone_channel"} continue
  set box [$inst getBBox]
  list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {[$box yMin] == 0 || [$box yMax] == $die_top} {
    odb::dbRow_destroy $row
    continue
  }
  foreach halo $halo_boxes {
    lassign $halo hx0 hy0 hx1 hy1
    if {[$box yMin] >= $hy1 || [$box yMax] <= $hy0 || $x0 >= $hx1 || $x1 <= $hx0} continue
    if {$x0 >= $hx0} { set x0 $hx1 }
    if {$x1 <= $hx1} { set x1 $hx0 }
  }
  if {$x0 == [$box xMin] && $x1 == [$box xMax]} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  set start [expr {[$box xMin] + int(ceil(double($x0 - [$box xMin]) / $site_width)) * $site_width}]
  set sites [expr {($x1 - $start) / $site_width}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $site_width
  }
}

# plain channel
# No cell stands between the southern partitions.
create_blockage -region [list $partition_width 0 [expr {$partition_width + $channel_width}] $partition_height]

# pin group escapes
# The partitions' pins leave their band-facing edges on Metal3 within a few tracks
# of each other, so the band's rows in front of each pin group are held to a lower
# cell density to leave the escapes room.
foreach name $partitions {
  set inst [$block findInst $name]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set left [expr {double([tcl::mathfunc::min {*}$xs]) / $dbu - $pin_escape_margin}]
  set right [expr {double([tcl::mathfunc::max {*}$xs]) / $dbu + $pin_escape_margin}]
  set edge [expr {double([tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$edge > $band_bottom} {
    set region [list $left [expr {$band_top - $pin_escape_depth}] $right $band_top]
  } else {
    set region [list $left $band_bottom $right [expr {$band_bottom + $pin_escape_depth}]]
  }
  create_blockage -region $region -max_density $pin_escape_density
}

source [file dirname [info script]]/pins.tcl

save_checkpoint $build/2_floorplan.odb
