# The top's own edits in the eco stage, sourced by flow/eco.tcl on the routed database before repair, with the
# functional SDC read and the wires' parasitics extracted. Every edit prints what it changed.
#  0. test_mode gets a buffer at its pin, where the placement stage has not given it one.
#  1. With ECO_SCAN_OUT_GATE set, each scan_out[k] is driven through an AND with test_mode, so that it stays low
#     outside test mode, as the RTL's test-mode gate (earlier, its tie-off) does and as the bench checks on the
#     netlist. The RTL now has the gate, and the top leaves the setting out.
#  2. The flop ahead of each partition's scan_in[k] is one of the main clock's: a flop of another clock there is a
#     crossing into the partition in functional mode. A flop of another clock found there swaps places with the
#     nearest main-clock flop before it in the chain.
#  3. In shift the test clock muxes take clk on ECO_TEST_CLOCK_PIN. The tree builder balanced those pins as sinks,
#     about 0.5 ns late, so that the registers behind them missed hold from the inputs by as much. Each mux is
#     moved to the net of the core tree whose arrival puts its registers at the mean of the core's, through one new
#     buffer beside the mux, and the delay stages left without a load are removed.
#  4. Register clock pins whose slew at the slow corner is over ECO_CLOCK_SLEW_PS get a buffer of their own at
#     their centroid, one for each cluster of such pins on a leaf net.
#  5. A register that starts a setup miss and stands far from the loads of its outputs, with slack to spare at its
#     inputs, moves to those loads, and the buffers that its old place needed go.
#  6. The resizer's parasitics source is set to placement, and slew and setup are repaired ahead of the stage's hold
#     repair (see the end of this file).

set dbu [$block getDbUnitsPerMicron]

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_is_buffer {inst} {
  return [string match {BUF*} [[$inst getMaster] getName]]
}

# the instance (flop or partition) and pin that drive a pin's net, through buffers; "" for a port
proc eco_source {net} {
  while {$net ne "NULL"} {
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![eco_is_buffer $inst]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# clock root of a register, through clock buffers and gates, as the stitcher names it: a port, or a test clock mux
proc eco_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set parent [$driver getInst]
    set master [[$parent getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$parent findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$parent findITerm A] getNet]
    } else {
      return [$parent getName]
    }
  }
  return ""
}

proc eco_move {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc eco_place_near {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# 0. test_mode drives its loads across the die straight from the pin (buffer_ports leaves an input under case
# analysis alone): a buffer at the pin takes them, so that repair_design can buffer the net.
set test_mode_port [$block findBTerm test_mode]
set test_mode_net [$test_mode_port getNet]
if {[llength [$test_mode_net getITerms]] > 1} {
  set port_net $test_mode_net
  set test_mode_net [odb::dbNet_create $block test_mode_buffered]
  foreach iterm [$port_net getITerms] {
    eco_move $iterm $test_mode_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)] test_mode_input]
  set box [[lindex [$test_mode_port getBPins] 0] getBBox]
  eco_place_near $buffer [$box xMin] [expr {[$box yMin] - 2 * 270}]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $test_mode_net
  puts "eco: test_mode's [llength [$test_mode_net getITerms]] loads now on [$buffer getName]"
}

