# A fourth repair round on the routed top (eco_wire.odb): the registers that launch the worst setup paths are clocked
# earlier (useful skew), where their own inputs and outputs have room for it, and the strips between the partitions
# and the core's edge are closed on the resistive layers.
#
# Cause (finish_7, run fuling_tcc_signoff_7): the misses left at SS start at a few registers whose clock arrives late
# and whose inputs have slack to spare. The control registers ctl_shift and ctl_term_words stand in the west column
# and drive all four partitions; their clock tree branch runs east to the array's centre and back, so that they are
# clocked at 892 to 984 ps, while the partitions' clock pins see 490 ps and their paths into u_part2 and u_part3 need
# 616 ps of wire and repeaters (-77.1 ps). Their D inputs have 320 ps or more of setup slack, and those paths 481 ps
# of hold slack at FF. The result FIFO's return_bank[1] (D slack 413 ps) launches the next misses (-34.6 ps).
#
# Each register that starts a path with less than ECOSKEW_SLACK_PS of setup slack at SS gets a window for its clock
# arrival: no later than gives its worst out path ECOSKEW_MARGIN_PS of slack, and no earlier than leaves its worst
# input ECOSKEW_INPUT_MARGIN_PS of setup slack or, where each output drives one pin, its outputs
# ECOSKEW_HOLD_MARGIN_PS of hold at FF. Registers of one clock domain (the same clock gate, mux or port above them
# through buffers only) within ECOSKEW_CLUSTER_UM of each other form a group, whose window is the overlap of its
# members'. The group is clocked from the tap point of its domain's buffer tree (an input pin of one of its buffers, with at most ECOSKEW_TAP_SLEW_PS of slew) within
# ECOSKEW_REACH_UM that needs the fewest delay buffers to land in the window: a chain of ECOSKEW_BUFFER cells starts
# at the tap point and its last cell drives the group's clock pins, from the group's centre where the chain has delay
# buffers, else from the tap point, so that the tap net takes no long stub. The arrival is measured on Steiner
# estimates of the new nets, and the chain is made one buffer shorter or longer until it lands in the window. Then
# setup and functional hold are repaired, the new cells are legalized around the others, and the changed nets get
# guides by the incremental global route. The capture side (with ECOSKEW_CAPTURE 1; off, see settings.mk) does the
# same the other way for a register that ends a path from an input port under ECOSKEW_SLACK_PS: it is clocked later,
# no earlier than gives that path ECOSKEW_MARGIN_PS (aimed ECOSKEW_AIM_PS later still) and no later than leaves its
# outputs ECOSKEW_MARGIN_PS of setup slack and its short inputs ECOSKEW_HOLD_MARGIN_PS of hold at FF; the port budgets
# count from the mean clock arrival, before which the pixel registers were clocked. Writes eco_skew_edit.odb; hold in
# shift is repaired on it in a session of its own (flow/eco_shift.tcl) and the block is routed by
# flow/fuling_tcc/eco_droute.tcl.
source flow/open.tcl
set_dont_use $::env(DONT_USE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set extract_spef $::env(OUT)/eco_skew_in.spef
set extract_corners {slow fast}
source flow/extract.tcl
puts "eco_skew: extracted"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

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

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# --- 0. the strips between the partitions and the core's edge --------------------------------------------------
# u_part0's north edge stands 0.98 um inside the core's and u_part2's south edge 1.02 um; the partitions obstruct
# M1 to M6 and M7 runs across them, so that a horizontal top wire can pass a partition only in such a strip. The
# global router took M2 there (46 ohm/um, the kit's most resistive routing layer): 14 nets ran 177 to 183 um on M2
# north of u_part0 and 5 south of u_part2 (finish_7), and they gave the 14 slew misses of signoff_7 (up to 0.517 ns)
# and wires of 199 ps on the control paths. The strips are closed on ECOSKEW_STRIP_LAYERS, which leaves M6
# (11.9 ohm/um) for such a wire, and the nets that ran there are routed again.
set strip_reach [expr {round($::env(ECOSKEW_STRIP_UM) * $dbu)}]
# The abstract obstructs the partition's layers only from 1.08 um inside its north and west edges (its core's offset),
# and in the first run of this round seven nets still ran 176 to 181 um on M2 and M4 in that band (296.4 to 297.0 um,
# north of u_part0), at 324 to 353 ps of slew: each strip reaches ECOSKEW_STRIP_INSET_UM into the partition.
set strip_inset [expr {round($::env(ECOSKEW_STRIP_INSET_UM) * $dbu)}]
set die [$block getDieArea]
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $::env(ECOWIRE_BLOCKED_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  if {[$core yMax] - [$box yMax] <= $strip_reach} {
    lappend strips [list [$inst getName] north [$box xMin] [expr {[$box yMax] - $strip_inset}] [$box xMax] [$die yMax]]
  }
  if {[$box yMin] - [$core yMin] <= $strip_reach} {
    lappend strips [list [$inst getName] south [$box xMin] [$die yMin] [$box xMax] [expr {[$box yMin] + $strip_inset}]]
  }
  if {[$core xMax] - [$box xMax] <= $strip_reach} {
    lappend strips [list [$inst getName] east [expr {[$box xMax] - $strip_inset}] [$box yMin] [$die xMax] [$box yMax]]
  }
  if {[$box xMin] - [$core xMin] <= $strip_reach} {
    lappend strips [list [$inst getName] west [$die xMin] [$box yMin] [expr {[$box xMin] + $strip_inset}] [$box yMax]]
  }
  # the strip reaches into the partition's own free edge, where it may have no pin on the closed layers
  foreach strip [lrange $strips end-3 end] {
    lassign $strip part side x0 y0 x1 y1
    if {$part ne [$inst getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set rect [$iterm getBBox]
      if {!([$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1)} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach pin_box [$mpin getGeometry] {
          set layer [[$pin_box getTechLayer] getName]
          if {[lsearch -exact $::env(ECOSKEW_STRIP_LAYERS) $layer] >= 0} {
            error "eco_skew: [$inst getName] has a pin [[$iterm getMTerm] getName] on $layer in its $side strip"
          }
        }
      }
    }
  }
}
proc boxes_overlap {a0 a1 a2 a3 b0 b1 b2 b3} {
  expr {$a2 > $b0 && $a0 < $b2 && $a3 > $b1 && $a1 < $b3}
}
# no cell with a signal pin may stand in a strip, since its pins would lose their access
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  foreach strip $strips {
    lassign $strip part side x0 y0 x1 y1
    if {[boxes_overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax] $x0 $y0 $x1 $y1]} {
      error "eco_skew: [$inst getName] stands in the $side strip of $part"
    }
  }
}
set strip_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    set layer [[$guide getLayer] getName]
    foreach strip $strips {
      lassign $strip part side x0 y0 x1 y1
      if {[lsearch -exact $::env(ECOSKEW_STRIP_LAYERS) $layer] >= 0 &&
          [boxes_overlap [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $x0 $y0 $x1 $y1]} {
        dict set strip_nets [$net getName] 1
      }
    }
  }
}
foreach strip $strips {
  lassign $strip part side x0 y0 x1 y1
  foreach layer_name $::env(ECOSKEW_STRIP_LAYERS) {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "eco_skew: no layer $layer_name"
    }
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  }
  puts [format "eco_skew: the %s strip of %s (%.2f %.2f %.2f %.2f) closed on %s" $side $part [expr {$x0 / double($dbu)}] \
          [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $::env(ECOSKEW_STRIP_LAYERS)]
}
puts "eco_skew: [dict size $strip_nets] nets ran in the strips on $::env(ECOSKEW_STRIP_LAYERS): [dict keys $strip_nets]"

