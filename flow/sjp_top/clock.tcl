# Top clock trunk and branches

set block [ord::get_db_block]
set trunk_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set trunk_step 140.0

# The spine's end buffer stands north of the centre, towards the result
# FIFOs, and its wire makes up much of the partition branches' delay
set spine_tap_offset 60.0
set clock_skew_target 20

# Port registers that feed only boundary registers at least this far away
# (um) are clocked this much before the spine's target, at SS
set port_register_lead 30
set port_register_loads u_boundary*
set port_register_reach 120.0
set register_bands 3
set gate_bands 3

# Read the partition's own tree, from its clock pin to its registers, as
# its views give it at SS. The spine is padded to it.
set channel [open $::env(PARTITION_CLOCK) r]
set partition_clock [dict create {*}[read $channel]]
close $channel
set partition_clock_latency [dict get $partition_clock register_mean]
puts "clock: the partition's registers are clocked [format %.1f $partition_clock_latency] ps after its pin"

proc microns {value} {
  expr {$value / double([dbu])}
}

# Add one buffer of the clock at a place, driven by a net; returns its output net
proc clock_buffer {name master net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * [dbu])}] [expr {round($y * [dbu])}]
  $inst setPlacementStatus PLACED
  return $output
}

# Take every load off the clock port's net
set root [[$block findBTerm $clock_port] getNet]
set partition_pins {}
set spine_sinks {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getName] eq "sjp_partition"} {
    lappend partition_pins $iterm
  } else {
    lappend spine_sinks $iterm
  }
  $iterm disconnect
}
if {[llength $partition_pins] != 4} {
  error "clock: found [llength $partition_pins] partition clock pins on $clock_port, expected 4"
}

# Lay the trunk from the corner pin east along the south margin to the
# middle of the spine, then north to the centre of the die
set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set start_x [expr {[microns [$core xMin]] + 1.0}]
set run_y [expr {[microns [$core yMin]] + 2.0}]
set east_length [expr {$centre_x - $start_x}]
set trunk_length [expr {$east_length + $centre_y - $run_y}]
set segments [expr {int(ceil($trunk_length / $trunk_step))}]
set net $root
set feed_points {}
for {set index 0} {$index <= $segments} {incr index} {
  set along [expr {$index * $trunk_length / $segments}]
  if {$along <= $east_length} {
    set x [expr {$start_x + $along}]
    set y $run_y
  } else {
    set x $centre_x
    set y [expr {$run_y + $along - $east_length}]
  }
  set net [clock_buffer clock_trunk_$index $trunk_buffer $net $x $y]
  lappend clock_cells clock_trunk_$index
  if {$index < $segments} {
    lappend feed_points [list $net $x $y]
  }
}
set tap_net $net
puts [format "clock: trunk of %.1f um in %d buffers, %d segments of %.1f um" $trunk_length [expr {$segments + 1}] $segments [expr {$trunk_length / $segments}]]

# Four matched branches from the centre, each ending in a buffer beside its
# partition's clock pin, and a fifth that feeds the spine's own tree
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [microns $pin_x]
  set pin_y [microns $pin_y]
  set side [expr {$pin_x < $centre_x ? 1.0 : -1.0}]
  set branch [clock_buffer clock_branch_$name $trunk_buffer $tap_net $centre_x $centre_y]
  set end [clock_buffer clock_end_$name $trunk_buffer $branch [expr {$pin_x + $side * ($sram_row_halo + 1.0)}] $pin_y]
  $iterm connect $end
  lappend clock_cells clock_branch_$name clock_end_$name
  puts [format "clock: branch to %s, %.1f um" $name [expr {abs($pin_x - $centre_x) + abs($pin_y - $centre_y)}]]
}
set spine_branch [clock_buffer clock_branch_spine $trunk_buffer $tap_net $centre_x $centre_y]
set spine_tap [clock_buffer clock_end_spine $trunk_buffer $spine_branch $centre_x [expr {$centre_y + $spine_tap_offset}]]
lappend clock_cells clock_branch_spine clock_end_spine

# Split each clock gate with many registers into copies that each take
# one stretch of them, sorted from south to north, so that no gated tree
# grows deeper than the ungated one
set gate_limit 160
set gate_share 128
set gates {}
set registers {}
foreach iterm $spine_sinks {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend registers $iterm
  }
}
set copies 0
foreach gate $gates {
  set gated [$gate findITerm GCLK]
  set loads {}
  foreach iterm [[$gated getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $y]
    }
  }
  if {[llength $loads] <= $gate_limit} {
    continue
  }
  set loads [lsort -integer -index 1 $loads]
  set parts [expr {int(ceil([llength $loads] / double($gate_share)))}]
  for {set part 1} {$part < $parts} {incr part} {
    set name "[$gate getName]_copy$part"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set output [odb::dbNet_create $block ${name}_gclk]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    set first [expr {$part * [llength $loads] / $parts}]
    set last [expr {($part + 1) * [llength $loads] / $parts - 1}]
    set sum_x 0
    set sum_y 0
    foreach entry [lrange $loads $first $last] {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $output
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [expr {$last - $first + 1}]
    $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $copy setPlacementStatus PLACED
    lappend gates $copy
    incr copies
  }
}
puts "clock: $copies copies of clock gates with over $gate_limit registers"

