# Bump pins on M9, each the piece of the strap of its net that lies under the pad beside the bump centre. The same
# points, three to a bump, are the supply sources of the drop analysis.
proc strap_under {net x bottom top} {
  global block dbu
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set low [expr {max($bottom, [$wire yMin] / double($dbu))}]
      set high [expr {min($top, [$wire yMax] / double($dbu))}]
      if {[$wire xMin] <= $x * $dbu && [$wire xMax] >= $x * $dbu && $high - $low > 1.0} {
        return [list [expr {[$wire xMin] / double($dbu)}] $low [expr {[$wire xMax] / double($dbu)}] $high]
      }
    }
  }
  error "no M9 strap of $net under the bump at $x"
}

# The VSS straps over the PHY belong to its own grid and stop at its pins. Each is joined in M9 to the core strap on
# the same track south and north of the macro, so that the shared ground is one net in metal.
set phy_box [[$block findInst u_phy] getBBox]
set ground [$block findNet VSS]
set ground_wires {}
foreach swire [$ground getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
      lappend ground_wires $wire
    }
  }
}
set bridges 0
foreach wire $ground_wires {
  if {[$wire yMin] < [$phy_box yMin] || [$wire yMax] > [$phy_box yMax]} {
    continue
  }
  set swire [lindex [$ground getSWires] 0]
  foreach other $ground_wires {
    if {[$other xMin] != [$wire xMin]} {
      continue
    }
    set right [expr {min([$other xMax], [$wire xMax])}]
    if {[$other yMax] <= [$wire yMin]} {
      odb::dbSBox_create $swire [$wire getTechLayer] [$wire xMin] [$other yMax] $right [$wire yMin] STRIPE
      incr bridges
    } elseif {[$other yMin] >= [$wire yMax]} {
      odb::dbSBox_create $swire [$wire getTechLayer] [$wire xMin] [$wire yMax] $right [$other yMin] STRIPE
      incr bridges
    }
  }
}
puts "ground bridges $bridges"

set m9 [[ord::get_db_tech] findLayer M9]
set sources {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set power [expr {($column + $row) % 2 == 0}]
    set net [expr {$power ? "VDD" : "VSS"}]
    set over_phy [expr {$x * $dbu > [$phy_box xMin] && $x * $dbu < [$phy_box xMax] && $y * $dbu > [$phy_box yMin] \
      && $y * $dbu < [$phy_box yMax]}]
    # The PHY is 96 um tall, so two bump rows cross it: the power bump there carries VDDPHY and the ground bump
    # stays VSS. With both on VDDPHY, the PHY's ground current and the column's returned through the bridged M9
    # straps to VSS bumps 147 um apart, and VSS dropped 2.55% at the PHY (limit 2.2%).
    if {$over_phy && $power} {
      set net VDDPHY
    }
    set strap_x [expr {$power ? $x - $mesh_half_gap : $x + $mesh_half_gap}]
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create [$block findNet $net] $net]
      $bterm setSigType [expr {$net eq "VSS" ? "GROUND" : "POWER"}]
      $bterm setIoType INOUT
      $bterm setSpecial
    }
    lassign [strap_under $net $strap_x [expr {$y - $bump_size / 2}] [expr {$y + $bump_size / 2}]] x0 y0 x1 y1
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m9 [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
      [expr {round($y1 * $dbu)}]
    $pin setPlacementStatus FIRM
    foreach share {0.1 0.5 0.9} {
      dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y0 + $share * ($y1 - $y0)}]]
    }
  }
}

# sources for the sign-off configuration
set report [open $::env(OUT)/reports/bump_sources.toml w]
puts $report "\[power\]"
dict for {net points} $sources {
  puts $report "sources.$net = \[[join $points {, }]\]"
}
close $report
puts "bumps: [dict map {net points} $sources {expr {[llength $points] / 3}}]"

# The PHY's halo is recorded on the instance only now that the grid stands, since pdngen clears its core grid over an
# instance halo. Its rows were removed at the floorplan.
set phy [$block findInst u_phy]
set margin [expr {round($::env(FLOOR_PHY_HALO) * $dbu)}]
odb::dbBox_create $phy $margin $margin $margin $margin

# pdngen ends some M5 straps of a channel above the first rail of their own net over a partition's halo: the VSS rail
# of the horizontal channel's first row (y = 136.08 um) had vias only in the west column and at the east end, and
# dropped 17.9% in the second sign-off run. Each M5 strap that ends within a row pitch above a rail of its own net
# running under it is drawn down over that rail, and the strap's via stack at its next rail up is repeated there.
set m2 [[ord::get_db_tech] findLayer M2]
set m5 [[ord::get_db_tech] findLayer M5]
set reach [expr {round(1.0 * $dbu)}]
set extended 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set rails {}
  set straps {}
  set vias {}
  foreach sw [$net getSWires] {
    foreach wire [$sw getWires] {
      if {[$wire isVia]} {
        lappend vias $wire
      } elseif {[$wire getTechLayer] eq $m2} {
        lappend rails $wire
      } elseif {[$wire getTechLayer] eq $m5 && [$wire getDY] > [$wire getDX]} {
        lappend straps $wire
      }
    }
  }
  foreach strap $straps {
    set x0 [$strap xMin]
    set x1 [$strap xMax]
    set bottom [$strap yMin]
    # the rail under the strap's end, and the lowest rail of the net on the strap above it
    set below ""
    set above ""
    foreach rail $rails {
      if {[$rail xMin] > $x0 || [$rail xMax] < $x1} {
        continue
      }
      set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
      if {$y < $bottom && $y > $bottom - $reach} {
        set below $y
      } elseif {$y > $bottom && $y < [$strap yMax] && ($above eq "" || $y < $above)} {
        set above $y
      }
    }
    if {$below eq "" || $above eq ""} {
      continue
    }
    set stack {}
    foreach via $vias {
      set vx [expr {([$via xMin] + [$via xMax]) / 2}]
      set vy [expr {([$via yMin] + [$via yMax]) / 2}]
      if {$vx >= $x0 && $vx <= $x1 && $vy == $above} {
        lappend stack $via
      }
    }
    if {![llength $stack]} {
      continue
    }
    set rail_half [expr {round(0.02 * $dbu)}]
    odb::dbSBox_create $swire $m5 $x0 [expr {$below - $rail_half}] $x1 $bottom STRIPE
    foreach via $stack {
      set shift [expr {$below - $above}]
      lassign [$via getViaXY] vx vy
      if {[$via getBlockVia] ne "NULL"} {
        odb::dbSBox_create $swire [$via getBlockVia] $vx [expr {$vy + $shift}] STRIPE
      } else {
        odb::dbSBox_create $swire [$via getTechVia] $vx [expr {$vy + $shift}] STRIPE
      }
    }
    incr extended
  }
}
puts "M5 straps drawn down over the rail under their end: $extended"

# the partitions' supply sources for their own drop analysis, where the M7 straps cross their M6 pins
source flow/fuling_tcc/partition_sources.tcl