# 1. scan outputs gated by test_mode
set gate_chains [expr {[info exists ::env(ECO_SCAN_OUT_GATE)] && $::env(ECO_SCAN_OUT_GATE) ne "" ? $::env(SCAN_CHAINS) : 0}]
if {$gate_chains} {
  set and_master [[ord::get_db] findMaster $::env(ECO_SCAN_OUT_GATE)]
}
for {set chain 0} {$chain < $gate_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set driver [eco_driver $net]
  if {$driver eq ""} {
    error "eco: scan_out\[$chain\] has no driver"
  }
  if {[[[$driver getInst] getMaster] getName] eq [$and_master getName]} {
    puts "eco: scan_out\[$chain\] is already gated"
    continue
  }
  set chain_net [odb::dbNet_create $block "scan_out_ungated_$chain"]
  foreach iterm [$net getITerms] {
    eco_move $iterm $chain_net
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  lassign [[$driver getInst] getLocation] x y
  eco_place_near $gate $x $y
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $net
  puts "eco: scan_out\[$chain\] now through [$gate getName] from [[$driver getInst] getName]"
}

# 2. a main-clock flop ahead of each partition's scan input
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
# the flop whose output reaches each flop's SI
set previous {}
set following {}
foreach inst $flops {
  set source [eco_source [[$inst findITerm SI] getNet]]
  if {$source ne "" && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
    dict set previous [$inst getName] [$source getInst]
    dict set following [[$source getInst] getName] $inst
  }
}
set swaps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(PARTITIONS)} {
    continue
  }
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set part_pin [$inst findITerm "scan_in\[$chain\]"]
    set source [eco_source [$part_pin getNet]]
    if {$source eq "" || ![string match SDFH* [[[$source getInst] getMaster] getName]]} {
      continue
    }
    set flop [$source getInst]
    if {[eco_clock_root $flop] eq $::env(SCAN_CLOCK_ROOT)} {
      continue
    }
    # the nearest main-clock flop before it, not a synchronizer's first stage
    set other $flop
    set steps 0
    while {1} {
      if {![dict exists $previous [$other getName]] || [incr steps] > 100000} {
        error "eco: no $::env(SCAN_CLOCK_ROOT) flop before [$flop getName] in chain $chain"
      }
      set other [dict get $previous [$other getName]]
      if {[eco_clock_root $other] eq $::env(SCAN_CLOCK_ROOT) && ![string match $::env(SCAN_NOT_LAST) [$other getName]]} {
        break
      }
    }
    set flop_si [$flop findITerm SI]
    set other_si [$other findITerm SI]
    set flop_in [$flop_si getNet]
    set other_in [$other_si getNet]
    set flop_out [$part_pin getNet]
    if {[dict get $following [$other getName]] eq $flop} {
      # ... other -> flop -> partition becomes ... flop -> other -> partition
      eco_move $flop_si $other_in
      eco_move $other_si $flop_out
      eco_move $part_pin $flop_in
    } else {
      # ... other -> next ... flop -> partition becomes ... flop -> next ... other -> partition
      set next_si [[dict get $following [$other getName]] findITerm SI]
      set other_out [$next_si getNet]
      eco_move $flop_si $other_in
      eco_move $next_si $flop_out
      eco_move $other_si $flop_in
      eco_move $part_pin $other_out
    }
    incr swaps
    puts "eco: chain $chain: [$flop getName] ([eco_clock_root $flop]) and [$other getName] swapped ahead of\
      [$inst getName]/scan_in\[$chain\] after $steps links"
  }
}
puts "eco: $swaps scan flops swapped ahead of partitions"

# 3. test clock muxes balanced in shift (flow/fuling_tcc/test_clock_retap.tcl)
set ::retap_muxes $::env(ECO_TEST_CLOCK_MUXES)
set ::retap_pin $::env(ECO_TEST_CLOCK_PIN)
set ::retap_buffer $::env(ECO_CLOCK_BUFFER)
set ::retap_label eco
set ::retap_min_late $::env(ECO_TEST_CLOCK_TOLERANCE_PS)
set ::retap_parasitics {}
source flow/fuling_tcc/test_clock_retap.tcl

