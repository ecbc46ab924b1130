# A fifth repair round on the routed top (eco_skew.odb) that splits the nets whose routed wires are too long for the
# slew limit, and whose detailed route (flow/fuling_tcc/eco_slew_route.tcl) keeps every wire that the round does not
# touch. Writes eco_slew_edit.odb: the edits placed and legalized, the changed nets without wires and with guides
# from the incremental global route.
#
# Cause (runs fuling_tcc_signoff_14 to signoff_16, and the session on finish_15's extracted wires in
# runs/fuling_tcc_eco.rst): the 8 pins over the 320 ps limit are the far ends of one-load nets whose wire runs past a
# macro, where no cell stands. Seven cross the PHY's keep-out (x 1.1 to 59.1 um, y 93.7 to 209.8 um): their drivers
# stand south of it and their loads north of it, and their wires, of 143 to 206 um, go up the M2 and M3 tracks along
# the PHY's east edge (the PHY blocks M1 to M7). The two others run round a partition (net8058, 315 um on M5 and M6)
# and along the central channel (mouth_net_5, 262 um on M4 and M5, from a BUFx4). The repair_design of the earlier
# rounds, and of this round's first run (eco_slew_1), left them: it reads these nets without their extracted wires
# (EST-0027) and sees no slew there.
#
# 1. Each input pin whose slew at SS is over ECOSLEW_SPLIT_PS on the extracted wires, outside the clock nets, gets a
#    buffer (ECOSLEW_SPLIT_CELL) at the middle of its routed wire's path from the driver, moved out of any macro,
#    macro halo or placement blockage to the nearest free point; the buffer drives the net's loads over the limit.
# 2. Hold repaired where it is negative at FF (ECOSLEW_HOLD_MARGIN).
# 3. The new cells are legalized with every other cell locked. The nets whose pins changed, or one of whose cells is
#    new, moved or resized, lose their wires; so do the nets of the cells within ECOSLEW_CLEAR_UM of a new or moved
#    cell (clock nets excepted), since the detailed router rips such neighbours up where the new cells' pins meet
#    their wires, and a ripped-up net whose pin has no access point in the router's window stops it with DRT-1231
#    (eco_slew_1, the D pin of bridge_rdata[8]). The incremental global route gives the changed nets guides.
source flow/open.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
# the wires extracted in a session of their own (flow/fuling_tcc/extract_in.tcl), which keeps the router's patches
read_spef -corner slow $::env(OUT)/eco_slew_in.spef
read_spef -corner fast $::env(OUT)/eco_slew_in.spef
puts "eco_slew: extracted wires read"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set before_pins {}
set wired_before 0
foreach net [$block getNets] {
  dict set before_pins [$net getName] [net_pins $net]
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr wired_before
  }
}

# The incremental global route starts ahead of every edit: a net changed before it starts gets no guide.
remove_fillers
global_route -start_incremental

# --- 0. buffers that drive nothing ------------------------------------------------------------------------------
# A buffer or inverter whose output reaches no pin is taken out, and so on back along its input, but not where its
# input is a clock net with other loads (its wire would be routed again), and not the tree builder's dummy loads
# (clkload*), which balance its branches. On finish_15, wire8058 drove a net of no
# load at the end of 315 um from wire8059 on the clock root, and its input was the worst slew pin (426 ps).
proc loadless {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}
set removed 0
while {1} {
  set gone {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master] || [string match clkload* [$inst getName]] || ![loadless $inst]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [$input getSigType] eq "CLOCK" && [llength [$input getITerms]] + [llength [$input getBTerms]] > 2} {
      if {![info exists kept_loadless([$inst getName])]} {
        puts "eco_slew: [$inst getName] ($master) drives nothing; kept, since its input is the clock net [$input getName]"
        set kept_loadless([$inst getName]) 1
      }
      continue
    }
    lappend gone $inst
  }
  if {![llength $gone]} {
    break
  }
  foreach inst $gone {
    set output_nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend output_nets [$iterm getNet]
      }
    }
    puts "eco_slew: [$inst getName] ([[$inst getMaster] getName]) drives nothing, taken out"
    odb::dbInst_destroy $inst
    foreach net $output_nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    incr removed
  }
}
puts "eco_slew: $removed cells that drove nothing taken out"

# --- 1. split the long nets -----------------------------------------------------------------------------------
# the pins over the threshold, by net
set split_ps $::env(ECOSLEW_SPLIT_PS)
set targets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $split_ps} {
    continue
  }
  set dbnet [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$dbnet eq "NULL" || $dbnet eq ""} {
    error "eco_slew: no database net for [get_full_name $pin]"
  }
  if {[$dbnet getSigType] eq "CLOCK"} {
    puts "eco_slew: [get_full_name $pin] [format %.1f $slew] ps on clock net [$dbnet getName], left"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco_slew: no database pin for [get_full_name $pin]"
  }
  dict lappend targets [$dbnet getName] $iterm
  puts "eco_slew: [get_full_name $pin] [format %.1f $slew] ps on [$dbnet getName]"
}

