# run alone, it checks a stage's database
if {[[ord::get_db] getChip] eq "NULL"} {
  source flow/open.tcl
}

# Every name in the constraints must match an object of the design.
sta::redirect_string_begin
set failed [catch { read_sdc $::env(SDC_FUNC) } failure]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  error $failure
}
if {[string match "*not found*" $messages]} {
  error "a constraint matches nothing"
}

# Every endpoint must be constrained, the scan inputs included once the chains exist. check_setup also lists an
# endpoint that only a set_max_delay bounds (a reset level into another domain's synchronizer), which is timed, so
# such an endpoint passes when its worst path ends on that bound.
with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
set bounded 0
set unconstrained {}
foreach line [lrange [split $report "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set endpoint [sta::find_pin $name]
  if {$endpoint eq "NULL"} {
    set endpoint [get_ports -quiet $name]
  }
  set path_ends [expr {$endpoint eq "" ? {} : [find_timing_paths -to $endpoint -path_delay max]}]
  if {[llength $path_ends] && [[lindex $path_ends 0] is_path_delay]} {
    incr bounded
  } else {
    lappend unconstrained $name
  }
}
if {$bounded} {
  puts "endpoints bounded by set_max_delay alone: $bounded"
}
if {[llength $unconstrained]} {
  puts "[llength $unconstrained] unconstrained endpoints:"
  puts "  [join $unconstrained "\n  "]"
  error "unconstrained endpoints"
}