# back to functional mode
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# 4. clock pins with a slow slew
# get_property gives the slew in the session's time unit
set limit [sta::time_sta_ui [expr {$::env(ECO_CLOCK_SLEW_PS) * 1e-12}]]
set slow_pins {}
set slews {}
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  lappend slews $slew
  if {$slew > $limit} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "eco: no database pin for [sta::get_full_name $pin]"
    }
    dict lappend slow_pins [[$iterm getNet] getName] $iterm
  }
}
foreach bound {40 50 60 70 80 100} {
  set over [llength [lmap slew $slews {expr {$slew > [sta::time_sta_ui [expr {$bound * 1e-12}]] ? 1 : [continue]}}]]
  puts "eco: $over of [llength $slews] register clock pins over $bound ps at the slow corner"
}
# A leaf's slow pins are grouped in clusters of ECO_CLOCK_CLUSTER_UM about their first pin, one buffer at each
# cluster's centroid: a single buffer for a leaf whose slow registers lay 160 um apart left one pin at 85.5 ps.
set cluster_reach [expr {$::env(ECO_CLOCK_CLUSTER_UM) * $dbu}]
set count 0
dict for {net_name iterms} $slow_pins {
  set net [$block findNet $net_name]
  set clusters {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] sx sy members
      if {abs($px - $sx) + abs($py - $sy) <= $cluster_reach} {
        lset clusters $index [list $sx $sy [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $px $py [list $iterm]]
    }
  }
  foreach cluster $clusters {
    set members [lindex $cluster 2]
    set x 0
    set y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found px py
      set x [expr {$x + $px / double([llength $members])}]
      set y [expr {$y + $py / double([llength $members])}]
    }
    set leaf_net [odb::dbNet_create $block "eco_clknet_$count"]
    $leaf_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master "eco_clkbuf_$count"]
    eco_place_near $buffer $x $y
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf_net
    foreach iterm $members {
      eco_move $iterm $leaf_net
    }
    puts "eco: [llength $members] clock pins on $net_name over $::env(ECO_CLOCK_SLEW_PS) ps now on [$buffer getName]"
    incr count
  }
}
puts "eco: $count clock buffers for slow clock pins"

