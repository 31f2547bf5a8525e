# Top scan chains

set block [ord::get_db_block]

# Sort the scan flops by the clock that reaches them. The walk goes from
# each clock port through buffers, inverters and clock gates, so that no
# chain mixes the core and APB clocks.
proc clock_sinks {port} {
  set sinks {}
  set seen {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [lsearch -exact $seen [$net getName]] >= 0} {
      continue
    }
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend sinks $inst
      } elseif {[string match ICG* $master] || [string match BUF* $master] || [string match INV* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Order flops in a snake: rows of the given height from south to north,
# alternately west to east and back
proc snake_order {flops row_height} {
  set step [expr {round($row_height * [dbu])}]
  set rows [dict create]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend rows [expr {$y / $step}] [list $inst $x]
  }
  set order {}
  set eastward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set cells [lsort -integer -index 1 [dict get $rows $row]]
    if {!$eastward} {
      set cells [lreverse $cells]
    }
    foreach cell $cells {
      lappend order [lindex $cell 0]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Order flops by the net that clocks them, each group in a snake, the
# groups from south to north. Neighbours in a chain then share a branch
# of the tree, and shift paths between branches, which need hold
# buffers, come only where a group ends.
proc clock_group_order {flops row_height} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net members} $groups {
    set sum 0
    foreach inst $members {
      incr sum [lindex [$inst getLocation] 1]
    }
    lappend keyed [list $net [expr {$sum / [llength $members]}]]
  }
  set order {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend order {*}[snake_order [dict get $groups [lindex $entry 0]] $row_height]
  }
  return $order
}

# A run of flops must not end on a synchronizer's first stage: move the last
# flop that may end it to the end
proc no_chain_end {inst} {
  foreach pattern $::scan_no_end {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
proc fix_chain_end {order} {
  # Move the last flop that may end a chain to the end
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![no_chain_end [lindex $order $index]]} {
      set flop [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $flop]]
    }
  }
  error "scan: every flop of a chain piece is a synchronizer's first stage"
}

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set scanned {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![scan_excluded [$inst getName]]} {
    lappend scanned $inst
  }
}
set core_flops {}
foreach inst [clock_sinks clk] {
  if {![scan_excluded [$inst getName]]} {
    lappend core_flops $inst
  }
}
set apb_flops {}
foreach inst [clock_sinks pclk] {
  if {![scan_excluded [$inst getName]]} {
    lappend apb_flops $inst
  }
}
if {[llength $core_flops] + [llength $apb_flops] != [llength $scanned]} {
  error "scan: [llength $scanned] scan flops, but [llength $core_flops] on clk and [llength $apb_flops] on pclk"
}

# Read the partition's chain lengths from the report of its own flow, which
# lies beside the views that the top is built on
set partition_report [file join [file dirname [file dirname $::env(PARTITION_CLOCK)]] reports scan_chains.txt]
if {![file exists $partition_report]} {
  error "scan: no chain report of the partition at $partition_report"
}
set channel [open $partition_report]
set partition_lengths [dict create]
foreach line [lrange [split [read $channel] "\n"] 1 end] {
  if {[regexp {^\s*(\d+)\s+(\d+)\s} $line -> lane flops]} {
    dict set partition_lengths $lane $flops
  } elseif {[string trim $line] ne ""} {
    error "scan: cannot read the line '$line' of $partition_report"
  }
}
close $channel
puts "scan: partition chains of [join [dict values $partition_lengths] /] flops from $partition_report"

# Buffers and inverters of one input and one output
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } else {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isOutputSignal] == $output} {
      return $iterm
    }
  }
}