# the incremental global route starts ahead of every edit (eco_wire.tcl: a net made before it gets no guide), and
# after the strips are closed, so that its capacities count them
remove_fillers
global_route -start_incremental
if {[info commands est::set_parasitics_src] eq ""} {
  error "eco_skew: this OpenROAD has no est::set_parasitics_src"
}
est::set_parasitics_src placement

set buffer_master [[ord::get_db] findMaster $::env(ECOSKEW_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "eco_skew: no master $::env(ECOSKEW_BUFFER)"
}

# times below are in the session's unit, ps
proc number_or {value fallback} {
  if {[string is double -strict $value]} {
    return $value
  }
  return $fallback
}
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
proc is_buffer {cell} {
  return [string match BUF* [get_property $cell ref_name]]
}
# the clock domain of a clock pin: the first driver above it that is not a buffer (a clock gate, mux or inverter), or
# the port that drives the tree
proc domain_root {pin} {
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return [list net $net]
    }
    set cell [get_cells -of_objects $driver]
    if {![is_buffer $cell]} {
      return [list pin $driver]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}
# every input pin of a buffer in the domain's tree, with its arrival and place: the possible tap points
proc domain_taps {root} {
  lassign $root kind object
  if {$kind eq "net"} {
    set nets [list $object]
  } else {
    set nets [list [get_nets -of_objects $object]]
  }
  set taps {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {![is_buffer $cell]} {
        continue
      }
      # the tree's dummy loads (clkload) drive nothing
      set out_net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {$out_net eq "" || $out_net eq "NULL"} {
        continue
      }
      lappend nets $out_net
      lassign [pin_xy $pin] x y
      # A tap at the slow far end of a long wire delays the rest of its tree: in the first run of this round a tap on
      # net7963 (116 ps of slew) took 181 ps there and made 20 ps of hold misses at FF under leaf_24.
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew > $::env(ECOSKEW_TAP_SLEW_PS)} {
        incr ::taps_slow
        continue
      }
      # the database's name of the net, which chain_build finds again: the timer's name escapes characters that the
      # database keeps as they are (the first run on the 441.36 um outline stopped at ODB-0440 on such a tap)
      lappend taps [list [[sta::sta_to_db_net $net] getName] [get_property $pin arrival_max_rise] $x $y]
    }
  }
  return $taps
}

