# Scan flops are ordered in a snake over rows of the core, 10 um high, and cut into equal chains, so that each link
# is short. Chain k runs from scan_in[k] to scan_out[k], QN to SI, and so inverts at every flop. At a level with
# partitions, the RTL chains them (scan_in[k], then chain k of each partition in turn), and the level's own flops are
# stitched after the last partition, those of the main clock first.
# With SCAN_SNAKE = columns the snake runs in bands 10 um wide instead: at a top whose partitions leave only
# channels, a link across a partition can then take the vertical M7 over it, where a row snake would need a
# horizontal track that the partition does not leave.
set dbu [$block getDbUnitsPerMicron]
set band [expr {10 * $dbu}]
set located {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$::env(SCAN_SNAKE) eq "columns"} {
    lassign [list $y $x] x y
  }
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend located [list $row $along [$inst getName] $inst]
}
set ordered {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $located]] {
  lappend ordered [lindex $entry 3]
}

# Flops of one clock root stay together, so that a chain crosses between clock trees at most once for each root and
# shift needs hold buffers only there. The root is found through the clock gates to a port or a test clock mux.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}
set by_root {}
set root_of {}
foreach inst $ordered {
  set root [clock_root $inst]
  dict lappend by_root $root $inst
  dict set root_of [$inst getName] $root
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(PARTITIONS)} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set ordered {}
if {[llength $partitions] && [dict exists $by_root $::env(SCAN_CLOCK_ROOT)]} {
  lappend ordered {*}[dict get $by_root $::env(SCAN_CLOCK_ROOT)]
}
foreach root [lsort [dict keys $by_root]] {
  puts "scan flops on clock root $root: [llength [dict get $by_root $root]]"
  if {$root ne $::env(SCAN_CLOCK_ROOT)} {
    lappend ordered {*}[dict get $by_root $root]
  }
}
if {![llength $partitions] && [dict exists $by_root $::env(SCAN_CLOCK_ROOT)]} {
  lappend ordered {*}[dict get $by_root $::env(SCAN_CLOCK_ROOT)]
}

set chains $::env(SCAN_CHAINS)
set total [llength $ordered]
if {$total < $chains} {
  error "$total scan flops for $chains chains"
}
if {[llength $partitions]} {
  source flow/scan_chains_partitions.tcl
  return
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set members [lrange $ordered $first $last]

  # the chain runs towards its scan output pin
  set output [$block findBTerm "scan_out\[$chain\]"]
  set pin [[lindex [$output getBPins] 0] getBBox]
  set distance {}
  foreach member [list [lindex $members 0] [lindex $members end]] {
    lassign [$member getLocation] x y
    lappend distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
  }
  if {[lindex $distance 0] < [lindex $distance 1]} {
    set members [lreverse $members]
  }

  # A synchronizer's first stage must not drive a scan output, so such a flop moves off the end of the chain.
  set end [expr {[llength $members] - 1}]
  while {$end > 0 && [string match $::env(SCAN_NOT_LAST) [[lindex $members end] getName]]} {
    set members [lreplace $members $end-1 $end [lindex $members end] [lindex $members end-1]]
    incr end -1
  }

  # scan input
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  [[lindex $members 0] findITerm SI] connect $net

  # links
  for {set i 1} {$i < [llength $members]} {incr i} {
    set previous [[lindex $members $i-1] findITerm QN]
    if {[$previous getNet] eq "NULL"} {
      $previous connect [odb::dbNet_create $block "scan_link_${chain}_$i"]
    }
    [[lindex $members $i] findITerm SI] connect [$previous getNet]
  }

  # scan output, which the RTL ties low
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    $output disconnect
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  set tail [[lindex $members end] findITerm QN]
  if {[$tail getNet] eq "NULL"} {
    $tail connect [odb::dbNet_create $block "scan_tail_$chain"]
  }
  $output connect [$tail getNet]
  puts "scan chain $chain: [llength $members] flops"
}
