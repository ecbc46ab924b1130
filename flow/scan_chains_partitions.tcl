# Scan chains at a level with partitions (sourced by flow/scan_chains.tcl, which has ordered the level's own flops,
# those of the main clock first). The RTL chains the partitions: scan_in[k] feeds chain k of the first partition,
# and each partition's scan_out[k] the next one's scan_in[k]; the last one's scan_out[k] reaches scan_out[k] through
# the level's own logic (the test-mode gate). The level's own flops of chain k are stitched in between: the first
# takes the last partition's scan output, and the last drives what that output drove. The chain ends on the flop of
# the main clock nearest scan_out[k].
set last_partition [$block findInst [lindex $partitions end]]
set chains $::env(SCAN_CHAINS)
set total [llength $ordered]
if {$total < $chains} {
  error "$total scan flops for $chains chains"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set members [lrange $ordered $first $last]

  # the chain starts next to the last partition's scan output
  set part_output [$last_partition findITerm "scan_out\[$chain\]"]
  set part_net [$part_output getNet]
  if {$part_net eq "NULL"} {
    error "[$last_partition getName] scan_out\[$chain\] drives nothing: the RTL must chain the partitions"
  }
  set pin [$part_output getBBox]
  set distance {}
  foreach member [list [lindex $members 0] [lindex $members end]] {
    lassign [$member getLocation] x y
    lappend distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
  }
  if {[lindex $distance 0] > [lindex $distance 1]} {
    set members [lreverse $members]
  }

  # The flops of other clock roots (behind the test clock muxes) go in one block between the two main-clock flops
  # nearest its start, so that the chain leaves the main clock by a short link: a link from the main tree into the
  # pclk tree has about 450 ps in functional mode (1 ns less the trees' difference), and the long one that the order
  # of the clock roots made missed setup by 127.6 ps after repair at global route.
  set main {}
  set others {}
  foreach member $members {
    if {[dict get $root_of [$member getName]] eq $::env(SCAN_CLOCK_ROOT)} {
      lappend main $member
    } else {
      lappend others $member
    }
  }
  if {[llength $main] && [llength $others]} {
    set best ""
    foreach candidate [list $others [lreverse $others]] {
      lassign [[lindex $candidate 0] getLocation] ox oy
      for {set index 0} {$index < [llength $main]} {incr index} {
        lassign [[lindex $main $index] getLocation] x y
        set distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $index $candidate]
        }
      }
    }
    lassign $best distance index detour
    set members [concat [lrange $main 0 $index] $detour [lrange $main $index+1 end]]
    puts "scan chain $chain: [llength $detour] flops of other clock roots after [[lindex $main $index] getName],\
      [format %.1f [expr {$distance / double([$block getDbUnitsPerMicron])}]] um away"
  }

  # the tail flop: of the main clock, no synchronizer's first stage, nearest scan_out[k]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set pin [[lindex [$output getBPins] 0] getBBox]
  set tail_flop ""
  set best_distance 0
  foreach member $members {
    set name [$member getName]
    if {[dict get $root_of $name] ne $::env(SCAN_CLOCK_ROOT) || [string match $::env(SCAN_NOT_LAST) $name]} {
      continue
    }
    lassign [$member getLocation] x y
    set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
    if {$tail_flop eq "" || $distance < $best_distance} {
      set tail_flop $member
      set best_distance $distance
    }
  }
  if {$tail_flop eq ""} {
    error "chain $chain has no flop of clock root $::env(SCAN_CLOCK_ROOT) to end on"
  }
  set members [concat [lsearch -all -inline -not -exact $members $tail_flop] [list $tail_flop]]

  # what the last partition's output drove moves to the tail
  set loads {}
  foreach iterm [$part_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength [$part_net getBTerms]]} {
    error "[$last_partition getName] scan_out\[$chain\] reaches a port directly: the RTL must gate it"
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  [[lindex $members 0] findITerm SI] connect $part_net

  # links
  for {set i 1} {$i < [llength $members]} {incr i} {
    set previous [[lindex $members $i-1] findITerm QN]
    if {[$previous getNet] eq "NULL"} {
      $previous connect [odb::dbNet_create $block "scan_link_${chain}_$i"]
    }
    [[lindex $members $i] findITerm SI] connect [$previous getNet]
  }
  set tail [$tail_flop findITerm QN]
  if {[$tail getNet] eq "NULL"} {
    $tail connect [odb::dbNet_create $block "scan_tail_$chain"]
  }
  foreach iterm $loads {
    $iterm connect [$tail getNet]
  }
  puts "scan chain $chain: [llength $members] flops after [llength $partitions] partitions, ends on\
    [$tail_flop getName] ([llength $loads] loads)"
}
