source flow/open.tcl

set failures 0
proc judge {item passed detail} {
  puts [format "%-4s %-28s %s" [expr {$passed ? "ok" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr ::failures
  }
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# limits of the level
set limits [read [open signoff/$::env(LEVEL).limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

# utilization
set starting [odb::dbDoubleProperty_find $block starting_utilization]
if {$starting eq "NULL"} {
  judge starting_utilization 0 "not recorded by the floorplan stage"
} else {
  set value [$starting getValue]
  judge starting_utilization [expr {abs($value - $::env(FLOOR_UTILIZATION)) <= 2.0}] \
    [format "%.1f%% for a target of %s%%" $value $::env(FLOOR_UTILIZATION)]
}
# outline: the die's area against the level's goal, and its aspect ratio where the level sets a window
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set die_area [expr {$die_width * $die_height}]
if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits -> area_goal]} {
  judge die_area 0 "no die_area_um2 goal in signoff/$::env(LEVEL).limits.toml"
} else {
  judge die_area [expr {$die_area <= $area_goal}] \
    [format "%.0f um2 (%.2f x %.2f um), at most %s" $die_area $die_width $die_height $area_goal]
}
if {[info exists ::env(FLOOR_ASPECT)]} {
  lassign $::env(FLOOR_ASPECT) aspect_low aspect_high
  set aspect [expr {$die_width / $die_height}]
  judge aspect_ratio [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
    [format "%.3f:1, within %s to %s" $aspect $aspect_low $aspect_high]
}

# At a level with partitions, utilization counts the level's own cells and macros over the core outside the box that
# holds the partitions and the channels between them.
set used 0.0
set cells 0
set slvt 0
set macros {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $::env(PARTITIONS)} {
    lappend partitions $inst
  } else {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set area [expr {[$core dx] * double([$core dy])}]
if {[llength $partitions]} {
  set boxes [lmap inst $partitions {$inst getBBox}]
  set array_width [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]}]
  set array_height [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]}]
  set area [expr {$area - double($array_width) * $array_height}]
}
puts [format "     placed utilization          %.1f%% of %.0f um2" [expr {100.0 * $used / $area}] \
  [expr {$area / $dbu / $dbu}]]
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
judge slvt_share [expr {$cells > 0 && $slvt_share <= 35.0}] [format "%.1f%% of %d cells, at most 35%%" $slvt_share $cells]

# macros: orientation, placement, halo, overlap
# The PHY's keep-out (FLOOR_PHY_HALO) is a placement blockage with no rows in place of an instance halo, so it is held
# to that width and to a blockage that covers it.
set halo [expr {round($::env(FLOOR_HALO) * $dbu)}]
set phy_halo [expr {[info exists ::env(FLOOR_PHY_HALO)] ? round($::env(FLOOR_PHY_HALO) * $dbu) : -1}]
set keepouts {}
set macro_faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  # partitions are mirrored as placed by design; SRAM and PHY pins face the logic only in R0 or MY
  set orientations [expr {$inst in $partitions ? {R0 MY MX R180} : {R0 MY}}]
  if {[$inst getOrient] ni $orientations} {
    lappend macro_faults "$name turned [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend macro_faults "$name [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name outside the core"
  }
  if {$phy_halo >= 0 && [[$inst getMaster] getName] eq "rx_phy"} {
    set x0 [expr {max([$box xMin] - $phy_halo, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $phy_halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $phy_halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $phy_halo, [$core yMax])}]
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend macro_faults "$name keep-out of $::env(FLOOR_PHY_HALO) um without a placement blockage"
    }
    lappend keepouts [list $name $x0 $y0 $x1 $y1]
    continue
  }
  set instance_halo [$inst getHalo]
  if {$instance_halo eq "NULL" || min([$instance_halo xMin], [$instance_halo yMin], [$instance_halo xMax], [$instance_halo yMax]) < $halo} {
    lappend macro_faults "$name halo under $::env(FLOOR_HALO) um"
  }
  lappend keepouts [list $name [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
foreach fault $macro_faults {
  puts "     $fault"
}
judge macros [expr {[llength $macros] > 0 && [llength $macro_faults] == 0}] \
  "[llength $macros] fixed in their orientations inside the core with halos, [llength $macro_faults] faults"

# keep-outs: no row and no cell inside a macro's halo
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        puts "     [$inst getName] in the halo of $name"
      }
    }
  }
}
judge "keep-out cells" [expr {$intruders == 0}] "$intruders cells inside a macro halo"
set crossing_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr crossing_rows
    }
  }
}
judge "keep-out rows" [expr {$crossing_rows == 0}] "$crossing_rows rows inside a macro halo"