# 5. Launch registers far from their loads (between the markers below, which a probe may source on its own).
# Cause (runs fuling_tcc_place_22 to fuling_tcc_eco_round_5, the RTL of 77b062d): the row engine's stage-4 select
# u_intensity_acc.u_ifft.u_row.a_q4 was placed at y 244 um beside the stage-4 registers, while its 138 loads (the
# muxes of shared4 and bypass4) stand beside stages 1 to 3 at y 38 to 70 um. Its paths ran south through three BUFx6f
# repeaters of the placement stage and back north to u_twiddle4's rows at y 278 to 299 um, over 400 um of wire, and
# gave every register-to-register miss of the top (-111.9 ps once routed, eco_round_5), while its own D input had
# 757.9 ps of setup slack. A register that starts a setup miss at SS, with at least move_input_ps of setup slack on
# each of its inputs and more than move_min_um (Manhattan) from the centroid of the loads that its outputs reach
# through buffers, moves to that centroid; each buffer of those trees that stands more than move_min_um from the
# centroid of the loads behind it is taken out (its loads join its input net), and slew repair below buffers the
# nets again where they stand. The register's clock pin joins the leaf net of the nearest register of its clock
# domain (the first driver above the clock pin that is not a buffer) within move_clock_reach_um of its new place.
# The bounds are fixed here, not in the settings: a new variable would change the environment of every stage
# (flow/openroad.sh), and with it the placement.
#ECO-MOVE-BEGIN
set move_input_ps 300
set move_min_um 60
set move_clock_reach_um 40
set move_most 16
# the nets whose pins the move shifts: item 6 estimates them again, since the wires that the stage read were
# extracted where the register stood
set ::move_nets {}
proc eco_manhattan {ax ay bx by} {
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
# the loads behind a net through buffers: fills ::move_tree with buffer -> leaf points, returns the leaf points
proc eco_tree_leaves {net depth} {
  set points {}
  if {$depth > 40} {
    error "eco: buffer tree deeper than 40 at [$net getName]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[eco_is_buffer $inst]} {
      set out_net [[$inst findITerm Y] getNet]
      if {$out_net eq "NULL"} {
        continue
      }
      set below [eco_tree_leaves $out_net [expr {$depth + 1}]]
      dict set ::move_tree [$inst getName] $below
      set points [concat $points $below]
    } else {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend points [list $x $y]
  }
  return $points
}
proc eco_centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
proc eco_clock_domain {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return "net [$net getName]"
    }
    set inst [$driver getInst]
    if {![eco_is_buffer $inst]} {
      return "inst [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
# the path ends are read whole first: a pin's slack read afterwards may run the search again and free them
set move_starts {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max 0 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  if {[string first / [get_full_name $start]] < 0 || [catch {get_cells -of_objects $start} cell] || ![llength $cell]} {
    continue
  }
  set name [get_full_name $cell]
  if {![dict exists $move_starts $name]} {
    dict set move_starts $name [get_property $path_end slack]
  }
}
puts "eco: [dict size $move_starts] registers start a setup miss at SS"
set move_input_limit [sta::time_sta_ui [expr {$move_input_ps * 1e-12}]]
set moved_registers 0
set removed_buffers 0
dict for {name miss} $move_starts {
  if {$moved_registers >= $move_most} {
    puts "eco: $move_most registers moved, the rest left"
    break
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set cell [get_cells $name]
  set in_slack 1e30
  set gate 0
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set in_slack [expr {min($in_slack, $slack)}]
    }
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      set gate 1
    }
  }
  if {$gate || $in_slack < $move_input_limit} {
    continue
  }
  set ::move_tree {}
  set leaves {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set leaves [concat $leaves [eco_tree_leaves [$iterm getNet] 0]]
    }
  }
  if {![llength $leaves]} {
    continue
  }
  lassign [eco_centroid $leaves] cx cy
  set clock_pin [$inst findITerm CLK]
  lassign [$clock_pin getAvgXY] found rx ry
  set distance [expr {[eco_manhattan $rx $ry $cx $cy] / double($dbu)}]
  if {$distance <= $move_min_um} {
    continue
  }
  # the leaf net of the nearest register of the same clock domain around the centroid
  set domain [eco_clock_domain $clock_pin]
  set reach [expr {$move_clock_reach_um * $dbu}]
  set near {}
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_clock [$other findITerm CLK]
    if {$other_clock eq "NULL" || [$other_clock getNet] eq "NULL" || ![string match *DF* [[$other getMaster] getName]]} {
      continue
    }
    lassign [$other getLocation] ox oy
    set d [eco_manhattan $ox $oy $cx $cy]
    if {$d <= $reach} {
      lappend near [list $d $other_clock]
    }
  }
  set leaf_net ""
  foreach entry [lsort -real -index 0 $near] {
    set other_clock [lindex $entry 1]
    if {[eco_clock_domain $other_clock] eq $domain} {
      set leaf_net [$other_clock getNet]
      break
    }
  }
  if {$leaf_net eq ""} {
    puts [format "eco: %s (miss %.1f ps) stands %.1f um from its loads, but no register of its clock domain (%s) within %d um of them; left" \
            $name $miss $distance $domain $move_clock_reach_um]
    continue
  }
  # buffers far from their own loads go, except one that drives a port or no pin
  set gone {}
  dict for {buffer_name points} $::move_tree {
    set buffer [$block findInst $buffer_name]
    if {![llength $points] || [llength [[[$buffer findITerm Y] getNet] getBTerms]]} {
      continue
    }
    lassign [eco_centroid $points] bx by
    lassign [[$buffer findITerm A] getAvgXY] found ax ay
    if {[eco_manhattan $ax $ay $bx $by] / double($dbu) > $move_min_um} {
      lappend gone $buffer_name
    }
  }
  foreach buffer_name $gone {
    set buffer [$block findInst $buffer_name]
    set in_net [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        eco_move $iterm $in_net
      }
    }
    foreach bterm [$out_net getBTerms] {
      error "eco: buffer $buffer_name drives the port [$bterm getName]"
    }
    dict unset before_location $buffer_name
    lappend ::move_nets [$in_net getName]
    odb::dbInst_destroy $buffer
    if {[$out_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$out_net getWire]
    }
    odb::dbNet_destroy $out_net
    incr removed_buffers
  }
  set old_net [[$clock_pin getNet] getName]
  eco_move $clock_pin $leaf_net
  lassign [$inst getLocation] old_x old_y
  eco_place_near $inst [expr {$cx - [[$inst getBBox] getDX] / 2.0}] [expr {$cy - [[$inst getBBox] getDY] / 2.0}]
  # not locked for legalization below, and counted as moved for the router
  dict unset before_location $name
  # every signal net of the register: its outputs' trees and scan links, its data and scan inputs, its scan enable
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $iterm eq $clock_pin || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    lappend ::move_nets [$net getName]
  }
  incr moved_registers
  puts [format "eco: %s (miss %.1f ps, inputs %.1f ps) moved %.1f um from (%.1f %.1f) to the centroid of its %d loads (%.1f %.1f); %d of its %d tree buffers taken out (%s); clock from %s to %s" \
          $name $miss $in_slack $distance [expr {$old_x / double($dbu)}] \
          [expr {$old_y / double($dbu)}] [llength $leaves] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
          [llength $gone] [dict size $::move_tree] [join $gone " "] $old_net [$leaf_net getName]]
}
puts "eco: $moved_registers launch registers moved to their loads, $removed_buffers buffers taken out"
#ECO-MOVE-END

