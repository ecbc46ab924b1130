# Detailed route of the top on the guides that grt.tcl saved, then antennas and fill.
source flow/open.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

set reports $::env(OUT)/reports
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1
check_antennas -report_file $reports/route_antenna.rpt

# fill every row, the supplies joined
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(OUT)/route.odb
