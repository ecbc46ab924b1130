set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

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
  global block dbu
  set master [[$block findInst $name] getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc edges_of {name} {
  global block dbu
  set box [[$block findInst $name] getBBox]
  return [lmap side {xMin yMin xMax yMax} {expr {[$box $side] / double($dbu)}}]
}

# the nearest row boundary below (floor) or above (ceil) a height
proc row_edge {y rounding} {
  global core_bottom row_height
  set rows [expr {($y - $core_bottom) / $row_height}]
  set rows [expr {$rounding eq "floor" ? floor($rows + 1e-6) : ceil($rows - 1e-6)}]
  return [expr {$core_bottom + $rows * $row_height}]
}

# Halos end on row boundaries, so that no row is left half inside a keep-out with rails that no strap can reach.
proc keep_out {name margin} {
  global block dbu
  lassign [edges_of $name] left bottom right top
  set below [expr {round(($bottom - [row_edge [expr {$bottom - $margin}] floor]) * $dbu)}]
  set above [expr {round(([row_edge [expr {$top + $margin}] ceil] - $top) * $dbu)}]
  set side [expr {round($margin * $dbu)}]
  set inst [$block findInst $name]
  odb::dbBox_create $inst $side $below $side $above
  $inst setPlacementStatus FIRM
}

# Partitions: a 2 x 2 array east of the west column, with plain channels between them. Each copy is mirrored so that
# its port corner (south-east in R0) faces the centre of the array.
lassign [size_of u_part0] part_width part_height
set column $::env(FLOOR_COLUMN)
set channel $::env(FLOOR_CHANNEL)
set west_x $column
set east_x [expr {$column + $part_width + $channel}]
set south_y [expr {$core_bottom + ($core_top - $core_bottom - 2 * $part_height - $channel) / 2}]
set north_y [expr {$south_y + $part_height + $channel}]
if {$east_x + $part_width > $core_right} {
  error "partitions end at [expr {$east_x + $part_width}], beyond the core at $core_right"
}
foreach {name x y orientation} [list u_part0 $west_x $north_y R0 u_part1 $east_x $north_y MY \
    u_part2 $west_x $south_y MX u_part3 $east_x $south_y R180] {
  if {$name ni $found(tcc_part)} {
    error "no partition instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
set channel_y [expr {$south_y + $part_height + $channel / 2.0}]
set channel_x [expr {$west_x + $part_width + $channel / 2.0}]

# The PHY is centred on the west edge at the mouth of the horizontal channel, with its pins facing east.
set phy [lindex $found(rx_phy) 0]
lassign [size_of $phy] phy_width phy_height
place_macro -macro_name $phy -location [list $core_left [expr {$channel_y - $phy_height / 2}]] -orientation R0
[$block findInst $phy] setPlacementStatus FIRM

# The PHY keep-out is a placement blockage with no rows, rather than an instance halo: pdngen would clear its core
# grid over a halo and leave the rails beside it with no strap.
set phy_halo $::env(FLOOR_PHY_HALO)
lassign [edges_of $phy] phy_left phy_bottom phy_right phy_top
set keepout_east [expr {$phy_right + $phy_halo}]
set keepout_south [row_edge [expr {$phy_bottom - $phy_halo}] floor]
set keepout_north [row_edge [expr {$phy_top + $phy_halo}] ceil]
odb::dbBlockage_create $block [$core xMin] [expr {round($keepout_south * $dbu)}] \
  [expr {round($keepout_east * $dbu)}] [expr {round($keepout_north * $dbu)}]
set keepout_east_dbu [expr {round($keepout_east * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$middle < $keepout_south || $middle > $keepout_north || [$box xMin] >= $keepout_east_dbu} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set start [expr {[$box xMin] + int(ceil(double($keepout_east_dbu - [$box xMin]) / $site_width)) * $site_width}]
  set sites [expr {([$box xMax] - $start) / $site_width}]
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $start [$box yMin] $orientation HORIZONTAL $sites $site_width
  }
}

# Receive FIFO: just east of the PHY keep-out, centred on the channel, pins facing west. The capture registers take
# the strip between the keep-out and the FIFO.
set fifo [lindex $found(fakeregfile_64x64) 0]
lassign [size_of $fifo] fifo_width fifo_height
set capture_strip 6.0
place_macro -macro_name $fifo -orientation R0 \
  -location [list [expr {$keepout_east + $capture_strip}] [expr {$channel_y - $fifo_height / 2}]]

# Intensity banks: buffer A (banks 0 and 1) north of the PHY and buffer B (banks 2 and 3) south of it, each pair an MY
# and an R0 bank whose pins face a channel between them.
lassign [size_of [lindex $found(fakeram_256x64) 0]] bank_width bank_height
set bank_channel $::env(FLOOR_BANK_CHANNEL)
set halo $::env(FLOOR_HALO)
set pair_width [expr {2 * $bank_width + $bank_channel}]
set west_bank_x [expr {$core_left + ($column - $core_left - $pair_width) / 2}]
set east_bank_x [expr {$west_bank_x + $bank_width + $bank_channel}]
set north_bank_y [expr {$keepout_north + $halo}]
set south_bank_y [expr {$keepout_south - $halo - $bank_height}]
foreach name $found(fakeram_256x64) x [list $west_bank_x $east_bank_x $west_bank_x $east_bank_x] \
    y [list $north_bank_y $north_bank_y $south_bank_y $south_bank_y] orientation {MY R0 MY R0} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# halos, fixed macros
foreach name [concat $found(tcc_part) $found(fakeregfile_64x64) $found(fakeram_256x64)] {
  keep_out $name $halo
}

# Pins: APB, resets and test on the north edge above the column, clk on the north edge at the vertical channel, and
# the pixel port on the east edge at the end of the horizontal channel.
set clock_pin $::env(FLOOR_CLOCK_PIN)
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ne $clock_pin} {
    lappend ports [$bterm getName]
  }
}
foreach side {NORTH EAST} {
  set side_pins($side) {}
  foreach pattern $::env(FLOOR_PINS_$side) {
    if {$pattern eq $clock_pin} {
      continue
    }
    set names [lsort -dictionary [lsearch -all -inline -glob $ports $pattern]]
    if {![llength $names]} {
      error "no port matches $pattern"
    }
    set_io_pin_constraint -group -order -pin_names $names
    lappend side_pins($side) {*}$names
  }
}
# Ports whose nets go straight to a partition pin (FLOOR_PINS_OVER_PARTITION, the scan inputs) stand on the north
# edge above that pin, so that their wire runs down on M7 across the partition to its port corner. Above the column,
# scan_in[3] ran 330 um down the column and along the horizontal channel to u_part0's south edge through ten
# repeaters, and missed its 400 ps budget in func mode by 185.9 ps (run fuling_tcc_eco_wire_3).
set over_pins {}
foreach pattern $::env(FLOOR_PINS_OVER_PARTITION) {
  set names [lsearch -all -inline -glob $side_pins(NORTH) $pattern]
  if {![llength $names]} {
    error "no north port matches $pattern"
  }
  lappend over_pins {*}$names
}
if {[llength $over_pins]} {
  set over_left 1e9
  set over_right -1e9
  foreach name $over_pins {
    set net [[$block findBTerm $name] getNet]
    set found_pin 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] in $found(tcc_part)} {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
          error "no place for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set over_left [expr {min($over_left, $x / double($dbu))}]
        set over_right [expr {max($over_right, $x / double($dbu))}]
        set found_pin 1
      }
    }
    if {!$found_pin} {
      error "port $name drives no partition pin"
    }
  }
  set column_pins {}
  foreach name $side_pins(NORTH) {
    if {$name ni $over_pins} {
      lappend column_pins $name
    }
  }
  set side_pins(NORTH) $column_pins
  set_io_pin_constraint -pin_names $over_pins -region top:[expr {$over_left - 4}]-[expr {$over_right + 4}]
  puts [format "pins over the partition: %s on the north edge at %.1f to %.1f um" [join $over_pins] \
          [expr {$over_left - 4}] [expr {$over_right + 4}]]
}
set_io_pin_constraint -pin_names $side_pins(NORTH) -region top:[expr {$core_left + 2}]-[expr {$column - 4}]
set_io_pin_constraint -pin_names $clock_pin -region top:[expr {$channel_x - 2}]-[expr {$channel_x + 2}]
set_io_pin_constraint -pin_names $side_pins(EAST) \
  -region right:[expr {$channel_y - $channel / 2.0 + 1}]-[expr {$channel_y + $channel / 2.0 - 1}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# The top's own utilization counts its cells and macros over the core outside the partitions and the channels.
set array_area [expr {($east_x + $part_width - $west_x) * (2 * $part_height + $channel)}]
set own_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - $array_area}]
set own_used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "tcc_part"} {
    set own_used [expr {$own_used + [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  }
}
puts [format "top utilization %.1f%% of %.0f um2 outside the partition array" [expr {100.0 * $own_used / $own_area}] \
  $own_area]
