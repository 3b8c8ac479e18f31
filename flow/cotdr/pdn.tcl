source [file dirname [info script]]/../common.tcl

load_checkpoint $build/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Upright TopMetal1 straps cover the whole die and are the block's supply pins. The
# block draws nothing on TopMetal2, which carries the chip grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# partitions
# Their horizontal Metal5 straps are their supply pins, joined to the TopMetal1 straps
# that cross them.
define_pdn_grid -name partitions -macro -cells tone_channel -grid_over_boundary \
  -halo [list $partition_strap_halo $partition_strap_halo $partition_strap_halo $partition_strap_halo]
add_pdn_connect -grid partitions -layers {Metal5 TopMetal1}

# plan srams
set sram_cells [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : [continue]}
}]]
define_pdn_grid -name sram -macro -cells $sram_cells -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

save_checkpoint $build/3_pdn.odb