# pins: each on its side, on a routing layer of the level
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set sides {SOUTH yMin EAST xMax NORTH yMax WEST xMin}
set unplaced_pins {}
set wrong_side {}
set too_high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {candidate edge} $sides {
    if {![info exists ::env(FLOOR_PINS_$candidate)]} {
      continue
    }
    foreach pattern $::env(FLOOR_PINS_$candidate) {
      if {[string match $pattern $name]} {
        set side $candidate
        set want $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend unplaced_pins $name
    continue
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend too_high $name
      }
      if {$side eq "" || [$shape $want] != [$die $want]} {
        lappend wrong_side $name
      }
    }
  }
}
judge "pins placed" [expr {[llength $unplaced_pins] == 0}] "[llength $unplaced_pins] without a pin [lrange $unplaced_pins 0 4]"
judge "pin sides" [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] off their side [lrange [lsort -unique $wrong_side] 0 4]"
judge "pin layers" [expr {[llength $too_high] == 0}] "[llength $too_high] above $top_layer"

# routing layers of the flow against the limits
judge "routing layer" [expr {$::env(FLOOR_MAX_LAYER) eq $top_layer}] "flow $::env(FLOOR_MAX_LAYER), limit $top_layer"
judge "supply pin layer" [expr {$::env(PDN_PIN_LAYER) eq $top_supply_layer}] "flow $::env(PDN_PIN_LAYER), limit $top_supply_layer"
set supply_pins {}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend supply_pins [[$shape getTechLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer $top_supply_layer] getRoutingLevel]} {
        incr high_wires
      }
    }
  }
}
set supply_layers [lsort -unique $supply_pins]
judge "supply pins" [expr {$supply_layers eq [list $top_supply_layer]}] "on [join $supply_layers {, }]"
judge "supply wires" [expr {$high_wires == 0}] "$high_wires shapes above $top_supply_layer"

# At a level with bumps, the sign-off configuration's supply sources are the grid stage's bump points.
proc supply_sources {text} {
  set sources {}
  foreach {match net body} [regexp -all -inline {sources\.(\w+)\s*=\s*\[((?:\s*\[[^\]]*\]\s*,?)*)\s*\]} $text] {
    dict set sources $net [string trimright [regsub -all {\s} $body ""] ,]
  }
  return $sources
}
# and each partition's sign-off configuration names the supply sources that the grid stage wrote for one of its copies
foreach master [lsort -unique [lmap inst $partitions {[$inst getMaster] getName}]] {
  set configured_path signoff/$master.sources.toml
  if {![file readable $configured_path] || ![regexp {copy (\w+)} [read [open $configured_path]] -> copy]} {
    judge "partition sources" 0 "$configured_path names no copy of $master"
    continue
  }
  set written_path $::env(OUT)/reports/partition_sources_$copy.toml
  if {![file readable $written_path]} {
    judge "partition sources" 0 "no $written_path from the grid stage"
    continue
  }
  set written [supply_sources [read [open $written_path]]]
  set configured [supply_sources [read [open $configured_path]]]
  judge "partition sources" [expr {[dict size $written] == 2 && $written eq $configured}] \
    "[dict size $written] nets in $written_path, [expr {$written eq $configured ? "the same" : "differing"}] in $configured_path"
}
if {[info exists ::env(PDN_BUMP_PITCH)]} {
  set written_path $::env(OUT)/reports/bump_sources.toml
  if {![file readable $written_path]} {
    judge "bump sources" 0 "no $written_path from the grid stage"
  } else {
    set written [supply_sources [read [open $written_path]]]
    set configured [supply_sources [read [open signoff/$::env(LEVEL).toml]]]
    set differing [lmap net [lsort -unique [concat [dict keys $written] [dict keys $configured]]] {
      expr {[dict exists $written $net] && [dict exists $configured $net]
            && [dict get $written $net] eq [dict get $configured $net] ? [continue] : $net}
    }]
    judge "bump sources" [expr {[dict size $written] > 0 && ![llength $differing]}] \
      "[dict size $written] nets in $written_path, [expr {[llength $differing] ? "differing: [join $differing {, }]" : "the same"}]\
      in signoff/$::env(LEVEL).toml"
  }
}

