set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set label "[string tolower $corner]_$mode"
set reports $::env(FLAT_REPORTS)
set parts $::env(FLAT_PARTS)
set part_spef $::env(FLAT_PART_SPEF)
file mkdir $reports

# every input must exist, so that a missing view or parasitic file fails the check instead of timing without it
set missing {}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $parts] && ![file readable $part_spef]} {
  lappend missing $part_spef
}
if {[llength $missing]} {
  puts "FAIL missing files: [join $missing { }]"
  exit 1
}

# libraries of the corner; the kit's output-port timing groups are known and harmless
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# both levels flat: the partition's netlist stands in for its abstract in every copy
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# parasitics of the top, then of each copy under its instance
proc read_parasitics {parts part_spef} {
  read_spef $::env(FLAT_SPEF)
  foreach part $parts {
    read_spef -path $part $part_spef
  }
}
read_parasitics $parts $part_spef

# The port budgets in the constraints count from the mean clock arrival, which needs the parasitics, and the
# constraints' set_load is timed wrongly until the parasitics are read again, so they are read on both sides.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch { read_sdc $::env(FLAT_SDC) } failure]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  puts "FAIL reading $::env(FLAT_SDC): $failure"
  exit 1
}
if {[string match "*not found*" $messages]} {
  puts "FAIL a constraint in $::env(FLAT_SDC) matches nothing"
  exit 1
}
set_propagated_clock [all_clocks]

# The partition's constraints give its typical-only SRAMs twice the kit cells' derate. The top's constraints don't
# name those SRAMs, so the flat run sets it here.
if {[llength $parts]} {
  set part_srams [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram_256x128}]
  set_timing_derate -early 0.90 -cell_delay $part_srams
  set_timing_derate -late 1.10 -cell_delay $part_srams
}
read_parasitics $parts $part_spef

# parasitic annotation, counted for the top and each copy, whether or not its SPEF was named
set copies [lsort [lmap cell [get_cells -quiet * -filter "is_hierarchical == 1"] { get_full_name $cell }]]
puts "partition copies: [llength $copies] ([join $copies { }])"

proc owner_of {name parts} {
  foreach part $parts {
    if {[string match "$part/*" $name]} {
      return $part
    }
  }
  return top
}

# whether a driver's net has a load, since one without (an unused SRAM output bit, a clock tree's dummy load) has no
# wire to extract
proc loaded {name} {
  set pin [sta::find_pin $name]
  set net [expr {$pin eq "NULL" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$net in {"" NULL}} {
    set net [get_nets -quiet $name]
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

# The report lists unannotated drivers, then drivers with some loads unannotated, each load indented below its
# driver. A net that crosses into a copy is annotated on each side by its own level's SPEF, so a load on the far
# side of the boundary is expected there and counts apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create top 0]
foreach part $copies {
  dict set unannotated $part 0
}
set unloaded 0
set boundary 0
set section ""
set driver ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {![string match "  *" $line]} {
    set driver $name
    if {$section eq "whole"} {
      if {[loaded $name]} {
        dict incr unannotated [owner_of $name $copies]
      } else {
        incr unloaded
      }
    }
  } elseif {[owner_of $name $copies] ne [owner_of $driver $copies]} {
    incr boundary
  } else {
    dict incr unannotated [owner_of $driver $copies]
  }
}
set net_count [dict create top 0]
foreach part $copies {
  dict set net_count $part 0
}
foreach net [get_nets -hierarchical *] {
  dict incr net_count [owner_of [get_full_name $net] $copies]
}
puts "unannotated drivers without a load: $unloaded, loads across a partition boundary: $boundary"
set annotation_failed 0
dict for {owner count} $unannotated {
  set nets [dict get $net_count $owner]
  puts "parasitics $owner: $nets nets, $count unannotated"
  if {$count > 0} {
    set annotation_failed 1
  }
}
set file [open $reports/annotation_$label.txt w]
puts $file $annotation
close $file

# clock gates whose clock arc a constant of the mode disables
with_output_to_variable disabled { report_disabled_edges }
set stopped_gates {}
foreach line [split $disabled "\n"] {
  if {[regexp {^(\S+) CLK GCLK constant} $line -> gate]} {
    dict set stopped_gates $gate 1
  }
}

# the first cell ahead of a net that is not a buffer or an inverter
proc source_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq ""} {
      return ""
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver instance]
    set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
    if {[llength $inputs] != 1 || [string match ICG* [get_property $inst ref_name]]} {
      return $inst
    }
    set net [lindex [get_nets -quiet -of_objects [lindex $inputs 0]] 0]
  }
  return ""
}

# whether a register's clock comes from a stopped clock gate
proc stopped_register {inst stopped_gates} {
  set clock_pin [sta::find_pin "[get_full_name $inst]/CLK"]
  if {$clock_pin eq "NULL"} {
    return 0
  }
  set gate [source_of [lindex [get_nets -quiet -of_objects $clock_pin] 0]]
  expr {$gate ne "" && [dict exists $stopped_gates [get_full_name $gate]]}
}

# Every endpoint must be constrained. One bounded only by a set_max_delay (a reset level into another domain's
# synchronizer) is timed and passes. The kit's clock gate model lets OpenSTA disable the clock arc of a gate whose
# test enable is held at 1, so in shift the registers behind such a gate are counted apart as stopped.
with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
set unconstrained {}
set stopped {}
foreach line [lrange [split $report "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set endpoint [sta::find_pin $name]
  set port [expr {$endpoint eq "NULL"}]
  if {$port} {
    set endpoint [get_ports -quiet $name]
  }
  set path_ends [expr {$endpoint eq "" ? {} : [find_timing_paths -to $endpoint -path_delay max]}]
  if {[llength $path_ends] && [[lindex $path_ends 0] is_path_delay]} {
    continue
  }
  # stopped: the endpoint's register, or the register that launches into it, behind a stopped gate
  set is_stopped 0
  if {[dict size $stopped_gates]} {
    if {!$port} {
      set is_stopped [stopped_register [$endpoint instance] $stopped_gates]
    }
    if {!$is_stopped} {
      set net [expr {$port ? "" : [get_nets -quiet -of_objects $endpoint]}]
      if {$net in {"" NULL}} {
        set net [get_nets -quiet $name]
      }
      set launch [source_of [lindex $net 0]]
      if {$launch ne ""} {
        set is_stopped [stopped_register $launch $stopped_gates]
      }
    }
  }
  if {$is_stopped} {
    lappend stopped $name
  } else {
    lappend unconstrained $name
  }
}
puts "endpoints behind a clock gate stopped by the mode: [llength $stopped]"
puts [format "FIGURE flat_stopped_endpoints_%s %d" $label [llength $stopped]]

# slack
set failed 0
foreach check $::env(FLAT_CHECKS) {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
  puts [format "FIGURE flat_%s_%s_ns %.4f" $check $label $worst]
  puts [format "FIGURE flat_%s_%s_tns_ns %.4f" $check $label $total]
  report_checks -path_delay $side -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/${check}_$label.rpt
  if {$worst < 0} {
    puts [format "FAIL %s slack %.1f ps at %s in %s" $check [expr {$worst * 1000}] $corner $mode]
    set failed 1
  }
}

if {$annotation_failed} {
  puts "FAIL unannotated drivers (list in $reports/annotation_$label.txt)"
  set failed 1
}
if {[llength $unconstrained]} {
  puts "FAIL [llength $unconstrained] unconstrained endpoints:"
  puts "  [join [lrange $unconstrained 0 19] "\n  "]"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS flat timing $label"
