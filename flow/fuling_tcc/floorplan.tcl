set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# macros by master, in name order
foreach master {tcc_part rx_phy fakeregfile_64x64 fakeram_256x64} {
  set found($master) {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists found($master)]} {
    lappend found($master) [$inst getName]
  }
}
foreach {master count} {tcc_part 4 rx_phy 1 fakeregfile_64x64 1 fakeram_256x64 4} {
  set found($master) [lsort -dictionary $found($master)]
  if {[llength $found($master)] != $count} {
    error "expected $count instances of $master, found [llength $found($master)]"
  }
}

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Halos end on row boundaries, so that no row is left half inside a keep-out with rails that no strap can reach.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
proc keep_out {name margin} {
  global block dbu core_bottom row_height
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  set below [expr {$bottom - ($core_bottom + floor(($bottom - $margin - $core_bottom) / $row_height + 1e-6) * $row_height)}]
  set above [expr {$core_bottom + ceil(($top + $margin - $core_bottom) / $row_height - 1e-6) * $row_height - $top}]
  set side [expr {round($margin * $dbu)}]
  odb::dbBox_create $inst $side [expr {round($below * $dbu)}] $side [expr {round($above * $dbu)}]
  $inst setPlacementStatus FIRM
  return [list [expr {$bottom - $below}] [expr {$top + $above}]]
}

# Partitions: a 2 x 2 array east of the west column, with plain channels between them. Each copy is mirrored so that
# its port corner (south-east in R0) faces the centre of the array.
lassign [size_of u_part0] part_width part_height
set column $::env(FLOOR_COLUMN)
set channel $::env(FLOOR_CHANNEL)
set west_x [expr {$column}]
set east_x [expr {$column + $part_width + $channel}]
set south_y [expr {$core_bottom + ($core_top - $core_bottom - 2 * $part_height - $channel) / 2}]
set north_y [expr {$south_y + $part_height + $channel}]
if {$east_x + $part_width > $core_right} {
  error "partitions end at [expr {$east_x + $part_width}], beyond the core at $core_right"
}
foreach {name x y orientation} [list u_part0 $west_x $north_y R0 u_part1 $east_x $north_y MY \
    u_part2 $west_x $south_y MX u_part3 $east_x $south_y R180] {
  if {[lsearch -exact $found(tcc_part) $name] < 0} {
    error "no partition instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
set channel_y [expr {$south_y + $part_height + $channel / 2.0}]
set channel_x [expr {$west_x + $part_width + $channel / 2.0}]

# The PHY is centred on the west edge at the mouth of the horizontal channel, with its pins facing east.
set phy [lindex $found(rx_phy) 0]
lassign [size_of $phy] phy_width phy_height
set phy_halo $::env(FLOOR_PHY_HALO)
set phy_y [expr {$channel_y - $phy_height / 2}]
place_macro -macro_name $phy -location [list $core_left $phy_y] -orientation R0
set phy_keepout_east [expr {$core_left + $phy_width + $phy_halo}]
lassign [keep_out $phy $phy_halo] phy_keepout_south phy_keepout_north

# The PHY halo is also a placement blockage, so that no cell lands there.
odb::dbBlockage_create $block [$core xMin] [expr {round($phy_keepout_south * $dbu)}] \
  [expr {round($phy_keepout_east * $dbu)}] [expr {round($phy_keepout_north * $dbu)}]

# Receive FIFO: just east of the PHY halo, centred on the channel, pins facing west. The capture registers take the
# strip between the halo and the FIFO.
set fifo [lindex $found(fakeregfile_64x64) 0]
lassign [size_of $fifo] fifo_width fifo_height
set capture_strip 6.0
place_macro -macro_name $fifo -orientation R0 \
  -location [list [expr {$phy_keepout_east + $capture_strip}] [expr {$channel_y - $fifo_height / 2}]]

# Intensity banks: buffer A (banks 0 and 1) north of the PHY and buffer B (banks 2 and 3) south of it, each pair an MY
# and an R0 bank whose pins face a channel between them.
lassign [size_of [lindex $found(fakeram_256x64) 0]] bank_width bank_height
set bank_channel $::env(FLOOR_BANK_CHANNEL)
set halo $::env(FLOOR_HALO)
set pair_width [expr {2 * $bank_width + $bank_channel}]
set pair_x [expr {$core_left + ($column - $core_left - $pair_width) / 2}]
set north_bank_y [expr {$phy_keepout_north + $halo}]
set south_bank_y [expr {$phy_keepout_south - $halo - $bank_height}]
foreach name $found(fakeram_256x64) y [list $north_bank_y $north_bank_y $south_bank_y $south_bank_y] \
    x [list $pair_x [expr {$pair_x + $bank_width + $bank_channel}] $pair_x [expr {$pair_x + $bank_width + $bank_channel}]] \
    orientation {MY R0 MY R0} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# halos, fixed macros
foreach name [concat $found(tcc_part) $found(fakeregfile_64x64) $found(fakeram_256x64)] {
  keep_out $name $halo
}

# Pins: APB, resets and test on the north edge above the column, clk on the north edge at the vertical channel, and
# the pixel port on the east edge at the end of the horizontal channel.
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
foreach side {NORTH CLOCK EAST} {
  set side_pins($side) {}
  foreach pattern $::env(FLOOR_PINS_$side) {
    set names [lsort -dictionary [lsearch -all -inline -glob $ports $pattern]]
    if {![llength $names]} {
      error "no port matches $pattern"
    }
    set_io_pin_constraint -group -order -pin_names $names
    lappend side_pins($side) {*}$names
  }
}
set_io_pin_constraint -pin_names $side_pins(NORTH) -region top:[expr {$core_left + 2}]-[expr {$column - 4}]
set_io_pin_constraint -pin_names $side_pins(CLOCK) -region top:[expr {$channel_x - 2}]-[expr {$channel_x + 2}]
set_io_pin_constraint -pin_names $side_pins(EAST) \
  -region right:[expr {$channel_y - $channel / 2.0 + 1}]-[expr {$channel_y + $channel / 2.0 - 1}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