# The wire as a graph of points: the router writes it as short paths, which meet at their ends (a via between
# layers) or where one ends on another's side, so each segment is cut at every end point that lies on it.
proc wire_graph {wire} {
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set segments {}
  set points {}
  set prev {}
  while {1} {
    set op [$dec next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT ||
        $op == $odb::dbWireDecoder_VWIRE} {
      set prev {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$dec getPoint] 0 1]
      dict set points $point 1
      if {$prev ne "" && $prev ne $point} {
        lappend segments [list $prev $point]
      }
      set prev $point
    }
  }
  set edges {}
  foreach point [dict keys $points] {
    dict set edges $point {}
  }
  foreach segment $segments {
    lassign $segment a b
    lassign $a ax ay
    lassign $b bx by
    set on {}
    foreach point [dict keys $points] {
      lassign $point x y
      if {$ax == $bx && $x == $ax && $y >= min($ay, $by) && $y <= max($ay, $by)} {
        lappend on [list $y $point]
      } elseif {$ay == $by && $y == $ay && $x >= min($ax, $bx) && $x <= max($ax, $bx)} {
        lappend on [list $x $point]
      }
    }
    set on [lsort -integer -index 0 $on]
    for {set k 1} {$k < [llength $on]} {incr k} {
      set p0 [lindex $on [expr {$k - 1}] 1]
      set p1 [lindex $on $k 1]
      dict lappend edges $p0 $p1
      dict lappend edges $p1 $p0
    }
  }
  return $edges
}
proc nearest_point {edges x y} {
  set best {}
  set best_distance {}
  foreach point [dict keys $edges] {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc wire_path {edges from to} {
  set parent [dict create $from {}]
  set stack [list $from]
  while {[llength $stack]} {
    set point [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$point eq $to} {
      break
    }
    foreach next [dict get $edges $point] {
      if {![dict exists $parent $next]} {
        dict set parent $next $point
        lappend stack $next
      }
    }
  }
  if {![dict exists $parent $to]} {
    return {}
  }
  set path [list $to]
  while {[lindex $path 0] ne $from} {
    set path [linsert $path 0 [dict get $parent [lindex $path 0]]]
  }
  return $path
}
proc path_middle {path} {
  set total 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    lassign [lindex $path $i] x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set half [expr {$total / 2.0}]
  set run 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    lassign [lindex $path $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$run + $length >= $half} {
      set f [expr {$length > 0 ? ($half - $run) / double($length) : 0}]
      return [list [expr {round($x0 + $f * ($x1 - $x0))}] [expr {round($y0 + $f * ($y1 - $y0))}] $total]
    }
    set run [expr {$run + $length}]
  }
  return [concat [lindex $path end] $total]
}
# the places where no cell may stand: macros with their halo, and the hard placement blockages
set micron [$block getDbUnitsPerMicron]
set halo [expr {round($::env(FLOOR_HALO) * $micron)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
      [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]
set step [expr {round(0.5 * $micron)}]
# A point outside every keep-out, reached from (x, y) by moving in one direction (0 west, 1 east, 2 south, 3
# north) out of each keep-out that holds it, and kept inside the core across that direction; {} where the move
# leaves the core.
proc free_point {x y direction} {
  global keepouts core step
  for {set round 0} {$round < 8} {incr round} {
    set moved 0
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        switch $direction {
          0 { set x [expr {$x0 - $step}] }
          1 { set x [expr {$x1 + $step}] }
          2 { set y [expr {$y0 - $step}] }
          3 { set y [expr {$y1 + $step}] }
        }
        set moved 1
      }
    }
    if {$direction < 2} {
      if {$x <= [$core xMin] || $x >= [$core xMax]} {
        return {}
      }
      set y [expr {min(max($y, [$core yMin] + $step), [$core yMax] - $step)}]
    } else {
      if {$y <= [$core yMin] || $y >= [$core yMax]} {
        return {}
      }
      set x [expr {min(max($x, [$core xMin] + $step), [$core xMax] - $step)}]
    }
    if {!$moved && [llength [lsearch -all -inline -not [lmap box $keepouts {
        lassign $box x0 y0 x1 y1
        expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}}] 0]] == 0} {
      return [list $x $y]
    }
  }
  return {}
}
# Where the buffer goes: the wire's middle if no cell is kept from it, else the free point (one for each direction)
# whose longer side is shortest, counting each side as the wire's length from its end to the point of the path nearest
# the buffer plus the distance from there to the buffer.
proc split_point {path mx my total} {
  set lengths [list 0]
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    lassign [lindex $path $i] x1 y1
    lappend lengths [expr {[lindex $lengths end] + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set best {}
  foreach direction {0 1 2 3} {
    set point [free_point $mx $my $direction]
    if {$point eq ""} {
      continue
    }
    lassign $point px py
    set nearest {}
    for {set i 1} {$i < [llength $path]} {incr i} {
      lassign [lindex $path [expr {$i - 1}]] x0 y0
      lassign [lindex $path $i] x1 y1
      set x [expr {min(max($px, min($x0, $x1)), max($x0, $x1))}]
      set y [expr {min(max($py, min($y0, $y1)), max($y0, $y1))}]
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [expr {[lindex $lengths [expr {$i - 1}]] + abs($x - $x0) + abs($y - $y0)}]]
      }
    }
    lassign $nearest detour run
    set score [expr {max($run, $total - $run) + $detour}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $px $py]
    }
  }
  if {$best eq ""} {
    error "eco_slew: no free point near $mx $my"
  }
  return $best
}

