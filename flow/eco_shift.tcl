# Hold in shift, repaired on the routed database in a session of its own ahead of flow/eco.tcl, with the whole
# shift SDC, its port budgets included. In the eco stage's session the functional SDC has been read first, and
# OpenSTA can't replace or unset an input delay that has a reference pin, so the shift SDC is read there without its
# port delays and the inputs' hold in shift (the APB inputs into registers behind the test clock mux) is not seen.
# The new cells are legalized around the locked ones, the wires of the nets they change are taken away, and the
# incremental global route gives those nets guides; flow/eco.tcl then reads this database.
source flow/open.tcl
set_dont_use $::env(DONT_USE)

# extraction as in flow/eco.tcl: the platform's via resistances on the cut layers, one extraction written to a SPEF
# and read for each corner
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach {line layer value} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rc_file]] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {[sta::resistance_ui_sta $value]}]
  incr vias
}
close $rc_file
if {$vias == 0} {
  error "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/eco_shift_in.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT)/eco_shift_in.spef
}
# the budgets count from the mean arrival with the wires extracted
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
puts "eco_shift: before repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -corner slow -group_path_count 5 -format end -digits 1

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
# The SPEF read leaves the resizer's parasitics source at detailed routing, for which it estimates no net that it
# changes (EST-0027: new hold buffers timed without their wires). With the source set to placement, changed nets get
# Steiner-tree estimates and every other net keeps its extracted wires.
if {[info commands est::set_parasitics_src] eq ""} {
  error "eco_shift: this OpenROAD has no est::set_parasitics_src"
}
est::set_parasitics_src placement
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) \
  -max_utilization $::env(ECO_MAX_UTILIZATION)
puts "eco_shift: after repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before_location [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $before_master [$inst getName]] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# With no site within reach of a new cell among the kept ones (DPL-0036), every cell is freed and legalized again: the
# moved cells lose their wires and are routed again.
if {[catch {detailed_placement} message]} {
  puts "eco_shift: $message; legalized again with the kept cells free"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
# the incremental global route has already taken the wires of the nets that repair changed
puts "eco_shift: [dict size $moved] cells new or moved, $stale nets changed, none of them left with a wire"
global_route -end_incremental -allow_congestion
global_connect

write_db $::env(OUT)/eco_shift.odb