# --- 0b. the pixel branch against the mean clock arrival -------------------------------------------------------
# The clock tree stage balances the pixel port registers' branch to the mean arrival of the top's registers on
# placement estimates. Sign-off holds port registers within 50 ps of that mean, and on the routed top of finish_9 the
# pixel registers were 64.6 ps after it (signoff_10): the branch's delay line (clkbuf_delay_* between the centre and
# clkbuf_pixel_start) is shortened, one stage at a time, or lengthened, until every one of those registers stands
# within ECOSKEW_PIXEL_TOLERANCE_PS of it on the extracted wires. The hold buffers that the pixel input ports
# (ECOSKEW_UNBUFFER_PORTS) carried ahead of their first cell, for registers clocked that late, are taken out; hold
# repair below puts back what the new arrivals need, on the short branches only.
proc clock_pins_of_leaves {pattern} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $names
}
proc pixel_offset {names} {
  lassign [::clock_arrival::measure clk] name pins means
  set top [dict get $means slow]
  set sum 0.0
  set first 1e9
  set last -1e9
  foreach pin_name $names {
    set pin [sta::find_pin $pin_name]
    set time [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
    set sum [expr {$sum + $time}]
    set first [expr {min($first, $time)}]
    set last [expr {max($last, $time)}]
  }
  return [lmap value [list [expr {$sum / [llength $names]}] $first $last $top] {expr {$value * 1e12}}]
}
set pixel_names [clock_pins_of_leaves clkbuf_pixel_leaf_*]
set pixel_start [$block findInst clkbuf_pixel_start]
if {[llength $pixel_names] && $pixel_start ne "NULL"} {
  set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    lassign [pixel_offset $pixel_names] pixel first last top
    puts [format "eco_skew: pixel registers (%d) at %.1f ps (%.1f to %.1f), mean of the top's registers %.1f ps at SS" \
            [llength $pixel_names] $pixel $first $last $top]
    set tolerance $::env(ECOSKEW_PIXEL_TOLERANCE_PS)
    if {$last - $top <= $tolerance && $first - $top >= -$tolerance} {
      break
    }
    set start_net [[$pixel_start findITerm A] getNet]
    set driver [$start_net getFirstOutput]
    if {$last - $top > $tolerance} {
      # the stage that drives the line's start, if it is a delay stage of the tree stage or of this round
      if {$driver eq "NULL" || ![string match clkbuf_delay_* [[$driver getInst] getName]] &&
          ![string match eco_pixel_delay_* [[$driver getInst] getName]]} {
        puts "eco_skew: no delay stage left ahead of clkbuf_pixel_start"
        break
      }
      set stage [$driver getInst]
      set in_net [[$stage findITerm A] getNet]
      set out_net [[$stage findITerm Y] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $stage} {
          $iterm disconnect
          $iterm connect $in_net
        }
      }
      puts "eco_skew: pixel delay stage [$stage getName] taken out"
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $out_net
    } else {
      set stage [odb::dbInst_create $block $delay_master eco_pixel_delay_$added]
      set box [$pixel_start getBBox]
      $stage setLocation [$box xMin] [expr {[$box yMin] - 2 * [$delay_master getHeight]}]
      $stage setPlacementStatus PLACED
      set net [odb::dbNet_create $block eco_pixel_delay_net$added]
      $net setSigType CLOCK
      [$stage findITerm A] connect $start_net
      [$stage findITerm Y] connect $net
      [$pixel_start findITerm A] disconnect
      [$pixel_start findITerm A] connect $net
      puts "eco_skew: pixel delay stage eco_pixel_delay_$added added"
      incr added
    }
  }
  foreach port $::env(ECOSKEW_UNBUFFER_PORTS) {
    set net [[$block findBTerm $port] getNet]
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set buffer [[lindex $loads 0] getInst]
      if {![string match hold* [$buffer getName]]} {
        break
      }
      set out_net [[$buffer findITerm Y] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      puts "eco_skew: hold buffer [$buffer getName] taken off $port"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out_net
    }
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
} else {
  puts "eco_skew: no pixel branch found (clkbuf_pixel_leaf_*, clkbuf_pixel_start)"
}

