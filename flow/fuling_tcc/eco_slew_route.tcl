# The fifth round's detailed route (flow/fuling_tcc/eco_slew.tcl wrote eco_slew_edit.odb): the nets without wires are
# routed among the kept wires. The nets of the pins listed in ECOSLEW_PINS_FILE lose their wires first: each pin
# stopped an earlier attempt with DRT-1231 (no access point in the router's window) on an untouched net that the
# router had ripped up beside the new cells. An attempt that stops so ends with exit code 3; the stage's recipe adds
# the pin from its log to the file and runs the next attempt (at most ECOSLEW_ROUTE_ATTEMPTS). Then the antenna
# check, the check that every net of two or more pins has a wire, fill and the supply connections. Writes
# eco_slew.odb.
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

set pins_file $::env(ECOSLEW_PINS_FILE)
set listed {}
if {[file exists $pins_file]} {
  set handle [open $pins_file]
  set listed [lsearch -all -inline -not [split [read $handle] \n] {}]
  close $handle
}
# the router names a port as PIN/name
foreach pin_name $listed {
  if {[string match PIN/* $pin_name]} {
    set term [$block findBTerm [string range $pin_name 4 end]]
  } else {
    set term [$block findITerm $pin_name]
  }
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "eco_slew_route: no pin $pin_name with a net (from $pins_file)"
  }
  set net [$term getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco_slew_route: [$net getName] (at $pin_name) routed anew"
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco_slew_route: [llength $listed] pins from earlier attempts; $unrouted nets to route"

set reports $::env(OUT)/reports
file mkdir $reports
# The error that the router raises carries its code only, and the log is written out at exit: the recipe reads the
# pin's name from this attempt's log.
# A guide that the router can't join (DRT-0218) or a net left open ends the attempt with exit code 4, and the recipe
# then routes every wire anew.
if {[catch {detailed_route -output_drc $reports/eco_slew_drc.rpt -verbose 1} message]} {
  if {[string match *DRT-1231* $message]} {
    puts "eco_slew_route: stopped at DRT-1231"
    exit 3
  }
  if {[string match *DRT-0218* $message]} {
    puts "eco_slew_route: stopped at DRT-0218"
    exit 4
  }
  error $message
}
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
  puts "eco_slew_route: [llength $open_nets] nets left without a wire: [lrange $open_nets 0 9]"
  exit 4
}
puts "eco_slew_route: every net of two or more pins has a wire"

filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(OUT)/eco_slew.odb
