# Global route of the top as a stage of its own, so that its timing and congestion are judged, and repaired, before
# detailed routing starts from the saved guides.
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

# Global route stops with an error on overflow, so that detailed routing never starts on a congested guide.
set reports $::env(OUT)/reports
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/route_global_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -digits 1 > $reports/route_global_hold_fast.rpt
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min_max -group_path_count 1 -format end -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_global_electrical.rpt

write_db $::env(OUT)/grt.odb