# Feed the spine in bands from south to north, each from a root at the
# centre of its sinks: the free registers in bands of their own, and the
# clock gates in bands of their own. One root for the spine's whole length
# gave trees 100 ps apart. A band at the south end is fed from the trunk
# where it passes, and is padded like the others.
proc feed_in_bands {iterms bands name} {
  global trunk_buffer trunk_step spine_tap feed_points
  set by_height [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [$iterm getAvgXY] 2]}]]
  set count [llength $by_height]
  set roots {}
  for {set band 0} {$band < $bands} {incr band} {
    set members [lrange $by_height [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $members {
      lassign [[lindex $entry 0] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set root_x [microns [expr {$sum_x / [llength $members]}]]
    set root_y [microns [expr {$sum_y / [llength $members]}]]

    # Feed the root from the nearest point of the trunk or from the spine
    # tap, and repeat the wire to it as along the trunk
    set best ""
    foreach point $feed_points {
      lassign $point net x y
      set distance [expr {abs($root_y - $y) + abs($root_x - $x)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $point $distance]
      }
    }
    lassign [lindex $best 0] net tap_x tap_y
    set distance [lindex $best 1]
    set steps [expr {int(ceil($distance / $trunk_step))}]
    for {set step 1} {$step < $steps} {incr step} {
      set share [expr {double($step) / $steps}]
      set net [clock_buffer clock_feed_${name}_${band}_$step $trunk_buffer $net \
        [expr {$tap_x + $share * ($root_x - $tap_x)}] [expr {$tap_y + $share * ($root_y - $tap_y)}]]
    }
    set root [clock_buffer clock_root_${name}_$band $trunk_buffer $net $root_x $root_y]
    foreach entry $members {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $root
    }
    lappend roots $root
    puts [format "clock: %s band %d, %d sinks from a root at (%.1f %.1f)" $name $band [llength $members] $root_x $root_y]
  }
  return $roots
}
lappend feed_points [list $spine_tap $centre_x [expr {$centre_y + $spine_tap_offset}]]

# Registers that take an input port straight from the pin and pass it only
# to boundary registers beside a partition, over the long haul up the
# spine, are clocked early on a root of their own. Their input hold, which
# counts from the mean arrival, then needs less delay, and the long haul
# that follows keeps their own hold.
proc through_buffers_back {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 8} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $net
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    incr seen
  }
  return ""
}
proc loads_through_buffers {net} {
  set loads {}
  set queue [list $net]
  set seen 0
  while {[llength $queue] > 0 && $seen < 64} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr seen
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}
proc is_port_register {iterm} {
  set inst [$iterm getInst]
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return 0
  }
  set source [through_buffers_back [$data getNet]]
  if {$source eq "" || [llength [$source getBTerms]] == 0} {
    return 0
  }
  set far 0
  lassign [$inst getLocation] x y
  foreach load [loads_through_buffers [[$inst findITerm QN] getNet]] {
    set pin [[$load getMTerm] getName]
    if {$pin in {SI SE}} {
      continue
    }
    if {![string match $::port_register_loads [[$load getInst] getName]]} {
      return 0
    }
    lassign [[$load getInst] getLocation] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) < $::port_register_reach * [dbu]} {
      return 0
    }
    set far 1
  }
  return $far
}
set port_registers {}
set other_registers {}
foreach iterm $registers {
  if {[is_port_register $iterm]} {
    lappend port_registers $iterm
  } else {
    lappend other_registers $iterm
  }
}
puts "clock: [llength $port_registers] port registers clocked $port_register_lead ps early"
set roots [feed_in_bands $other_registers $register_bands registers]
set port_roots {}
if {[llength $port_registers] > 0} {
  set port_roots [feed_in_bands $port_registers 1 ports]
  lappend roots {*}$port_roots
}
lappend roots {*}[feed_in_bands [lmap gate $gates {$gate findITerm CLK}] $gate_bands gates]

# Legalize the new cells, give them their supplies, and keep the trunk
# and branches as built
detailed_placement
global_connect
foreach name $clock_cells {
  set inst [$block findInst $name]
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}

# Route the trunk and branches at double spacing, and double width from M5
# up. With the default rule the branches, alike in length and layers, took
# 16 to 28 ps by their neighbours' coupling and spread the taps by 14 ps.
create_ndr -name clock_trunk -spacing {M2:M7 *2} -width {M5:M7 *2}
foreach name $clock_cells {
  assign_ndr -ndr clock_trunk -net [[[[$block findInst $name] findITerm Y] getNet] getName]
}

# Build trees on every root, behind every clock gate, and on pclk
set tree_nets [lmap root $roots {$root getName}]
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
puts "clock: trees on [llength $tree_nets] nets, [llength $registers] registers and [llength $gates] clock gates at the spine tap"
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_skew_target

