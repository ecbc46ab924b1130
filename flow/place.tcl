source flow/open.tcl
set_dont_use $::env(DONT_USE)

# cells that the level fixes before placement
if {[file exists flow/$::env(LEVEL)/place.tcl]} {
  source flow/$::env(LEVEL)/place.tcl
}

# A coarse placement without the ports gives the flop locations for the scan chains.
global_placement -skip_io -overflow 0.3 -density $::env(PLACE_DENSITY)
source flow/scan_chains.tcl
source flow/check_constraints.tcl

# The test ports are left free from here on, so that scan_en gets its buffers and repair sees the shift paths too.
unset_case_analysis [get_ports $::env(PLACE_FREE_PORTS)]

# port buffers, timing-driven placement, electrical repair
buffer_ports
global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# areas that the level kept free of logic for global placement, opened again for repair
if {[file exists flow/$::env(LEVEL)/place_release.tcl]} {
  source flow/$::env(LEVEL)/place_release.tcl
}
repair_design

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# every supply pin on its net, and each net in one piece
global_connect
check_power_grid -net VDD -error_file $::env(OUT)/reports/grid_VDD.rpt
check_power_grid -net VSS -error_file $::env(OUT)/reports/grid_VSS.rpt

# reports in functional mode, with the test ports free for repair (PLACE_FREE_PORTS, and PLACE_RELEASED_PORTS, which a
# level's place_release.tcl frees) held at 0 again
set held_ports $::env(PLACE_FREE_PORTS)
if {[info exists ::env(PLACE_RELEASED_PORTS)]} {
  lappend held_ports {*}$::env(PLACE_RELEASED_PORTS)
}
set_case_analysis 0 [get_ports $held_ports]
set reports $::env(OUT)/reports
report_design_area
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/place_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold_fast.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

write_db $::env(OUT)/place.odb