# Follow a scan port's net to the partition pin that it feeds or that
# drives it, through the repeaters that placement put on it; returns the
# pin and the repeaters
proc partition_pin {net forward} {
  set repeaters {}
  for {set hops 0} {$hops < 20} {incr hops} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] != $forward} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} {
      return [list "" $repeaters]
    }
    set inst [[lindex $next 0] getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list [lindex $next 0] $repeaters]
    }
    if {![is_repeater $inst]} {
      return [list "" $repeaters]
    }
    lappend repeaters $inst
    set net [[signal_pin $inst $forward] getNet]
  }
  return [list "" $repeaters]
}

# Find each partition chain from the top's ports: scan_in[k] feeds the
# partition's scan_in pin, and its scan_out pin drives scan_out[k]
set partition_chains {}
set port_repeaters {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] || [lsearch -exact $scan_chain_ports $chain] >= 0} {
    continue
  }
  lassign [partition_pin [$bterm getNet] 1] pin_in repeaters_in
  if {$pin_in eq ""} {
    error "scan: scan_in\[$chain\] reaches no partition pin"
  }
  set inst [$pin_in getInst]
  regexp {\[(\d+)\]$} [[$pin_in getMTerm] getName] -> lane
  lassign [partition_pin [[$block findBTerm "scan_out\[$chain\]"] getNet] 0] pin_out repeaters_out
  if {$pin_out eq "" || [$pin_out getInst] ne $inst || [[$pin_out getMTerm] getName] ne "scan_out\[$lane\]"} {
    error "scan: scan_out\[$chain\] is not driven by [$inst getName]/scan_out\[$lane\]"
  }
  if {![dict exists $partition_lengths $lane]} {
    error "scan: the partition report gives no length for chain $lane"
  }
  lappend partition_chains [list $chain $inst $lane $pin_in $pin_out]
  lappend port_repeaters {*}$repeaters_in {*}$repeaters_out
}

# Remove those repeaters and the nets between them, which leaves the
# partition pins open
set open_nets {}
foreach inst $port_repeaters {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [lsearch -exact $open_nets $net] < 0} {
      lappend open_nets $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach net $open_nets {
  odb::dbNet_destroy $net
}
puts "scan: [llength $port_repeaters] repeaters removed from the partition scan ports"
set partition_chains [lsort -integer -index 0 $partition_chains]

# Share the clk flops out so that every clk chain, partition flops
# included, comes within one flop of the mean
set core_ports [lrange $scan_chain_ports 0 end-1]
set apb_port [lindex $scan_chain_ports end]
set clk_chains [expr {[llength $partition_chains] + [llength $core_ports]}]
set total [llength $core_flops]
foreach entry $partition_chains {
  incr total [dict get $partition_lengths [lindex $entry 2]]
}
set leg_sizes {}
set index 0
foreach entry $partition_chains {
  set target [expr {($index + 1) * $total / $clk_chains - $index * $total / $clk_chains}]
  set spine [expr {$target - [dict get $partition_lengths [lindex $entry 2]]}]
  if {$spine < 0} {
    error "scan: partition chain [lindex $entry 0] is longer than the mean of $target flops"
  }
  lappend leg_sizes [expr {$spine / 2}] [expr {$spine - $spine / 2}]
  incr index
}
set spine_sizes {}
foreach port $core_ports {
  lappend spine_sizes [expr {($index + 1) * $total / $clk_chains - $index * $total / $clk_chains}]
  incr index
}

# Each partition's chains share one route from the scan ports to its
# scan pins, and take the spine flops nearest that straight line, nearest
# first over all four routes
set routes [dict create]
set legs {}
set leg 0
foreach entry $partition_chains {
  lassign $entry chain inst lane pin_in pin_out
  set partition [$inst getName]
  foreach {port pin} [list "scan_in\[$chain\]" $pin_in "scan_out\[$chain\]" $pin_out] {
    set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    dict lappend routes $partition [list {*}[box_centre $port_box] {*}[box_centre [$pin getBBox]]]
    lappend legs [list $leg $partition [lindex [box_centre $port_box] 0] [lindex $leg_sizes $leg]]
    incr leg
  }
}
set wanted [dict create]
set candidates {}
dict for {partition ends} $routes {
  set sums {0 0 0 0}
  foreach end $ends {
    set sums [lmap sum $sums value $end {expr {$sum + $value}}]
  }
  lassign [lmap sum $sums {expr {$sum / [llength $ends]}}] ax ay bx by
  set dx [expr {$bx - $ax}]
  set dy [expr {$by - $ay}]
  set length2 [expr {$dx * $dx + $dy * $dy}]
  dict set routes $partition [list $ax $ay $dx $dy $length2]
  dict set wanted $partition 0
  foreach flop $core_flops {
    lassign [$flop getLocation] x y
    set t [expr {(($x - $ax) * $dx + ($y - $ay) * $dy) / $length2}]
    set t [expr {min(1.0, max(0.0, $t))}]
    lappend candidates [list [expr {hypot($x - $ax - $t * $dx, $y - $ay - $t * $dy)}] $partition $flop]
  }
}
foreach entry $legs {
  dict incr wanted [lindex $entry 1] [lindex $entry 3]
}
set route_flops [dict create]
set taken [dict create]
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate distance partition flop
  if {[dict exists $taken $flop] || [dict get $wanted $partition] == 0} {
    continue
  }
  dict set taken $flop 1
  dict incr wanted $partition -1
  dict lappend route_flops $partition $flop
}
unset candidates
dict for {partition missing} $wanted {
  if {$missing > 0} {
    error "scan: $missing flops short on the route to $partition"
  }
}