# --- 1. the registers and their windows ------------------------------------------------------------------------
set margin $::env(ECOSKEW_MARGIN_PS)
set input_margin $::env(ECOSKEW_INPUT_MARGIN_PS)
set registers {}
# the path ends are read whole first: a pin's slack read afterwards may run the search again and free them
set start_cells {}
set end_cells {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $::env(ECOSKEW_SLACK_PS) -sort_by_slack] {
  set start [get_property $path_end startpoint]
  # A path from an input port has no register to move at its start; where it ends at a register, that register may
  # be clocked later (the capture side). A port's name has no '/', and get_cells of a port gives the cell that its
  # net drives (the input buffer), which the first version of this round took for a launch register.
  if {[string first / [get_full_name $start]] < 0 || [catch {get_cells -of_objects $start} cell] || ![llength $cell]} {
    set end [get_property $path_end endpoint]
    if {$::env(ECOSKEW_CAPTURE) && ![catch {get_cells -of_objects $end} end_cell] && [llength $end_cell]} {
      dict set end_cells [get_full_name $end_cell] $end_cell
    }
    continue
  }
  dict set start_cells [get_full_name $cell] $cell
}
set candidates {}
dict for {name cell} $start_cells {
  lappend candidates launch $name $cell
}
dict for {name cell} $end_cells {
  if {![dict exists $start_cells $name]} {
    lappend candidates capture $name $cell
  }
}
foreach {kind name cell} $candidates {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  # the register's clock pin: its input that the clock network reaches
  set start ""
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      set start $pin
    }
  }
  if {$start eq ""} {
    puts "eco_skew: $name has no clock pin, left"
    continue
  }
  set arrival [get_property $start arrival_max_rise]
  set out_slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set out_slack [expr {min($out_slack, [number_or [get_property $pin slack_max] 1e9])}]
  }
  set in_slack 1e9
  set in_hold 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {$pin eq $start} {
      continue
    }
    set pin_slack [number_or [get_property $pin slack_max] 1e9]
    set in_slack [expr {min($in_slack, $pin_slack)}]
    # Hold counts at the inputs whose setup is short, where a hold buffer would lengthen the path that the capture
    # side is to mend; elsewhere (the scan input) hold repair delays a short branch alone.
    if {$pin_slack < $::env(ECOSKEW_SLACK_PS)} {
      set in_hold [expr {min($in_hold, [number_or [get_property $pin slack_min] 1e9])}]
    }
  }
  # a clock gate is not moved: its arrival is that of every register behind it
  set gate 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      set gate 1
    }
  }
  if {$gate} {
    puts "eco_skew: $name drives a clock, left"
    continue
  }
  # Where each output of the register drives a single pin, a hold buffer for any of its paths lands on the stem of
  # all of them, so that the outputs' hold slack at FF bounds the advance too, scaled by the clock's FF to SS ratio at
  # this pin: in the first run of this round the row engine's a3 registers (one load each, a hold buffer already on
  # it for the next scan flop), clocked 70 ps earlier, got four more hold buffers there, and their setup path went
  # from -29.5 to -65.8 ps once routed. Where an output drives several pins, hold repair delays the short branch alone.
  set stem 1
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 1} {
      set stem 0
    }
  }
  set out_hold 1e9
  if {$stem} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set out_hold [expr {min($out_hold, [number_or [get_property $pin slack_min] 1e9])}]
    }
  }
  set ratio [expr {[get_property $start arrival_min_rise] / double($arrival)}]
  if {$kind eq "launch"} {
    set late [expr {$arrival + $out_slack - $margin}]
    set early [expr {max($arrival - ($in_slack - $input_margin),
                         $arrival - ($out_hold - $::env(ECOSKEW_HOLD_MARGIN_PS)) / $ratio)}]
  } else {
    # The capture side, for a register that ends a path from an input port: clocked no earlier than gives its worst
    # input ECOSKEW_MARGIN_PS of setup slack, and no later than leaves its outputs ECOSKEW_MARGIN_PS of setup slack
    # and its inputs ECOSKEW_HOLD_MARGIN_PS of hold at FF (scaled by the clock's FF to SS ratio at this pin). The
    # port budgets count from the mean clock arrival, and the pixel registers that pix_ready reaches through its
    # logic were clocked 97 ps before it at SS (run flat_4: -30.5 ps).
    set early [expr {$arrival - $in_slack + $margin}]
    set late [expr {min($arrival + $out_slack - $margin,
                        $arrival + ($in_hold - $::env(ECOSKEW_HOLD_MARGIN_PS)) / $ratio)}]
  }
  set root [domain_root $start]
  set domain [get_full_name [lindex $root 1]]
  puts [format "eco_skew: %s (%s) clocked at %.1f ps by %s, out slack %.1f, in slack %.1f, out hold %.1f, in hold\
    %.1f: window %.1f to %.1f ps" $name $kind $arrival $domain $out_slack $in_slack $out_hold $in_hold $early $late]
  if {$early > $late} {
    puts "eco_skew: $name has no room, left"
    continue
  }
  lassign [pin_xy $start] x y
  dict set registers $name [dict create pin $start arrival $arrival early $early late $late domain $domain root $root \
                              x $x y $y net [[[sta::sta_to_db_pin $start] getNet] getName] kind $kind]
}
puts "eco_skew: [dict size $registers] registers to clock earlier (launch) or later (capture)"