# Pad each root, below the spine tap, so that the spine's registers see
# the clock when the partitions' registers do: at the partition pins'
# arrival plus the partitions' own tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc clock_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# Register clock pins of the core clock below one root
proc registers_below {root} {
  set pins {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}
set partition_clock_pins [lmap iterm $partition_pins {get_pins [[$iterm getInst] getName]/clk}]

# Match the spine tap to the partition pins by the drive of its branch
set spine_driver [$block findInst clock_branch_spine]
unset_dont_touch [get_cells clock_branch_spine]
set best ""
foreach candidate {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
  $spine_driver swapMaster [[ord::get_db] findMaster $candidate]
  estimate_parasitics -placement
  set miss [expr {abs([get_property [get_pins clock_end_spine/Y] arrival_max_rise] - [clock_arrival $partition_clock_pins])}]
  if {$best eq "" || $miss < [lindex $best 1]} {
    set best [list $candidate $miss]
  }
}
$spine_driver swapMaster [[ord::get_db] findMaster [lindex $best 0]]
set_dont_touch [get_cells clock_branch_spine]
detailed_placement
global_connect
estimate_parasitics -placement

# Pad each root of the spine, so that its registers see the clock when the
# partitions' registers do: at the partition pins' arrival plus their own
# tree. A root that is later already is left as it is, so that the five
# taps stay matched. The port registers' root stops one pad short of
# passing its goal, so that they keep at least their lead: with the last
# pad taken regardless they came out 23 ps early instead of 30.
set target [expr {[clock_arrival $partition_clock_pins] + $partition_clock_latency}]
set padding 0
foreach root $roots {
  set pins [registers_below $root]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found root_x root_y
    }
  }
  set goal $target
  if {$root in $port_roots} {
    set goal [expr {$target - $port_register_lead}]
  }
  set arrival [clock_arrival $pins]
  set step 0.0
  while {$arrival < $goal - 10.0 && $padding < 80} {
    if {$root in $port_roots && $arrival + $step > $goal} {
      break
    }
    insert_buffer -net [$root getName] -buffer_cell $trunk_buffer -buffer_name clock_pad_$padding \
      -net_name clock_pad_${padding}_out -location [list [microns $root_x] [microns $root_y]]
    incr padding
    estimate_parasitics -placement

    # Measure the pad just added
    set previous $arrival
    set arrival [clock_arrival $pins]
    set step [expr {$arrival - $previous}]
  }
  puts [format "clock: %s at %.1f ps, target %.1f ps" [$root getName] [clock_arrival $pins] $goal]
}

# Pad each clock gate whose registers see the clock well before the
# spine's target, at the gate's output. A gate over a few dozen registers
# has a tree of one level, which set the early end of the flat spread in
# release 1.2; it is brought up to the early port registers' lead.
set gate_pad_lead 20
set gate_pad_delay 15.0
set gate_padding 0
foreach pass {1 2} {
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set pins [registers_below $gated]
    if {[llength $pins] == 0} {
      continue
    }
    set short [expr {$target - $gate_pad_lead - [clock_arrival $pins]}]
    if {$short <= 0} {
      continue
    }
    lassign [$gate getLocation] gate_x gate_y
    for {set pad 0} {$pad < int(ceil($short / $gate_pad_delay))} {incr pad} {
      insert_buffer -net [$gated getName] -buffer_cell $trunk_buffer -buffer_name clock_gate_pad_$gate_padding \
        -net_name clock_gate_pad_${gate_padding}_out -location [list [microns $gate_x] [microns $gate_y]]
      incr gate_padding
    }
  }
  estimate_parasitics -placement
}
puts "clock: $gate_padding padding buffers behind clock gates"

detailed_placement
global_connect
estimate_parasitics -placement

# Report the taps and the spine registers against the budgets
set register_pins [registers_below $spine_tap]
set report [open $reports/4_cts.taps.txt w]
puts $report [format "%-32s %10s" tap "arrival (ps)"]
foreach pin $partition_clock_pins {
  puts $report [format "%-32s %10.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
puts $report [format "%-32s %10.1f" "clock_end_spine/Y (spine tap)" [get_property [get_pins clock_end_spine/Y] arrival_max_rise]]
set arrivals [lsort -real [lmap pin $register_pins {get_property $pin arrival_max_rise}]]
puts $report [format "%-32s %10.1f" "spine registers, earliest" [lindex $arrivals 0]]
puts $report [format "%-32s %10.1f" "spine registers, mean" [clock_arrival $register_pins]]
puts $report [format "%-32s %10.1f" "spine registers, latest" [lindex $arrivals end]]
puts $report [format "%-32s %10.1f" "spine target" $target]
puts $report "padding buffers: $padding at the roots, $gate_padding behind clock gates, spine branch driver: [lindex $best 0]"
close $report
puts "clock: $padding padding buffers, taps in $reports/4_cts.taps.txt"

# The tree is built: the flow's own call only keeps it
set clock_tree_options [list -keep_tree]
