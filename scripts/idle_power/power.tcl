source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# typical libraries, the database and its placement parasitics
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(POWER_SDC)
estimate_parasitics -placement

# Activity files hold one line a pin: instance, pin, toggles a nanosecond, duty. A gated partition clock comes as the
# clock's period instead, since OpenSTA takes a clock port's activity from its clock.
proc apply_activity {path} {
  set file [open $path]
  set count 0
  while {[gets $file line] >= 0} {
    lassign $line inst pin density duty
    if {$inst eq "clock"} {
      create_clock -name clk -period $pin [get_ports clk]
      continue
    }
    set object [sta::find_pin [expr {$inst eq "-" ? $pin : "$inst/$pin"}]]
    if {$object eq "NULL"} {
      error "no pin $inst/$pin"
    }
    if {[sta::is_clock_src $object]} {
      continue
    }
    set_power_activity -pins $object -density [expr {$density / 1000.0}] -duty $duty
    incr count
  }
  close $file
  return $count
}

# standard-cell power: the design's total less its macros
foreach run $::env(POWER_RUNS) {
  lassign [split $run =] name path
  set count [apply_activity $path]
  # groups of four (internal, switching, leakage, total): design, sequential, combinational, clock, macro, pad
  set power [sta::design_power [sta::cmd_scene]]
  puts [format "POWER %s pins %d total_w %.6e macro_w %.6e sequential_w %.6e combinational_w %.6e clock_w %.6e leakage_w %.6e" \
    $name $count [lindex $power 3] [lindex $power 19] [lindex $power 7] [lindex $power 11] [lindex $power 15] \
    [expr {[lindex $power 2] - [lindex $power 18]}]]
}
