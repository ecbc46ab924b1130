source flow/open.tcl

# Every name in the constraints must match an object of the design.
with_output_to_variable messages { read_sdc $::env(SDC_FUNC) }
puts -nonewline $messages
if {[string match "*not found*" $messages]} {
  error "a constraint matches nothing"
}
set_dont_use $::env(DONT_USE)

# A coarse placement without the ports gives the flop locations for the scan chains.
global_placement -skip_io -overflow 0.3 -density $::env(PLACE_DENSITY)
source flow/scan_chains.tcl

# The partition's constraints must cover every endpoint once the chains exist.
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
if {$unconstrained ne ""} {
  puts $unconstrained
  error "unconstrained endpoints"
}

# port buffers, timing-driven placement, electrical repair
buffer_ports
global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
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

# reports
set reports $::env(OUT)/reports
report_design_area
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/place_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold_fast.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

write_db $::env(OUT)/place.odb