set db [ord::get_db]
set split_master [$db findMaster $::env(ECOSLEW_SPLIT_CELL)]
if {$split_master eq "NULL"} {
  error "eco_slew: no master $::env(ECOSLEW_SPLIT_CELL)"
}
set count 0
set new_insts {}
dict for {net_name loads} $targets {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "eco_slew: $net_name is driven by a port, not split"
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco_slew: net $net_name has no wire"
  }
  set edges [wire_graph $wire]
  set from [nearest_point $edges {*}[iterm_centre $driver]]
  set to [nearest_point $edges {*}[iterm_centre [lindex $loads 0]]]
  set path [wire_path $edges $from $to]
  # pieces that meet only through a pin's shape leave no path in the graph: the pins' straight line stands in
  if {![llength $path]} {
    set path [list [iterm_centre $driver] [iterm_centre [lindex $loads 0]]]
    puts "eco_slew: no wire path on $net_name from [[$driver getInst] getName] to [[[lindex $loads 0] getInst] getName]; the line between the pins taken"
  }
  lassign [path_middle $path] mx my total
  lassign [split_point $path $mx $my $total] longer px py
  set name eco_slew_$count
  set buffer [odb::dbInst_create $block $split_master $name]
  set out_net [odb::dbNet_create $block ${name}_net]
  $buffer setLocation [expr {$px - [$split_master getWidth] / 2}] [expr {$py - [$split_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  foreach load $loads {
    $load disconnect
    $load connect $out_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  lappend new_insts $buffer
  puts [format "eco_slew: %s on %s (%.1f um routed from %s to %s): %d loads, wire middle (%.1f, %.1f), placed at (%.1f, %.1f), longer side %.1f um" \
    $name $net_name [expr {$total / double($micron)}] [[$driver getInst] getName] [[[lindex $loads 0] getInst] getName] \
    [llength $loads] [expr {$mx / double($micron)}] [expr {$my / double($micron)}] [expr {$px / double($micron)}] \
    [expr {$py / double($micron)}] [expr {$longer / double($micron)}]]
  incr count
}
puts "eco_slew: $count nets split"
if {$count == 0} {
  puts "eco_slew: no pin over $split_ps ps"
}
global_connect

# --- 2. hold -------------------------------------------------------------------------------------------------
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(ECOSLEW_HOLD_MARGIN) -max_utilization $::env(ECO_MAX_UTILIZATION)
puts "eco_slew: after hold repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# --- 3. legalize the new and resized cells around the others, free the changed nets and their neighbours ----------
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# With no site within reach of a new cell among the kept ones (DPL-0036), the legalizer runs again with the kept cells
# still locked and a wider reach, since the round keeps their wires.
if {[catch {detailed_placement} message]} {
  puts "eco_slew: $message; legalized again with a reach of 1000 by 600 sites"
  detailed_placement -max_displacement {1000 600}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_insts {
  set box [$inst getBBox]
  puts [format "eco_slew: %s legalized at (%.1f, %.1f)" [$inst getName] [expr {[$box xMin] / double($micron)}] \
    [expr {[$box yMin] / double($micron)}]]
}
global_connect
# a net loses its wire if its pins changed or one of its cells is new, moved or of another master
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    dict set touched $name 1
  }
}
# and so do the nets of the cells beside a new or moved cell
set clear [expr {round($::env(ECOSLEW_CLEAR_UM) * $micron)}]
set near_boxes {}
dict for {name unused} $touched {
  set box [[$block findInst $name] getBBox]
  lappend near_boxes [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] [expr {[$box xMax] + $clear}] \
    [expr {[$box yMax] + $clear}]]
}
set neighbours {}
foreach inst [$block getInsts] {
  if {[dict exists $touched [$inst getName]] || [[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  foreach near $near_boxes {
    lassign $near x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      dict set neighbours [$inst getName] 1
      break
    }
  }
}
set stale 0
set freed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
  set near 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {[dict exists $touched $inst_name]} {
      set changed 1
      break
    }
    if {[dict exists $neighbours $inst_name]} {
      set near 1
    }
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr stale
  } elseif {$near && [$net getSigType] ne "CLOCK"} {
    odb::dbWire_destroy [$net getWire]
    incr freed
  }
}
set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr kept
  }
}
puts "eco_slew: [dict size $touched] cells new, moved or changed, [dict size $neighbours] beside them; $kept of\
  $wired_before wires kept: $stale taken for changed nets, $freed for their neighbours' nets, the rest by the edits"
global_route -end_incremental -allow_congestion

write_db $::env(OUT)/eco_slew_edit.odb
