source flow/open.tcl

initialize_floorplan -die_area $::env(FLOOR_DIE) -core_area $::env(FLOOR_CORE) -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# one tie cell for each tied pin
repair_tie_fanout [lindex [get_lib_pins */[join $::env(TIE_LOW) /]] 0]
repair_tie_fanout [lindex [get_lib_pins */[join $::env(TIE_HIGH) /]] 0]

# macros and pins
source flow/$::env(LEVEL)/floorplan.tcl

# Rows are cut at the halo around each macro, so the halo is a keep-out for every cell.
set halo $::env(FLOOR_HALO)
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# starting utilization, kept in the database for the checks
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
odb::dbDoubleProperty_create $block starting_utilization $utilization
puts [format "starting utilization %.1f%%" $utilization]

write_db $::env(OUT)/floorplan.odb
