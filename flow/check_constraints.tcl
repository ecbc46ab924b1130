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

# Every endpoint must be constrained, the scan inputs included once the chains exist.
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
if {$unconstrained ne ""} {
  puts $unconstrained
  error "unconstrained endpoints"
}
