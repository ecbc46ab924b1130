# A second repair round on the routed and repaired top (eco.odb), with the routes that the eco stage's reroute left:
# extracted once more, slew, setup and hold repaired with the changed nets estimated on placement and every other
# net on its extracted wires, the new and resized cells legalized around the others, and the block routed again in
# detail on its guides. Writes eco_round.odb, which the finish stage reads (FINISH_FROM = eco_round).
source flow/open.tcl
set_dont_use $::env(DONT_USE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set extract_spef $::env(OUT)/eco_round_in.spef
set extract_corners {slow fast}
source flow/extract.tcl
puts "eco_round: extracted"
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

remove_fillers
global_route -start_incremental
# changed nets estimated on placement, every other net on its extracted wires (see flow/fuling_tcc/eco_edits.tcl)
if {[info commands est::set_parasitics_src] eq ""} {
  error "eco_round: this OpenROAD has no est::set_parasitics_src"
}
est::set_parasitics_src placement

# slew, then setup in functional mode, then hold at the fast corner in functional mode with the scan enable free
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
puts "eco_round: after slew repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
# The eco stage's setup repair reached -0.4 ps on its estimates and the rerouted block read -147.5 ps (finish_4), so
# this round repairs to a wider margin, ECOROUND_SETUP_MARGIN.
# Without buffer removal, which can stop the round with GRT-0703 under the incremental global route (eco_edits.tcl).
repair_timing -setup -setup_margin $::env(ECOROUND_SETUP_MARGIN) -max_utilization $::env(ECO_MAX_UTILIZATION) \
  -skip_buffer_removal
puts "eco_round: after setup repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
if {[info exists ::env(ECO_FREE_PORTS)] && $::env(ECO_FREE_PORTS) ne ""} {
  unset_case_analysis [get_ports $::env(ECO_FREE_PORTS)]
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) \
  -max_utilization $::env(ECO_MAX_UTILIZATION)
puts "eco_round: after hold repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before_location [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $before_master [$inst getName]] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# With no site within reach of a new cell among the kept ones (DPL-0036), every cell is freed and legalized again: the
# round routes every net again.
if {[catch {detailed_placement} message]} {
  puts "eco_round: $message; legalized again with the kept cells free"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of nets that gained or lost a pin, or one of whose cells moved, go for the incremental global route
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
puts "eco_round: [dict size $moved] cells new or moved, wires of $stale nets rerouted"
global_route -end_incremental -allow_congestion

# As in the eco stage, every signal wire goes and the whole block is routed again on its guides.
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco_round: wires of all $cleared routed signal nets taken away for a full detailed route"
set reports $::env(OUT)/reports
detailed_route -output_drc $reports/eco_round_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_round_antenna.rpt

filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(OUT)/eco_round.odb
