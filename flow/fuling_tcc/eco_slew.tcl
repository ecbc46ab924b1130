# A fifth repair round on the routed top (eco_skew.odb) whose detailed route keeps every wire that the round does not
# touch: only the nets that it changes are routed again.
#
# Cause (runs fuling_tcc_finish_10, signoff_11, eco_final_3): every earlier round ends with a full detailed route,
# which moves the worst paths by up to 120 ps against what the round read before it, and its slew repair runs on
# wires that the reroute then changes, so that 8 or 9 pins stayed over the slew limit (wire8058/A 0.426 ns, the
# inputs of the third round's repeaters). The last round (flow/fuling_tcc/eco_final.tcl) changes no wire, so it can
# neither buffer those nets nor lengthen the short paths from pix_ready, whose hold at FF (4.6 ps) stopped it from
# clocking the pixel registers later for pix_ready's setup, which flat timing reads 13.2 ps worse than the views.
#
# 1. The pixel branch: ECOSLEW_PIXEL_STAGES stages of the delay line ahead of clkbuf_pixel_start (nearest the pixel
#    registers first) take ECOFINAL_PIXEL_SLOW, as the last round would, so that hold repair below sees the later
#    pixel clock.
# 2. Slew repaired on the extracted wires with ECO_SLEW_MARGIN; hold repaired to ECOSLEW_HOLD_MARGIN at FF.
# 3. The new and resized cells are legalized with every other cell locked; the nets whose pins changed or one of whose
#    cells is new, moved or resized lose their wires, get guides from the incremental global route, and the detailed
#    router routes them among the kept wires. Then antennas, the check that every net of two or more pins has a wire,
#    and fill. Writes eco_slew.odb.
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

# --- 1. the pixel branch ---------------------------------------------------------------------------------------
set pixel_start [$block findInst clkbuf_pixel_start]
if {$pixel_start eq "NULL"} {
  error "eco_slew: no clkbuf_pixel_start"
}
set net [[$pixel_start findITerm A] getNet]
set slowed 0
while {$slowed < $::env(ECOSLEW_PIXEL_STAGES)} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    break
  }
  set inst [$driver getInst]
  if {![string match clkbuf_delay_* [$inst getName]] && ![string match eco_pixel_delay_* [$inst getName]]} {
    break
  }
  if {[[$inst getMaster] getName] eq $::env(ECOFINAL_PIXEL_CELL)} {
    replace_cell [$inst getName] $::env(ECOFINAL_PIXEL_SLOW)
    incr slowed
    puts "eco_slew: pixel delay stage [$inst getName] to $::env(ECOFINAL_PIXEL_SLOW)"
  }
  set net [[$inst findITerm A] getNet]
}
if {$slowed < $::env(ECOSLEW_PIXEL_STAGES)} {
  error "eco_slew: $slowed of $::env(ECOSLEW_PIXEL_STAGES) pixel delay stages found"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# --- 2. slew and hold --------------------------------------------------------------------------------------------
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
puts "eco_slew: after slew repair"
report_check_types -max_slew -violators
report_worst_slack -max -digits 1
repair_timing -hold -hold_margin $::env(ECOSLEW_HOLD_MARGIN) -max_utilization $::env(ECO_MAX_UTILIZATION)
puts "eco_slew: after hold repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# --- 3. legalize the new and resized cells around the others, route the changed nets ------------------------------
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
# a net keeps its wire unless its pins changed or one of its cells is new, moved or of another master
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    dict set touched $name 1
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
      if {[dict exists $touched [[$iterm getInst] getName]]} {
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
set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr kept
  }
}
puts "eco_slew: [dict size $touched] cells new, moved or changed; $kept of $wired_before wires kept, $stale taken\
  here, the rest by the edits"
global_route -end_incremental -allow_congestion

set reports $::env(OUT)/reports
detailed_route -output_drc $reports/eco_slew_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_slew_antenna.rpt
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
  error "eco_slew: [llength $open_nets] nets left without a wire: [lrange $open_nets 0 9]"
}
puts "eco_slew: every net of two or more pins has a wire"

filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(OUT)/eco_slew.odb
