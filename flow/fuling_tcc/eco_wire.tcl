# A third repair round on the routed top (eco_round.odb), aimed at the long wires that the earlier rounds leave.
#
# Cause: the repeaters that repair_design put on the long control and row-engine nets stand about 175 um apart. It
# spaced them on the platform's mean signal wire (32 ohm/um), but these nets route on M2 and M3 (46 and 36 ohm/um)
# and often detour, so each such wire took 75 to 177 ps and up to 0.54 ns of slew at its far pin once routed
# (finish_5: 23 wires over 40 ps on the paths within 40 ps of a miss). Resizing the wire's driver, as the earlier
# rounds did, leaves the wire.
#
# This round therefore reads the extracted wires, finds each wire over ECOWIRE_DELAY_PS on the paths within
# ECOWIRE_SLACK_PS of a miss at the slow corner, and each pin over ECOWIRE_SLEW_PS of slew, and splits the wire with
# repeaters evenly spaced on the straight line from its driver to its far loads: as many pieces as bring each piece
# to about ECOWIRE_PIECE_PS, with a wire's delay taken as growing with the square of its length. The new nets, and
# any net that the later repairs change, are estimated with M2's resistance and capacitance, the most resistive
# routing layer, so that the repairs don't count on upper-layer wires again. Then slew, setup and functional hold are
# repaired as in the second round, each scan output gets a port buffer, the new and resized cells are legalized
# around the others, and the block is routed again on its guides. Writes eco_wire.odb, which the finish stage reads.
#
# With ECOWIRE_SPLIT = 0 the wires are found and listed but none is split, and the round repairs as the second does.
# On the top of b60e1f4 the splits made the routed paths slower (eco_wire_7: -189.2 ps after the route from an
# estimate of +39.1 ps; on the worst path a repeater at its point still had 74 ps of wire ahead of it and 70 ps in
# it, where the whole wire had taken 49 ps), so the build runs without them.
source flow/open.tcl
set_dont_use $::env(DONT_USE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set extract_spef $::env(OUT)/eco_wire_in.spef
set extract_corners {slow fast}
source flow/extract.tcl
puts "eco_wire: extracted"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 3

set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set before_location {}
set before_master {}
foreach inst [$block getInsts] {
  dict set before_location [$inst getName] [$inst getLocation]
  dict set before_master [$inst getName] [[$inst getMaster] getName]
}
set before_pins {}
foreach net [$block getNets] {
  dict set before_pins [$net getName] [net_pins $net]
}

# The incremental global route starts ahead of every edit: a net made before it starts gets no guide unless one of
# its cells moves later, and the detailed router leaves such a net without a wire (six repeater nets in eco_wire_1).
remove_fillers
global_route -start_incremental

# --- 1. the long wires, on the extracted parasitics -------------------------------------------------------------
set delay_limit $::env(ECOWIRE_DELAY_PS)
set slack_limit $::env(ECOWIRE_SLACK_PS)
set slew_limit $::env(ECOWIRE_SLEW_PS)
set piece_target $::env(ECOWIRE_PIECE_PS)
set dbu [$block getDbUnitsPerMicron]

# wire -> {driver pin, far load pins, worst wire delay}; a wire is taken where a load pin's arrival lies more than
# delay_limit after the driver's output on a path within slack_limit of a miss (times in ps, the timer's unit here)
set wires {}
proc wire_add {net_name driver load delay} {
  global wires
  if {![dict exists $wires $net_name]} {
    dict set wires $net_name [dict create driver $driver loads {} delay 0]
  }
  set entry [dict get $wires $net_name]
  if {[lsearch -exact [dict get $entry loads] $load] < 0} {
    dict lappend entry loads $load
  }
  dict set entry delay [expr {max([dict get $entry delay], $delay)}]
  dict set wires $net_name $entry
}
set paths 0
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $slack_limit -sort_by_slack] {
  incr paths
  set previous_pin ""
  set previous_arrival 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_pin ne "" && [get_property $pin direction] eq "input" &&
        [get_property $previous_pin direction] eq "output"} {
      set delay [expr {$arrival - $previous_arrival}]
      if {$delay > $delay_limit} {
        wire_add [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] $previous_pin $pin $delay
      }
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }
}
puts "eco_wire: [dict size $wires] wires over $delay_limit ps on $paths paths within $slack_limit ps of a miss"
# the slew limit, on every input pin of a cell outside the clock tree at the slow corner whose net a standard cell
# drives
set slewed 0
set worst_slew 0
foreach pin [get_pins -filter "direction == input" */*] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  # the clock tree's pins are the tree's concern (clocks check), not this repair's
  if {[llength [get_property $pin clocks]]} {
    continue
  }
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {$slew <= $slew_limit} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [[[[sta::sta_to_db_pin $driver] getInst] getMaster] isBlock]} {
    continue
  }
  wire_add [[sta::sta_to_db_net $net] getName] $driver $pin 0
  incr slewed
}
puts "eco_wire: $slewed load pins over $slew_limit ps of slew (worst $worst_slew ps); [dict size $wires] wires in all"

proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
set core [$block getCoreArea]
set repeater_master [[ord::get_db] findMaster $::env(ECOWIRE_BUFFER)]
if {$repeater_master eq "NULL"} {
  error "eco_wire: no master $::env(ECOWIRE_BUFFER)"
}
set repeaters 0
set split 0
# Repeater positions follow the net's global-route guides, the path that its wire took, rather than the straight
# line from driver to loads: in the first run of this round (eco_wire_1) straight-line points fell on the partitions,
# the legalizer moved the repeaters up to 90 um to their edges, and wires of 177 um came back whole. The guides are
# chained from the driver's to the loads' by a breadth-first search over touching boxes; the path runs through the
# centres of their overlaps. Each target point then moves along the path to the nearest point that lies on no macro
# or partition (with its halo), so that the legalizer moves it little.
set blocked_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {4 * $dbu}]
    lappend blocked_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc point_blocked {x y} {
  global blocked_boxes
  foreach box $blocked_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
proc box_contains {box x y} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}
proc box_distance {box x y} {
  lassign $box x0 y0 x1 y1
  expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}
}
# the path from (x0, y0) to (x1, y1) along the net's guides, as a list of points; the straight line if the net has
# no guides or they don't join the two ends
proc guide_path {net x0 y0 x1 y1} {
  set boxes {}
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  set count [llength $boxes]
  if {!$count} {
    return [list straight [list [list $x0 $y0] [list $x1 $y1]]]
  }
  set start 0
  set goal 0
  for {set i 0} {$i < $count} {incr i} {
    if {[box_distance [lindex $boxes $i] $x0 $y0] < [box_distance [lindex $boxes $start] $x0 $y0]} {
      set start $i
    }
    if {[box_distance [lindex $boxes $i] $x1 $y1] < [box_distance [lindex $boxes $goal] $x1 $y1]} {
      set goal $i
    }
  }
  set previous [dict create $start -1]
  set queue [list $start]
  while {[llength $queue] && ![dict exists $previous $goal]} {
    set queue [lassign $queue current]
    lassign [lindex $boxes $current] ax0 ay0 ax1 ay1
    for {set i 0} {$i < $count} {incr i} {
      if {[dict exists $previous $i]} {
        continue
      }
      lassign [lindex $boxes $i] bx0 by0 bx1 by1
      if {$bx0 <= $ax1 && $ax0 <= $bx1 && $by0 <= $ay1 && $ay0 <= $by1} {
        dict set previous $i $current
        lappend queue $i
      }
    }
  }
  if {![dict exists $previous $goal]} {
    return [list straight [list [list $x0 $y0] [list $x1 $y1]]]
  }
  set chain [list $goal]
  while {[dict get $previous [lindex $chain 0]] >= 0} {
    set chain [linsert $chain 0 [dict get $previous [lindex $chain 0]]]
  }
  set points [list [list $x0 $y0]]
  for {set i 0} {$i < [llength $chain] - 1} {incr i} {
    lassign [lindex $boxes [lindex $chain $i]] ax0 ay0 ax1 ay1
    lassign [lindex $boxes [lindex $chain [expr {$i + 1}]]] bx0 by0 bx1 by1
    lappend points [list [expr {(max($ax0, $bx0) + min($ax1, $bx1)) / 2}] [expr {(max($ay0, $by0) + min($ay1, $by1)) / 2}]]
  }
  lappend points [list $x1 $y1]
  return [list guides $points]
}
# the point at length s along a path (Manhattan legs between its points), and the path's length
proc path_length {points} {
  set length 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] ax ay
    lassign [lindex $points $i] bx by
    set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
  }
  return $length
}
proc path_point {points s} {
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] ax ay
    lassign [lindex $points $i] bx by
    # each leg goes first along x, then along y
    set dx [expr {abs($bx - $ax)}]
    set dy [expr {abs($by - $ay)}]
    if {$s <= $dx} {
      return [list [expr {$ax + ($bx > $ax ? $s : -$s)}] $ay]
    }
    if {$s <= $dx + $dy} {
      set t [expr {$s - $dx}]
      return [list $bx [expr {$ay + ($by > $ay ? $t : -$t)}]]
    }
    set s [expr {$s - $dx - $dy}]
  }
  return [lindex $points end]
}
# the nearest point to length s along the path that lies on no macro, searched in steps of one micron
proc free_point {points s} {
  global dbu
  set length [path_length $points]
  set step $dbu
  for {set d 0} {$d <= $length} {set d [expr {$d + $step}]} {
    foreach t [list [expr {$s - $d}] [expr {$s + $d}]] {
      if {$t < 0 || $t > $length} {
        continue
      }
      lassign [path_point $points $t] x y
      if {![point_blocked $x $y]} {
        return [list $x $y $d]
      }
    }
  }
  lassign [path_point $points $s] x y
  return [list $x $y -1]
}
set followed 0
set shifted 0
set on_macro 0
set shifted_far 0
set not_split 0
set repeater_targets {}
dict for {net_name entry} $wires {
  set driver [dict get $entry driver]
  set loads [dict get $entry loads]
  lassign [pin_xy $driver] x0 y0
  set xs 0
  set ys 0
  foreach load $loads {
    lassign [pin_xy $load] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set x1 [expr {$xs / [llength $loads]}]
  set y1 [expr {$ys / [llength $loads]}]
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set delay [dict get $entry delay]
  if {$distance < $::env(ECOWIRE_MIN_UM)} {
    puts [format "eco_wire: %s kept (%.0f ps, loads %.0f um from the driver)" $net_name $delay $distance]
    continue
  }
  lassign [guide_path [$block findNet $net_name] $x0 $y0 $x1 $y1] source points
  if {$source eq "guides"} {
    incr followed
  }
  set length [path_length $points]
  set pieces [expr {max(2, int(ceil(sqrt(max($delay, 1.0) / $piece_target))),
                        int(ceil($length / double($dbu) / $::env(ECOWIRE_PIECE_UM))))}]
  # the repeaters' points first: a wire whose path has no point off the macros is kept (its repeater would stand on a
  # macro, where the legalizer finds no site near it: DPL-0036 on four such repeaters in eco_wire_5)
  set points_of {}
  for {set k [expr {$pieces - 1}]} {$k >= 1} {incr k -1} {
    dict set points_of $k [free_point $points [expr {$length * $k / double($pieces)}]]
  }
  if {[llength [lsearch -all -index 2 [dict values $points_of] -1]]} {
    incr on_macro
    puts [format "eco_wire: %s kept (%.0f ps, path %.0f um on %s with no point off a macro)" $net_name $delay \
            [expr {$length / double($dbu)}] $source]
    continue
  }
  # A repeater moved along the path by more than ECOWIRE_MAX_SHIFT of a piece no longer divides the wire: in
  # eco_wire_7 one moved 54 um along a 139 um path stood beside the far load, and its driver still drove the whole wire
  # (119 ps of wire and 79 ps in the repeater on the worst path, -189.2 ps once routed).
  set worst_shift 0
  foreach point [dict values $points_of] {
    set worst_shift [expr {max($worst_shift, [lindex $point 2])}]
  }
  if {$worst_shift > $::env(ECOWIRE_MAX_SHIFT) * $length / double($pieces)} {
    incr shifted_far
    puts [format "eco_wire: %s kept (%.0f ps, path %.0f um on %s, a repeater's point %.0f um off its place)" \
            $net_name $delay [expr {$length / double($dbu)}] $source [expr {$worst_shift / double($dbu)}]]
    continue
  }
  if {!$::env(ECOWIRE_SPLIT)} {
    incr not_split
    puts [format "eco_wire: %s kept (%.0f ps, path %.0f um on %s; ECOWIRE_SPLIT is 0)" $net_name $delay \
            [expr {$length / double($dbu)}] $source]
    continue
  }
  # from the far end back to the driver: each repeater takes the loads of the one before it
  set pins $loads
  set placed {}
  for {set k [expr {$pieces - 1}]} {$k >= 1} {incr k -1} {
    lassign [dict get $points_of $k] x y moved_by
    if {$moved_by != 0} {
      incr shifted
    }
    lappend placed [format "%.0f,%.0f%s" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                      [expr {$moved_by > 0 ? [format "(+%.0f)" [expr {$moved_by / double($dbu)}]] : ($moved_by < 0 ? "(on a macro)" : "")}]]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$repeater_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$repeater_master getHeight])}]
    set name eco_wire_$repeaters
    insert_buffer -buffer_cell $::env(ECOWIRE_BUFFER) -load_pins $pins -buffer_name $name -net_name ${name}_net
    # the new repeater is the driver of the first load's net now
    set inst ""
    foreach iterm [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || [[$inst getMaster] getName] ne $::env(ECOWIRE_BUFFER) || [dict exists $before_master [$inst getName]]} {
      error "eco_wire: insert_buffer left no new repeater on $net_name"
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    dict set repeater_targets [$inst getName] [list [expr {round($x)}] [expr {round($y)}]]
    # the repeater's input, now a load of the driver's net, takes the next repeater
    set pins {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      if {[[sta::sta_to_db_pin $pin] getInst] eq $inst} {
        lappend pins $pin
      }
    }
    if {[llength $pins] != 1} {
      error "eco_wire: the input of [$inst getName] is not on the net of [get_full_name $driver]"
    }
    incr repeaters
  }
  incr split
  puts [format "eco_wire: %s split in %d (%.0f ps, %d loads %.0f um from %s, path %.0f um on %s) at %s" $net_name \
          $pieces $delay [llength $loads] $distance [get_full_name $driver] [expr {$length / double($dbu)}] $source \
          [join $placed " "]]
}
puts "eco_wire: $split wires split by $repeaters repeaters; $followed followed their guides; $shifted repeaters moved\
  along the path off a macro; wires kept: $on_macro with no point off a macro, $shifted_far with a point too far off\
  its place, $not_split for ECOWIRE_SPLIT = 0"

# --- 2. repairs, with the changed nets estimated on M2 ----------------------------------------------------------
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
if {![regexp -line {^set_layer_rc -layer M2 -resistance (\S+) -capacitance (\S+)} $rc_text line m2_r m2_c]} {
  error "eco_wire: no M2 resistance and capacitance in $::env(PLATFORM_DIR)/setRC.tcl"
}
set_wire_rc -signal -resistance $m2_r -capacitance $m2_c
puts "eco_wire: changed nets estimated at M2's $m2_r kohm/um and $m2_c fF/um"

if {[info commands est::set_parasitics_src] eq ""} {
  error "eco_wire: this OpenROAD has no est::set_parasitics_src"
}
est::set_parasitics_src placement
puts "eco_wire: with the repeaters, new nets estimated"
report_worst_slack -max -digits 1
report_tns -max -digits 1

repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
puts "eco_wire: after slew repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
repair_timing -setup -setup_margin $::env(ECOWIRE_SETUP_MARGIN) -max_utilization $::env(ECO_MAX_UTILIZATION) \
  -skip_buffer_removal
puts "eco_wire: after setup repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
if {[info exists ::env(ECO_FREE_PORTS)] && $::env(ECO_FREE_PORTS) ne ""} {
  unset_case_analysis [get_ports $::env(ECO_FREE_PORTS)]
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) \
  -max_utilization $::env(ECO_MAX_UTILIZATION)
puts "eco_wire: after hold repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# --- 3. a buffer at each scan output port -----------------------------------------------------------------------
set port_master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "eco_wire: no port scan_out\[$chain\]"
  }
  set net [$port getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [llength [$net getITerms]] != 1} {
    error "eco_wire: scan_out\[$chain\] has [llength [$net getITerms]] pins on its net, not its driver alone"
  }
  if {[[[$driver getInst] getMaster] getName] eq [$port_master getName]} {
    puts "eco_wire: scan_out\[$chain\] already has a port buffer"
    continue
  }
  set inner [odb::dbNet_create $block "scan_out_inner_$chain"]
  $driver disconnect
  $driver connect $inner
  set buffer [odb::dbInst_create $block $port_master "scan_out_port_$chain"]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  puts "eco_wire: scan_out\[$chain\] now through [$buffer getName] from [[$driver getInst] getName]"
}
global_connect

# --- 4. legalize the new and resized cells around the others, reroute ------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before_location [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $before_master [$inst getName]] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Where the kept cells leave no site within reach of a new cell (DPL-0036 on four repeaters in eco_wire_5), the
# legalizer runs again with every cell free to move; the round reroutes every net, so moved cells cost no wire.
if {[catch {detailed_placement} message]} {
  puts "eco_wire: $message; legalized again with the kept cells free"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set far 0
set worst_move 0
dict for {name target} $repeater_targets {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco_wire: repeater $name was removed by the repairs"
    continue
  }
  lassign [$inst getLocation] x y
  set move [expr {(abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])) / double($dbu)}]
  set worst_move [expr {max($worst_move, $move)}]
  if {$move > 5} {
    incr far
    puts [format "eco_wire: repeater %s legalized %.1f um from its point" $name $move]
  }
}
puts [format "eco_wire: %d of %d repeaters legalized more than 5 um from their points (worst %.1f um)" $far \
        [dict size $repeater_targets] $worst_move]
puts "eco_wire: legalized"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

if {[info exists ::env(ECOWIRE_STOP_BEFORE_ROUTE)] && $::env(ECOWIRE_STOP_BEFORE_ROUTE) ne ""} {
  puts "eco_wire: stopped before routing (ECOWIRE_STOP_BEFORE_ROUTE)"
  exit 0
}

# The partition's abstract leaves a strip of 1.08 um at two of its edges without obstruction (its core's offset), and
# the top routed there: a wire in the strip on M2 ended 13 nm from the obstruction (signoff_5, routing, at u_part0's
# west edge). The partitions carry no pins on ECOWIRE_BLOCKED_LAYERS, so the top's wires are kept off their whole
# footprint on those layers.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $::env(ECOWIRE_BLOCKED_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  foreach layer_name $::env(ECOWIRE_BLOCKED_LAYERS) {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "eco_wire: no layer $layer_name"
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach pin_box [$mpin getGeometry] {
          if {[$pin_box getTechLayer] eq $layer} {
            error "eco_wire: [$inst getName] has a pin [$mterm getName] on $layer_name"
          }
        }
      }
    }
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "eco_wire: [$inst getName] kept free of top wires on $::env(ECOWIRE_BLOCKED_LAYERS)"
}

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_location $name] || [dict get $before_location $name] ne [$inst getLocation]} {
    dict set moved $name 1
  }
}
set stale 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stale
  }
}
puts "eco_wire: [dict size $moved] cells new or moved, wires of $stale nets rerouted"
global_route -end_incremental -allow_congestion

# As in the earlier rounds, every signal wire goes and the whole block is routed again on its guides.
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco_wire: wires of all $cleared routed signal nets taken away for a full detailed route"
set reports $::env(OUT)/reports
detailed_route -output_drc $reports/eco_wire_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_wire_antenna.rpt
# every net that joins two or more pins has a wire
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "eco_wire: [llength $open_nets] nets left without a wire: [lrange $open_nets 0 9]"
}
puts "eco_wire: every net of two or more pins has a wire"

filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(OUT)/eco_wire.odb
