# Pixel port: the output registers, the skid queue and every register that pix_ready reaches stand at the east end of
# the horizontal channel beside the pix_ pins, so that the 550 ps budgets leave time for the wires to the pins. They
# are packed into the channel rows from the east edge of the array and fixed there before global placement.
proc registers_beside {net direction} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      set toward [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$toward} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend found $inst
        continue
      }
      foreach other [$inst getITerms] {
        set onward [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$onward && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $found
}

set pixel_registers [registers_beside [[$block findBTerm pix_ready] getNet] forward]
foreach bterm [$block getBTerms] {
  if {[string match pix_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
    lappend pixel_registers {*}[registers_beside [$bterm getNet] backward]
  }
}
foreach inst [$block getInsts] {
  if {[string match u_intensity_acc.u_pix_out.* [$inst getName]]} {
    lappend pixel_registers $inst
  }
}
set pixel_registers [lsort -unique $pixel_registers]

# rows of the horizontal channel that end at the east edge of the array, nearest the channel centre first
set dbu [$block getDbUnitsPerMicron]
set pins_y {}
foreach bterm [$block getBTerms] {
  if {[string match pix_* [$bterm getName]]} {
    lappend pins_y [[lindex [$bterm getBPins] 0] getBBox]
  }
}
set pins_y [lmap box $pins_y {expr {([$box yMin] + [$box yMax]) / 2}}]
set centre_y [expr {([tcl::mathfunc::min {*}$pins_y] + [tcl::mathfunc::max {*}$pins_y]) / 2}]
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y) < 6 * $dbu} {
    lappend channel_rows [list $row [$box xMax]]
  }
}
set array_east [tcl::mathfunc::max {*}[lmap entry $channel_rows {lindex $entry 1}]]
set channel_rows [lmap entry $channel_rows {
  if {[lindex $entry 1] != $array_east} continue
  set box [[lindex $entry 0] getBBox]
  list [lindex $entry 0] [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
}]
set channel_rows [lmap entry [lsort -real -index 1 $channel_rows] {lindex $entry 0}]

# Pack the registers westward from the east end, a row at a time within the given width, around the taps and end caps
# already in those rows.
set west_limit [expr {$array_east - round($::env(PLACE_PIXEL_WIDTH) * $dbu)}]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    if {[$box xMax] > $west_limit && abs(([$box yMin] + [$box yMax]) / 2 - $centre_y) < 6 * $dbu} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}
set placed 0
foreach row $channel_rows {
  set site_width [[$row getSite] getWidth]
  set box [$row getBBox]
  set y [$box yMin]
  set occupied [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  set x [$box xMax]
  while {$placed < [llength $pixel_registers]} {
    set inst [lindex $pixel_registers $placed]
    set width [[$inst getMaster] getWidth]
    set left [expr {[$box xMin] + (($x - $width - [$box xMin]) / $site_width) * $site_width}]
    if {$left < $west_limit} {
      break
    }
    set blocked 0
    foreach span $occupied {
      if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
        set x [lindex $span 0]
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    set x $left
    incr placed
  }
}
if {$placed < [llength $pixel_registers]} {
  error "[llength $pixel_registers] pixel port registers, room for $placed in the channel"
}
puts "pixel port registers $placed"

# The channels between the partitions carry the traffic between the west column and the partitions' ports at the
# centre of the array, in 12 um. Global placement had filled them with the result FIFOs and the select stage, and the
# routes between the column and the ports then detoured around those cells (setup -820 ps at global route). So the
# global placements see the whole array as blocked, the rows around the fixed pixel port registers included, and the
# level's own cells stay in the column. Left free, those rows drew the transform's output registers to the east end,
# and their gated clock tree then spanned the die (leaf wires of 130 to 280 ps at global route in grt_9). The blockages
# go again before electrical repair (place_release.tcl), so that repeaters, and later the clock tree, take the channel
# rows.
set part_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tcc_part"} {
    lappend part_boxes [$inst getBBox]
  }
}
set core [$block getCoreArea]
set array_west [expr {[tcl::mathfunc::min {*}[lmap box $part_boxes {$box xMin}]] - round($::env(FLOOR_HALO) * $dbu)}]
set channel_low [tcl::mathfunc::min {*}[lmap box $part_boxes {$box yMax}]]
set channel_high [tcl::mathfunc::max {*}[lmap box $part_boxes {$box yMin}]]
set ::channel_blockages [list \
  [odb::dbBlockage_create $block $array_west [$core yMin] $west_limit [$core yMax]] \
  [odb::dbBlockage_create $block $west_limit [$core yMin] [$core xMax] $channel_low] \
  [odb::dbBlockage_create $block $west_limit $channel_high [$core xMax] [$core yMax]] \
  [odb::dbBlockage_create $block $west_limit $channel_low [$core xMax] $channel_high]]
puts "array blocked for global placement east of [expr {$array_west / double($dbu)}] um, with the pixel port\
  registers fixed east of [expr {$west_limit / double($dbu)}] um"

# test_mode reaches the partitions, the test clock muxes and gates across the die. Under case analysis buffer_ports
# leaves it alone, so it gets a buffer at its pin here, ahead of global placement; place_release.tcl frees it for
# repair_design. Added after timing-driven placement instead, the buffer's net was never repaired (892 ps of slew at
# the receive clock mux's select), while repair_design in a new session on the same database buffered it.
set test_mode_port [$block findBTerm test_mode]
set port_net [$test_mode_port getNet]
if {[llength [$port_net getITerms]] > 1} {
  set test_mode_net [odb::dbNet_create $block test_mode_buffered]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $test_mode_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PLACE_PORT_BUFFER)] test_mode_input]
  set box [[lindex [$test_mode_port getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - 2 * 270}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $test_mode_net
  puts "test_mode's [llength [$test_mode_net getITerms]] loads on [$buffer getName]"
}

# the PHY's own supply
check_power_grid -net VDDPHY -error_file $::env(OUT)/reports/grid_VDDPHY.rpt