# The strips' nets lose their wires and are routed again: a pin taken off and put back marks a net for the
# incremental route. This comes after the registers are chosen on the extracted wires, since the timer then
# estimates those nets on a Steiner tree.
dict for {name unused} $strip_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}

# groups: one domain and one side, single linkage within the cluster reach
set reach [expr {$::env(ECOSKEW_CLUSTER_UM) * $dbu}]
set groups {}
dict for {name entry} $registers {
  set joined {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    if {[dict get $group domain] ne [dict get $entry domain] || [dict get $group kind] ne [dict get $entry kind]} {
      continue
    }
    foreach member [dict get $group members] {
      set other [dict get $registers $member]
      if {abs([dict get $other x] - [dict get $entry x]) + abs([dict get $other y] - [dict get $entry y]) <= $reach} {
        lappend joined $index
        break
      }
    }
  }
  set members [list $name]
  foreach index [lsort -integer -decreasing $joined] {
    set members [concat $members [dict get [lindex $groups $index] members]]
    set groups [lreplace $groups $index $index]
  }
  lappend groups [dict create domain [dict get $entry domain] root [dict get $entry root] members $members \
                   kind [dict get $entry kind]]
}

# --- 2. a chain for each group ---------------------------------------------------------------------------------
set stage_ps $::env(ECOSKEW_DELAY_PS)
set wire_ps $::env(ECOSKEW_WIRE_PS_PER_UM)
set tap_reach [expr {$::env(ECOSKEW_REACH_UM) * $dbu}]
set made 0
proc place_at {inst x y} {
  global core
  set master [$inst getMaster]
  set x [expr {min(max(round($x), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round($y), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
# the chain: count delay buffers at the tap point, then the group's buffer at its centre; with no delay buffer the
# group's buffer stands at the tap point, so that the tap net takes no long stub
proc chain_build {label tap_net tx ty gx gy count members} {
  global block buffer_master
  set insts {}
  set nets {}
  set from [$block findNet $tap_net]
  if {$from eq "NULL"} {
    error "eco_skew: no net $tap_net in the database"
  }
  for {set k 0} {$k <= $count} {incr k} {
    set net [odb::dbNet_create $block "${label}_net$k"]
    $net setSigType CLOCK
    set inst [odb::dbInst_create $block $buffer_master "${label}_buf$k"]
    if {$k < $count || $count == 0} {
      place_at $inst [expr {$tx + $k * [$buffer_master getWidth]}] $ty
    } else {
      place_at $inst $gx $gy
    }
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $net
    lappend insts $inst
    lappend nets $net
    set from $net
  }
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $from
  }
  return [list $insts $nets]
}
proc chain_remove {chain members original} {
  global block
  foreach iterm $members net_name $original {
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
  }
  lassign $chain insts nets
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}
set group_index 0
foreach group $groups {
  set members [dict get $group members]
  set early -1e9
  set late 1e9
  set gx 0
  set gy 0
  set latest 0
  set earliest 1e9
  foreach member $members {
    set entry [dict get $registers $member]
    set early [expr {max($early, [dict get $entry early])}]
    set late [expr {min($late, [dict get $entry late])}]
    set gx [expr {$gx + [dict get $entry x] / double([llength $members])}]
    set gy [expr {$gy + [dict get $entry y] / double([llength $members])}]
    set latest [expr {max($latest, [dict get $entry arrival])}]
    set earliest [expr {min($earliest, [dict get $entry arrival])}]
  }
  set kind [dict get $group kind]
  set label "eco_skew_$group_index"
  incr group_index
  if {$early > $late} {
    puts "eco_skew: $label ([llength $members] registers) has no common window, left: $members"
    continue
  }
  # a launch group is moved as little as its window allows, plus ECOSKEW_AIM_PS; so is a capture group
  if {$kind eq "launch"} {
    set aim [expr {max($early, $late - $::env(ECOSKEW_AIM_PS))}]
  } else {
    set aim [expr {min($late, $early + $::env(ECOSKEW_AIM_PS))}]
  }
  # the tap that needs the fewest delay buffers, then the nearest
  set best {}
  set ::taps_slow 0
  set taps [domain_taps [dict get $group root]]
  puts "eco_skew: $label: [llength $taps] tap points in its domain, $::taps_slow more over $::env(ECOSKEW_TAP_SLEW_PS) ps"
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$distance > $tap_reach} {
      continue
    }
    set base [expr {$arrival + $stage_ps + $wire_ps * $distance / double($dbu)}]
    if {$base > $late} {
      continue
    }
    set count [expr {max(0, int(round(($aim - $base) / double($stage_ps))))}]
    set score [expr {$count * 1e6 + $distance}]
    if {![llength $best] || $score < [lindex $best 0]} {
      set best [list $score $net $x $y $count $arrival]
    }
  }
  if {![llength $best]} {
    puts [format "eco_skew: %s (%d registers, window %.1f to %.1f ps) has no tap within %s um, left: %s" $label \
            [llength $members] $early $late $::env(ECOSKEW_REACH_UM) $members]
    continue
  }
  lassign $best score tap_net tx ty count tap_arrival
  set iterms {}
  set pins {}
  set original {}
  foreach member $members {
    set pin [dict get [dict get $registers $member] pin]
    lappend pins $pin
    lappend iterms [sta::sta_to_db_pin $pin]
    lappend original [dict get [dict get $registers $member] net]
  }
  set tried {}
  while {1} {
    set chain [chain_build $label $tap_net $tx $ty $gx $gy $count $iterms]
    set first 1e9
    set last -1e9
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      set first [expr {min($first, $arrival)}]
      set last [expr {max($last, $arrival)}]
    }
    dict set tried $count 1
    puts [format "eco_skew: %s tap %s (%.1f ps at %.1f %.1f) and %d delay buffers: %d registers at %.1f to %.1f ps,\
      window %.1f to %.1f" $label $tap_net $tap_arrival [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}] \
            $count [llength $pins] $first $last $early $late]
    if {$last > $late && $count > 0 && ![dict exists $tried [expr {$count - 1}]]} {
      chain_remove $chain $iterms $original
      incr count -1
      continue
    }
    if {$first < $early && ![dict exists $tried [expr {$count + 1}]]} {
      chain_remove $chain $iterms $original
      incr count
      continue
    }
    break
  }
  # A launch group must keep its inputs' window and end earlier than it was; a capture group must keep its outputs'
  # and its hold window and start later than it was.
  if {($kind eq "launch" && ($first < $early || $last >= $latest)) ||
      ($kind eq "capture" && ($last > $late || $first <= $earliest))} {
    puts "eco_skew: $label ($kind) lands outside its window or with no gain, taken away"
    chain_remove $chain $iterms $original
    continue
  }
  incr made
  puts [format "eco_skew: %s (%s) kept: %s" $label $kind [join $members " "]]
}
puts "eco_skew: $made groups clocked earlier or later"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# --- 3. repairs, then legalization and guides -------------------------------------------------------------------
repair_timing -setup -setup_margin $::env(ECOSKEW_SETUP_MARGIN) -max_utilization $::env(ECO_MAX_UTILIZATION) \
  -skip_buffer_removal
puts "eco_skew: after setup repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
if {[info exists ::env(ECO_FREE_PORTS)] && $::env(ECO_FREE_PORTS) ne ""} {
  unset_case_analysis [get_ports $::env(ECO_FREE_PORTS)]
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) \
  -max_utilization $::env(ECO_MAX_UTILIZATION)
puts "eco_skew: after hold repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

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
  puts "eco_skew: $message; legalized again with the kept cells free"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco_skew: legalized"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1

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
  if {$changed} {
    incr stale
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco_skew: [dict size $moved] cells new or moved, $stale nets changed, none of them left with a wire"
global_route -end_incremental -allow_congestion
global_connect

write_db $::env(OUT)/eco_skew_edit.odb
