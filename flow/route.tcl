source flow/open.tcl
set_dont_use $::env(DONT_USE)

# constraints with the tree built, functional mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# layers
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route stops with an error on overflow, so that detailed routing never starts on a congested guide. Timing
# is repaired in the tree stage with a margin rather than here: the incremental reroute after repair stopped with
# GRT-0228 on an edge whose usage had wrapped below zero.
set reports $::env(OUT)/reports
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/route_global_setup_slow.rpt
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min_max -group_path_count 1 -format end -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# detailed route, then antennas
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1
check_antennas -report_file $reports/route_antenna.rpt

# fill every row, the supplies joined
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(OUT)/route.odb
