# The array blockages of place.tcl are removed ahead of electrical repair: repeaters and the clock tree use the
# channel rows.
foreach blockage $::channel_blockages {
  odb::dbBlockage_destroy $blockage
}
puts "array blockages removed: [llength $::channel_blockages]"
set ::channel_blockages {}