# 6. Repair on kept-up parasitics. After the SPEF that the stage read, the resizer's parasitics source is detailed
# routing, for which it estimates no net that it changes (EST-0027): new and changed nets would be timed without
# wires. With the source set to placement, a net that a repair changes gets a Steiner-tree estimate and every other
# net keeps its extracted wires. Slew and setup are repaired here, ahead of the stage's hold repair, which then keeps
# the setup slack; the stage's own setup repair at its end finds what hold repair left.
if {[info commands est::set_parasitics_src] eq ""} {
  error "eco: this OpenROAD has no est::set_parasitics_src"
}
est::set_parasitics_src placement
puts "eco: changed nets estimated on placement, the others on their extracted wires"
# The nets of a moved register keep the wires that the stage extracted where it stood, and the resizer counts as
# changed only the nets whose pins it connects itself, which a move does not. Each such net is therefore estimated
# again on placement here, so that the slew repair below and the stage's own, with the scan enable free, see its
# new length and buffer it.
proc eco_net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
}
# in ps, over the pins whose slew is timed (none of a net held by case analysis)
proc eco_net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco: no timing pin for $pin_name"
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, [sta::time_ui_sta $slew] * 1e12)}]
    }
  }
  return $worst
}
# est::estimate_parasitic_net needs the estimator bound to the block, which a repair command does on its first call:
# one repair of a single net comes first, on the first of these nets as read so far.
set move_estimated {}
set move_first 1
foreach net_name [lsort -unique $::move_nets] {
  set db_net [$block findNet $net_name]
  if {$db_net eq "NULL"} {
    # a removed buffer's input net that a later removal merged into the net above it, itself in the list
    continue
  }
  set net [sta::find_net $net_name]
  if {$net eq "NULL" || $net eq ""} {
    error "eco: no timing net for $net_name"
  }
  if {$move_first} {
    rsz::repair_net_cmd $net 0 $::env(ECO_SLEW_MARGIN) 0
    set move_first 0
  }
  est::estimate_parasitic_net $net
  lappend move_estimated $net_name
}
foreach net_name $move_estimated {
  set db_net [$block findNet $net_name]
  puts [format "eco: moved register's net %s estimated again: %d pins over %.1f um, worst slew %.1f ps" \
          $net_name [llength [$db_net getITerms]] [eco_net_span $db_net] [eco_net_worst_slew $db_net]]
}
puts "eco: [llength $move_estimated] nets of moved registers estimated on placement"
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
puts "eco: after the early slew repair"
foreach net_name $move_estimated {
  set db_net [$block findNet $net_name]
  if {$db_net ne "NULL"} {
    puts [format "eco: moved register's net %s after repair: %d pins over %.1f um, worst slew %.1f ps" \
            $net_name [llength [$db_net getITerms]] [eco_net_span $db_net] [eco_net_worst_slew $db_net]]
  }
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
# Without buffer removal, here and in the stage's last setup repair, as in eco_wire and eco_skew: removing a buffer
# under the incremental global route can stop the stage with GRT-0703 (no segment of the merged route at a pin).
set ::eco_setup_options {-skip_buffer_removal}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(ECO_MAX_UTILIZATION) \
  -skip_buffer_removal
puts "eco: after the early setup repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

