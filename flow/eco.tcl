source flow/open.tcl
set_dont_use $::env(DONT_USE)

# constraints with the tree built, functional mode, extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
# The technology LEF gives the cuts no resistance, so extraction would count every via as 0 ohm. The platform's via
# resistances in setRC.tcl are put on the cut layers first.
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
puts "eco: $vias cut layers given the platform's via resistance, V1 [[[ord::get_db_tech] findLayer V1] getResistance] ohm"
# Extracted once, then read for each corner: extract_parasitics alone in a session of two corners left the slow
# corner's setup 230 ps better than the same wires read from a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/eco_in.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT)/eco_in.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# where every cell stands and what every net joins, to find the wires that the repair makes stale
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

# a level's own edits, such as the top's (flow/LEVEL/eco_edits.tcl)
remove_fillers
global_route -start_incremental
if {[file exists flow/$::env(LEVEL)/eco_edits.tcl]} {
  source flow/$::env(LEVEL)/eco_edits.tcl
}

# Slew and capacitance, with ECO_SLEW_MARGIN percent kept below the limits, then hold in shift and in functional
# mode, then setup, repaired on the extracted parasitics. Ports in ECO_FREE_PORTS (scan enable) are left free of
# their case analysis in functional mode, so that the scan links' hold is repaired there too.
proc eco_free_ports {} {
  if {[info exists ::env(ECO_FREE_PORTS)] && $::env(ECO_FREE_PORTS) ne ""} {
    unset_case_analysis [get_ports $::env(ECO_FREE_PORTS)]
  }
}
eco_free_ports
repair_design -slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]

# Hold in shift: the shift SDC without its port delays, since OpenSTA can't replace an input delay that has a
# reference pin on another clock.
set constraints [open $::env(SDC_SHIFT)]
set lines [lsearch -all -inline -not -regexp [split [read $constraints] \n] {set_(input|output)_delay|at_mean_arrival}]
close $constraints
set shift_sdc $::env(OUT)/eco_shift.sdc
set file [open $shift_sdc w]
puts $file [join $lines \n]
close $file
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) \
  -max_utilization $::env(ECO_MAX_UTILIZATION)

read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
eco_free_ports
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) \
  -max_utilization $::env(ECO_MAX_UTILIZATION)

# Repair can leave endpoints short of the margin (RSZ-0064). Each gets delay buffers of its own ahead of its pin,
# one at a time, until it meets the margin or has the most that are allowed.
set margin $::env(ECO_HOLD_MARGIN)
set delay_cell [lindex [get_lib_cells */$::env(ECO_DELAY_BUFFER)] 0]
set added 0
for {set round 0} {$round < $::env(ECO_DELAY_BUFFERS_MAX)} {incr round} {
  set ends [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 10000 \
    -endpoint_path_count 1]
  if {![llength $ends]} {
    break
  }
  foreach path_end $ends {
    set pin [get_property $path_end endpoint]
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pin -buffer_name eco_hold_$added \
      -net_name eco_hold_net_$added
    incr added
  }
}
puts "eco: $added delay buffers ahead of endpoints that repair left short"

# a level's edits may add options, such as -skip_buffer_removal
if {![info exists ::eco_setup_options]} {
  set ::eco_setup_options {}
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_utilization $::env(ECO_MAX_UTILIZATION) \
  {*}$::eco_setup_options

# Only new and resized cells move: the rest are locked while the new ones are legalized.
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
  puts "eco: $message; legalized again with the kept cells free"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net that gained or lost a pin, or one of whose cells moved, are taken away for the router.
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
puts "eco: [dict size $moved] cells new or moved, wires of $stale nets rerouted"

# The incremental route counts the loaded guides of the whole block and reports congestion that the full route had
# not: the detailed router, which checks every wire, decides.
global_route -end_incremental -allow_congestion

# Routed incrementally among the old wires, the detailed router stopped on pins without access (DRT-0218) or treated
# the old wires as in conflict with the new guides (723,576 markers, then a crash). So every signal wire goes, and
# the whole block is routed again on the guides: the old ones, and new ones for the changed nets.
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wires of all $cleared routed signal nets taken away for a full detailed route"
set reports $::env(OUT)/reports
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt

# fill every row, the supplies joined
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(OUT)/eco.odb
