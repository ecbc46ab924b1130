# The test clock muxes in shift, sourced by the tree stage (flow/fuling_tcc/cts.tcl) and by the eco stage's edits.
# In shift the muxes take clk on their test pin. The tree builder balanced those pins as sinks, about 0.5 ns late, so
# that the registers behind them missed hold from the inputs and from the scan links of the core's flops by as much.
# Each mux whose registers' mean arrival at the slow corner is more than retap_min_late ps off the core's is moved to
# the net of the core tree whose arrival puts its registers at the core's mean, through one new buffer beside the
# mux, and the delay stages left without a load are removed. The caller sets retap_muxes, retap_pin, retap_buffer,
# retap_label, retap_min_late (ps) and retap_parasitics (the command that annotates the wires); the session is left
# in shift mode, with the shift SDC read without its port delays.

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

set constraints [open $::env(SDC_SHIFT)]
set lines [lsearch -all -inline -not -regexp [split [read $constraints] \n] {set_(input|output)_delay|at_mean_arrival}]
close $constraints
set shift_sdc $::env(OUT)/test_clock_shift.sdc
set file [open $shift_sdc w]
puts $file [join $lines \n]
close $file
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
eval $::retap_parasitics

proc eco_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "$::retap_label: no pin $pin_name"
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $times clk slow]
}

# mean arrival at the slow corner of the registers under each clock root
proc eco_root_means {} {
  global block
  set sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "$::retap_label: no database pin for [sta::get_full_name $pin]"
    }
    set root [eco_clock_root [$iterm getInst]]
    dict lappend sums $root [dict get $corners slow]
  }
  return [dict map {root values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

set buffer_master [[ord::get_db] findMaster $::retap_buffer]
set means [eco_root_means]
dict for {root mean} $means {
  puts [format "$::retap_label: shift, clock root %s: registers' mean arrival %.1f ps at the slow corner" $root [expr {$mean * 1e12}]]
}
set core_mean [dict get $means $::env(SCAN_CLOCK_ROOT)]
set stale_buffers {}
foreach mux_name $::retap_muxes {
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    error "$::retap_label: no test clock mux $mux_name"
  }
  if {![dict exists $means $mux_name]} {
    error "$::retap_label: no registers behind $mux_name"
  }
  set late [expr {[dict get $means $mux_name] - $core_mean}]
  if {abs($late) < $::retap_min_late * 1e-12} {
    puts [format "%s: %s: registers %.1f ps after the core's, left as they are" $::retap_label $mux_name \
      [expr {$late * 1e12}]]
    continue
  }
  set mux_pin [$mux findITerm $::retap_pin]
  set pin_arrival [eco_arrival "$mux_name/$::retap_pin"]
  # one new buffer of about 25 ps goes between the tap and the mux
  set target [expr {$pin_arrival - $late - 25e-12}]
  # the nets up the tree from the mux's pin, each with the arrival at its driver's output
  set best ""
  set best_error 1
  set net [$mux_pin getNet]
  set path {}
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [eco_driver $net]
    if {$driver eq ""} {
      break
    }
    set driver_inst [$driver getInst]
    set arrival [eco_arrival "[$driver_inst getName]/[[$driver getMTerm] getName]"]
    if {abs($arrival - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($arrival - $target)}]
      set best_arrival $arrival
    }
    if {![eco_is_buffer $driver_inst]} {
      break
    }
    lappend path $driver_inst
    set net [[$driver_inst findITerm A] getNet]
  }
  if {$best eq ""} {
    error "$::retap_label: no tap for $mux_name"
  }
  set old_net [$mux_pin getNet]
  set tap_net [odb::dbNet_create $block "${::retap_label}_test_clock_[string map {. _} $mux_name]"]
  $tap_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master "${::retap_label}_test_clkbuf_[string map {. _} $mux_name]"]
  lassign [$mux getLocation] x y
  eco_place_near $buffer $x $y
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $tap_net
  eco_move $mux_pin $tap_net
  lappend stale_buffers {*}$path
  puts [format "$::retap_label: %s: registers %.1f ps after the core's; %s moved from %s (%.1f ps) to a buffer on %s (%.1f ps)" \
    $mux_name [expr {$late * 1e12}] $::retap_pin [$old_net getName] [expr {$pin_arrival * 1e12}] \
    [$best getName] [expr {$best_arrival * 1e12}]]
}
# delay stages left driving nothing go, from the mux end up
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst $stale_buffers {
    if {[$inst getName] eq "" } {
      continue
    }
    set out_net [[$inst findITerm Y] getNet]
    if {$out_net ne "NULL" && [llength [$out_net getITerms]] == 1 && ![llength [$out_net getBTerms]]} {
      set stale_buffers [lsearch -all -inline -not -exact $stale_buffers $inst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      incr removed
      set again 1
      break
    }
  }
}
puts "$::retap_label: $removed delay stages removed ahead of the test clock muxes"
set means [eco_root_means]
dict for {root mean} $means {
  puts [format "$::retap_label: shift after the move, clock root %s: mean arrival %.1f ps at the slow corner" $root \
    [expr {$mean * 1e12}]]
}

