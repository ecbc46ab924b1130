# The array blockages of place.tcl are removed ahead of electrical repair: repeaters and the clock tree use the
# channel rows.
foreach blockage $::channel_blockages {
  odb::dbBlockage_destroy $blockage
}
puts "array blockages removed: [llength $::channel_blockages]"
set ::channel_blockages {}

# test_mode, buffered at its pin by flow/fuling_tcc/place.tcl, is left free of its case analysis for repair_design,
# which then buffers the net across the die.
unset_case_analysis [get_ports $::env(PLACE_RELEASED_PORTS)]
estimate_parasitics -placement
