# Global route of the top as a stage of its own, so that its timing and congestion are judged, and repaired, before
# detailed routing starts from the saved guides.
source flow/open.tcl
set_dont_use $::env(DONT_USE)

# constraints with the tree built, functional mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# the cells before repair and their masters: those that repair leaves as they are keep their places
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}

# layers
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route stops with an error on overflow, so that detailed routing never starts on a congested guide.
set reports $::env(OUT)/reports
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Slew and capacitance, then hold, repaired on the global routes' parasitics. Setup is left to the eco stage on the
# extracted routes: here every move of repair_timing reroutes its nets globally, and in grt_13 its first pass had not
# ended after 34 min (setup -88.5 ps on 131 endpoints after repair_design). The new and resized cells are legalized
# with every other cell locked, and the whole block is routed globally once more: an incremental reroute after repair
# stopped with GRT-0228 in the partition.
repair_design
# Long-wire buffers that repair_design leaves over a partition are more than the legalizer's usual 100 rows from
# any row (DPL-0036 inside repair_timing in grt_12), so they are legalized here with room to reach the channels.
detailed_placement -max_displacement {1000 600}
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent $::env(ROUTE_HOLD_BUFFER_PERCENT) \
  -max_utilization $::env(ROUTE_MAX_UTILIZATION)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists before($name)] &&
      $before($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# With no site within reach of a new cell among the kept ones (DPL-0036), the legalizer runs again with the kept cells
# still locked and a wider reach, since the clock tree stays where it was built.
if {[catch {detailed_placement} message]} {
  puts "grt: $message; legalized again with a reach of 1000 by 600 sites"
  detailed_placement -max_displacement {1000 600}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "repair at global route: [expr {[llength [$block getInsts]] - [array size before]}] cells added,\
  [llength $locked] locked while the rest were legalized"
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion_repaired.rpt -verbose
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