# Scan chains are traced from each scan_in port through buffers and inverters, flop to flop, to its scan_out port.
# At a level with partitions, chain k enters scan_in[k] of each partition in name order, straight from scan_in[k]
# and from the previous partition's scan_out[k], and goes on from the last one through the level's own flops and
# the test-mode gate (an AND with test_mode) to scan_out[k].
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
# an AND whose other input comes from the test_mode port through repeaters
proc is_test_gate {inst} {
  if {![string match AND2* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]]} {
        if {[[lindex [$net getBTerms] 0] getName] eq "test_mode"} {
          return 1
        }
        break
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![is_repeater $driver]} {
        break
      }
      set net "NULL"
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    }
  }
  return 0
}
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" || ($inst in $::partitions && [string match scan_in* [[$iterm getMTerm] getName]])} {
        lappend found $iterm
      } elseif {[is_repeater $inst] || [is_test_gate $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[regexp {^DFF[HL]Q} $name]} {
    incr plain_flops
  }
}
judge "scan flops" [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops without scan"

set partition_order [lsort -dictionary [lmap inst $partitions {$inst getName}]]
set chained {}
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output_name "scan_out\[$chain\]"
  set length 0
  set ending ""
  set last ""
  set visited {}
  set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set ending "[llength $loads] scan loads after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne $output_name} {
        set ending "reaches [$load getName]"
      } elseif {$visited ne $partition_order} {
        set ending "passes partitions [join $visited {, }]"
      }
      break
    }
    set flop [$load getInst]
    if {$flop in $partitions} {
      set pin [[$load getMTerm] getName]
      if {$pin ne "scan_in\[$chain\]" || [$flop getName] in $visited} {
        set ending "enters [$flop getName] at $pin"
        break
      }
      lappend visited [$flop getName]
      set net [[$flop findITerm "scan_out\[$chain\]"] getNet]
      continue
    }
    if {[llength $partitions] && $visited ne $partition_order} {
      set ending "reaches [$flop getName] before the partitions[expr {[llength $visited] ? " after [join $visited {, }]" : ""}]"
      break
    }
    if {[dict exists $chained [$flop getName]]} {
      set ending "loops at [$flop getName]"
      break
    }
    dict set chained [$flop getName] $chain
    incr length
    set last [$flop getName]
    set net [[$flop findITerm QN] getNet]
  }
  if {$net eq "NULL" && $ending eq ""} {
    set ending "open after $length flops"
  }
  if {$ending eq "" && $last ne "" && [string match $::env(SCAN_NOT_LAST) $last]} {
    set ending "ends on the synchronizer stage $last"
  }
  judge "scan chain $chain" [expr {$ending eq "" && $length > 0}] \
    "[expr {[llength $visited] ? "[join $visited {, }], then " : ""}]$length flops $ending"
  lappend lengths $length
}
judge "chains complete" [expr {[dict size $chained] == $scan_flops}] "[dict size $chained] of $scan_flops scan flops chained"
judge "chains balanced" [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "lengths $lengths"

# level floorplan
switch $::env(LEVEL) {
  tcc_part {
    # spectrum banks within 100 um of the south-east port corner, in MY and R0 columns whose pins face each other
    set spectrum {}
    set term {}
    foreach inst $macros {
      switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { lappend spectrum $inst }
        fakeram_256x128 { lappend term $inst }
      }
    }
    set far 0
    set unpaired 0
    foreach inst $spectrum {
      set box [$inst getBBox]
      if {[$die xMax] - [$box xMin] > 100 * $dbu || [$box yMax] - [$die yMin] > 100 * $dbu} {
        incr far
      }
      set partner 0
      foreach other $spectrum {
        set other_box [$other getBBox]
        if {[$other_box yMin] != [$box yMin] || [$other getOrient] eq [$inst getOrient]} {
          continue
        }
        set gap [expr {[$inst getOrient] eq "MY" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
        if {$gap > 0 && $gap <= 30 * $dbu} {
          set partner 1
        }
      }
      if {!$partner} {
        incr unpaired
      }
    }
    judge "spectrum banks" [expr {[llength $spectrum] == 8 && $far == 0 && $unpaired == 0}] \
      "[llength $spectrum] banks, $far beyond 100 um of the port corner, $unpaired without a facing bank"
    set off_edge 0
    foreach inst $term {
      if {[$core yMax] - [[$inst getBBox] yMax] > 2 * $halo} {
        incr off_edge
      }
    }
    judge "term banks" [expr {[llength $term] == 4 && $off_edge == 0}] "[llength $term] banks, $off_edge away from the north edge"
  }
  fuling_tcc {
    # each partition's port corner faces the centre of the array
    set turned {}
    foreach {name orientation} {u_part0 R0 u_part1 MY u_part2 MX u_part3 R180} {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst getOrient] ne $orientation} {
        lappend turned $name
      }
    }
    judge "partitions" [expr {[llength $partitions] == 4 && [llength $turned] == 0}] \
      "[llength $partitions] placed, [llength $turned] not in R0, MY, MX, R180 order [join $turned {, }]"
  }
}

if {$failures} {
  error "$failures floorplan checks failed"
}
puts "floorplan checks passed"
