source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# one corner a session, or the fast view takes the slow clock-to-output
set corner $::env(PART_CORNER)
foreach lib $::env(PART_LIBS) {
  read_liberty $lib
}
read_db $::env(PART_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The clock is created alone, with no driving cell: write_timing_model would add a driver's delay to every arc. It is
# propagated once the database has a clock tree, so that the arcs carry the partition's insertion delay.
create_clock -name clk -period 1000 [get_ports clk]
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
if {[llength [$clock_net getITerms]] < 100} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set out $::env(PART_VIEWS)
write_timing_model -library_name tcc_part_$corner $out/tcc_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/tcc_part.lef
}
