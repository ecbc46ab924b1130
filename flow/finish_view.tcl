source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# One corner a session: with several loaded, the fast view would take the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# The functional constraints without the input drivers, since write_timing_model counts a driving cell's delay into
# every arc.
set constraints [open $::env(SDC_FUNC)]
set lines [lsearch -all -inline -not -glob [split [read $constraints] \n] {set_driving_cell *}]
close $constraints
set view_sdc $::env(OUT)/finish_view_$::env(VIEW_CORNER).sdc
set file [open $view_sdc w]
puts $file [join $lines \n]
close $file

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Input slew. write_timing_model gives each input's setup and hold as one figure, taken at the input's transition.
# Written at an ideal edge, the view read the partition's ctl_shift inputs 126 ps better than flat timing did, where
# the top's long nets reached the pins with 300 to 700 ps (run release_1). So the view's setup figures are taken at
# FINISH_VIEW_INPUT_SLEW_MAX_PS and its hold figures at FINISH_VIEW_INPUT_SLEW_MIN_PS, and every data input carries
# max_transition at the first: the level above must deliver its inputs within the slew that its view assumes.
foreach name {FINISH_VIEW_INPUT_SLEW_MAX_PS FINISH_VIEW_INPUT_SLEW_MIN_PS} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "finish_view: $name is not set to a number"
  }
}
set data_inputs [all_inputs -no_clocks]
set_input_transition -max $::env(FINISH_VIEW_INPUT_SLEW_MAX_PS) $data_inputs
set_input_transition -min $::env(FINISH_VIEW_INPUT_SLEW_MIN_PS) $data_inputs
puts "finish_view: [llength $data_inputs] data inputs at $::env(FINISH_VIEW_INPUT_SLEW_MIN_PS) to\
  $::env(FINISH_VIEW_INPUT_SLEW_MAX_PS) ps"
set extract_spef $::env(OUT)/finish_view_$::env(VIEW_CORNER).spef
set extract_corners {}
source flow/extract.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "mean clock arrival [mean_clock_arrival clk]"

set view $::env(OUT)/$::env(DESIGN_TOP)_$::env(VIEW_CORNER).lib
write_timing_model -library_name $::env(DESIGN_TOP)_$::env(VIEW_CORNER) $view.new

# max_transition on every data input, in the view's time unit, which must be ps
set file [open $view.new]
set text [read $file]
close $file
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  error "finish_view: $view.new is not in ps"
}
set names {}
foreach port $data_inputs {
  dict set names [get_full_name $port] 1
}
set out {}
set marked 0
foreach line [split $text \n] {
  lappend out $line
  if {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{\s*$} $line -> indent name] && [dict exists $names $name]} {
    lappend out "$indent  max_transition : $::env(FINISH_VIEW_INPUT_SLEW_MAX_PS);"
    incr marked
  }
}
if {$marked != [dict size $names]} {
  error "finish_view: max_transition put on $marked pins of [dict size $names] data inputs"
}
set file [open $view w]
puts -nonewline $file [join $out \n]
close $file
file delete $view.new
puts "finish_view: max_transition $::env(FINISH_VIEW_INPUT_SLEW_MAX_PS) ps on $marked inputs of $view"
