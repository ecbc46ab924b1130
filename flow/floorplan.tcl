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

# Starting utilization, kept in the database for the checks. At a level with partitions it counts the level's own
# cells and macros over the core outside the box that holds the partitions and the channels between them.
set used 0.0
set array {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $::env(PARTITIONS)} {
    set box [$inst getBBox]
    set array [expr {[llength $array] ? [list [expr {min([lindex $array 0], [$box xMin])}] \
      [expr {min([lindex $array 1], [$box yMin])}] [expr {max([lindex $array 2], [$box xMax])}] \
      [expr {max([lindex $array 3], [$box yMax])}]] : [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set area [expr {[$core dx] * double([$core dy])}]
if {[llength $array]} {
  lassign $array x0 y0 x1 y1
  set area [expr {$area - double($x1 - $x0) * ($y1 - $y0)}]
}
set utilization [expr {100.0 * $used / $area}]
odb::dbDoubleProperty_create $block starting_utilization $utilization
puts [format "starting utilization %.1f%%" $utilization]

write_db $::env(OUT)/floorplan.odb