# Deal each route's flops to its legs in rounds along the route, a piece
# to each leg in the order of their ports from west to east, so that every
# leg runs the whole way. Inside a round the flops go by the net that
# clocks them, so that a piece takes few clock groups and the shift paths
# between branches of the tree stay few.
proc piece_order {items} {
  set groups [dict create]
  foreach item $items {
    dict lappend groups [[[[lindex $item 0] findITerm CLK] getNet] getName] $item
  }
  set keyed {}
  dict for {net members} $groups {
    set sum 0.0
    foreach item $members {
      set sum [expr {$sum + [lindex $item 1]}]
    }
    lappend keyed [list [lsort -real -index 1 $members] [expr {$sum / [llength $members]}]]
  }
  set order {}
  foreach entry [lsort -real -index 1 $keyed] {
    lappend order {*}[lindex $entry 0]
  }
  return $order
}

set leg_flops [dict create]
foreach entry $legs {
  dict set leg_flops [lindex $entry 0] {}
}
dict for {partition flops} $route_flops {
  lassign [dict get $routes $partition] ax ay dx dy length2
  set along {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend along [list $flop [expr {(($x - $ax) * $dx + ($y - $ay) * $dy) / sqrt($length2)}]]
  }
  set along [lsort -real -index 1 $along]
  set members [lsort -real -index 2 [lsearch -all -inline -exact -index 1 $legs $partition]]
  set position 0
  while {$position < [llength $along]} {
    set sizes {}
    foreach member $members {
      lappend sizes [expr {min($scan_route_piece, [lindex $member 3] - [llength [dict get $leg_flops [lindex $member 0]]])}]
    }
    set round [tcl::mathop::+ {*}$sizes]
    if {$round == 0} {
      error "scan: [expr {[llength $along] - $position}] flops on the route to $partition fit no leg"
    }
    set window [piece_order [lrange $along $position [expr {$position + $round - 1}]]]
    set start 0
    foreach member $members size $sizes {
      dict lappend leg_flops [lindex $member 0] {*}[lrange $window $start [expr {$start + $size - 1}]]
      incr start $size
    }
    incr position $round
  }
}

# Run each leg along its route: into the partition from the scan port,
# out of it back to the port
set leg 0
set chains {}
foreach entry $partition_chains {
  set before [lmap item [dict get $leg_flops $leg] {lindex $item 0}]
  set after [lreverse [lmap item [dict get $leg_flops [expr {$leg + 1}]] {lindex $item 0}]]
  incr leg 2
  lappend chains [list {*}$entry [fix_chain_end $before] [fix_chain_end $after]]
}

