# One half of make check-repeat-place: the level's first global placement (as flow/place.tcl runs it, with the cells
# that the level fixes first) from REPEAT_DB, then every instance's name and location, sorted, to REPEAT_LOCATIONS.
source flow/open.tcl
set_dont_use $::env(DONT_USE)
if {[file exists flow/$::env(LEVEL)/place.tcl]} {
  source flow/$::env(LEVEL)/place.tcl
}
global_placement -skip_io -overflow 0.3 -density $::env(PLACE_DENSITY)
set lines {}
foreach inst [$block getInsts] {
  lappend lines "[$inst getName] [$inst getLocation]"
}
set file [open $::env(REPEAT_LOCATIONS) w]
puts $file [join [lsort $lines] \n]
close $file
puts "REPEAT [llength $lines] instances"
