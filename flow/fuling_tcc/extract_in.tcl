# Extraction of a stage's input database (STAGE_IN) to EXTRACT_SPEF, in a session of its own that writes no database:
# the extraction drops the detailed router's patches from the database that it reads (flow/finish.tcl writes its
# files ahead of it for that reason). A round that keeps the routed wires and writes its database after extracting
# lost them: sign-off of finish_12 failed routing (corner spacing on M2 to M5, 4,032 markers) and lvs (8 wires of the
# database missing from the GDS), signoff_13. The round then reads this SPEF into a session of its own.
source flow/open.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set extract_spef $::env(EXTRACT_SPEF)
set extract_corners {slow fast}
source flow/extract.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