# Cut the remaining core flops into bands from south to north, one spine chain each
set rest {}
foreach flop $core_flops {
  if {![dict exists $taken $flop]} {
    lappend rest [list $flop [lindex [$flop getLocation] 1]]
  }
}
set rest [lsort -integer -index 1 $rest]
set start 0
foreach port $core_ports size $spine_sizes {
  set band [lmap entry [lrange $rest $start [expr {$start + $size - 1}]] {lindex $entry 0}]
  lappend chains [list $port "" "" "" "" [fix_chain_end [clock_group_order $band $scan_row_height]] {}]
  incr start $size
}
if {$start != [llength $rest]} {
  error "scan: [llength $rest] core flops left for the spine chains, but they take $start"
}
lappend chains [list $apb_port "" "" "" "" [fix_chain_end [clock_group_order $apb_flops $scan_row_height]] {}]

# Link a run of flops from a net; returns the net that the last one drives
proc link_flops {previous order} {
  set enable [scan_port_net scan_en]
  set last ""
  foreach flop $order {
    [$flop findITerm SE] connect $enable
    set pin [$flop findITerm SI]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    if {$last ne ""} {
      set previous [scan_next_net $last $flop]
    }
    $pin connect $previous
    set last $flop
  }
  if {$last ne ""} {
    set previous [scan_next_net $last]
  }
  return $previous
}

# Stitch each chain from its scan_in port, through its partition, to its scan_out port
set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-5s %6s %9s %6s %6s  %-44s %s" chain clock before partition after total first last]
set lengths {}
foreach entry $chains {
  lassign $entry chain inst lane pin_in pin_out before after
  set previous [link_flops [scan_port_net "scan_in\[$chain\]"] $before]
  set inside 0
  if {$inst ne ""} {
    foreach pin [list $pin_in $pin_out] {
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
    }
    $pin_in connect $previous
    set previous [odb::dbNet_create $block "scan_chain${chain}_partition_out"]
    $pin_out connect $previous
    set inside [dict get $partition_lengths $lane]
  }
  set previous [link_flops $previous $after]
  set last [lindex [concat $before $after] end]
  if {$last ne "" && [scan_excluded [$last getName]]} {
    error "scan chain $chain ends on the excluded flop [$last getName]"
  }

  # Drive the port through a buffer beside the last flop, or beside the partition pin
  set output [scan_port_net "scan_out\[$chain\]"]
  strip_drivers $output
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $output
  if {$last ne ""} {
    lassign [$last getLocation] x y
  } else {
    lassign [box_centre [$pin_out getBBox]] x y
  }
  $driver setLocation [expr {round($x)}] [expr {round($y)}]
  $driver setPlacementStatus PLACED

  set clock [expr {$chain == $apb_port ? "pclk" : "clk"}]
  set flops [expr {[llength $before] + $inside + [llength $after]}]
  if {$clock eq "clk"} {
    lappend lengths $flops
  }
  set first [lindex [concat $before $after] 0]
  puts $report [format "%-6d %-5s %6d %9d %6d %6d  %-44s %s" $chain $clock [llength $before] $inside \
    [llength $after] $flops [expr {$first eq "" ? "-" : [$first getName]}] [expr {$last eq "" ? "-" : [$last getName]}]]
}
close $report
global_connect

# Hold the clk chains to the balance that the settings allow
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > $mean * (1 + $scan_chain_balance) || $shortest < $mean * (1 - $scan_chain_balance)} {
  error "scan: clk chains of $shortest to $longest flops around a mean of $mean"
}
puts [format "scan: %d chains stitched, clk chains of %d to %d flops (mean %.1f), see %s" \
  [llength $chains] $shortest $longest $mean $reports/scan_chains.txt]
