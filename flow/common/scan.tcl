# Scan insertion

proc scan_excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replace each plain flop by its scan twin under the same name, nets and
# group. The new pins SE and SI stay open until the chains are stitched.
proc scan_swap {} {
  set block [ord::get_db_block]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    if {[scan_excluded $name]} {
      incr kept
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, $kept left plain"
  return $swapped
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The inverter that follows a flop's QN, or "" where there is none
proc qn_inverter {flop} {
  set qn [output_net [$flop findITerm QN]]
  foreach iterm [$qn getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^INV} [[$inst getMaster] getName]]} {
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        return $inst
      }
    }
  }
  return ""
}

# The net that feeds the next flop's scan input. Where the next flop stands
# within reach of the inverter that follows QN, the inverter's output, since
# its delay stands in for a hold cell on the hop. A longer hop takes QN
# itself: the inverter is small and also drives the logic, so a long scan
# wire on it costs repair buffers on that logic.
proc scan_next_net {flop {next ""}} {
  set qn [output_net [$flop findITerm QN]]
  if {$next eq ""} {
    return $qn
  }
  set inverter [qn_inverter $flop]
  if {$inverter eq ""} {
    return $qn
  }
  lassign [$inverter getLocation] x y
  lassign [$next getLocation] next_x next_y
  if {abs($next_x - $x) + abs($next_y - $y) > $::scan_inverter_reach * [dbu]} {
    return $qn
  }
  return [[$inverter findITerm Y] getNet]
}

# Remove the constant drivers of a net, and the ties that then drive nothing
proc strip_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        strip_drivers $input
        if {[llength [$input getITerms]] == 0} {
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

# Order the scan flops into chains by location: equal bands from south to
# north, each run west along its lower half and back east along its upper
# half, in columns that alternate direction.
proc scan_order {chains column_width} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![scan_excluded [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  set step [expr {[dbu] * $column_width}]
  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set order {}
    foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] direction {west east} {
      set columns [dict create]
      foreach flop $part {
        dict lappend columns [expr {int([lindex $flop 1] / $step)}] $flop
      }
      set keys [lsort -integer [dict keys $columns]]
      if {$direction eq "west"} {
        set keys [lreverse $keys]
      }
      set up [expr {$direction eq "west"}]
      foreach key $keys {
        set column [lsort -integer -index 2 [dict get $columns $key]]
        if {!$up} {
          set column [lreverse $column]
        }
        foreach flop $column {
          lappend order [lindex $flop 0]
        }
        set up [expr {!$up}]
      }
    }
    lappend orders $order
  }
  return $orders
}

# Stitch the chains from scan_in[k] to scan_out[k]; every SE pin takes scan_en
proc scan_stitch {chains column_width buffer} {
  set block [ord::get_db_block]
  set enable [scan_port_net scan_en]
  set orders [scan_order $chains $column_width]
  set report [open $::reports/scan_chains.txt w]
  puts $report [format "%-6s %6s  %-40s %s" chain flops first last]
  set chain 0
  foreach order $orders {
    set previous [scan_port_net "scan_in\[$chain\]"]
    set last ""
    foreach flop $order {
      [$flop findITerm SE] connect $enable
      if {$last ne ""} {
        set previous [scan_next_net $last $flop]
      }
      [$flop findITerm SI] connect $previous
      set last $flop
    }
    set previous [scan_next_net $last]
    set last [lindex $order end]
    if {[scan_excluded [$last getName]]} {
      error "scan chain $chain ends on the excluded flop [$last getName]"
    }
    set port [scan_port_net "scan_out\[$chain\]"]
    strip_drivers $port
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "scan_out_buffer_$chain"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $port
    lassign [[lindex $order end] getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    puts $report [format "%-6d %6d  %-40s %s" $chain [llength $order] [[lindex $order 0] getName] [$last getName]]
    incr chain
  }
  close $report
  global_connect
  puts "scan: $chain chains stitched, see $::reports/scan_chains.txt"
}

# Once the tree is built, regroup each run of flops that follow one another
# directly on a chain by the leaf net that clocks them, so that a hop crosses
# between leaves only where a group ends. The first and last flop of every
# run stay, so ports, partition pins, buffered hops and chain ends keep their
# place; inside a group the flops keep their order along the chain.
proc scan_group_by_leaf {} {
  set block [ord::get_db_block]
  set flops {}
  set by_source [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
      dict set by_source [[scan_next_net $inst] getName] $inst
      set inverter [qn_inverter $inst]
      if {$inverter ne ""} {
        dict set by_source [[[$inverter findITerm Y] getNet] getName] $inst
      }
    }
  }
  # Successor of each flop over a direct hop
  set next [dict create]
  set has_previous [dict create]
  foreach inst $flops {
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL" && [dict exists $by_source [$net getName]]} {
      set previous [dict get $by_source [$net getName]]
      if {$previous ne $inst} {
        dict set next [$previous getName] $inst
        dict set has_previous [$inst getName] 1
      }
    }
  }
  set runs 0
  set moved 0
  set crossings_before 0
  set crossings_after 0
  foreach inst $flops {
    if {[dict exists $has_previous [$inst getName]] || ![dict exists $next [$inst getName]]} {
      continue
    }
    # A run starts here
    set run [list $inst]
    set current $inst
    while {[dict exists $next [$current getName]]} {
      set current [dict get $next [$current getName]]
      lappend run $current
    }
    incr runs
    foreach a [lrange $run 0 end-1] b [lrange $run 1 end] {
      if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
        incr crossings_before
      }
    }
    if {[llength $run] < 4} {
      foreach a [lrange $run 0 end-1] b [lrange $run 1 end] {
        if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
          incr crossings_after
        }
      }
      continue
    }
    set inner [lrange $run 1 end-1]
    set groups [dict create]
    set index 0
    foreach flop $inner {
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $flop $index]
      incr index
    }
    set keyed {}
    dict for {leaf members} $groups {
      set sum 0
      foreach member $members {
        incr sum [lindex $member 1]
      }
      lappend keyed [list $leaf [expr {double($sum) / [llength $members]}]]
    }
    set order [list [lindex $run 0]]
    foreach entry [lsort -real -index 1 $keyed] {
      foreach member [dict get $groups [lindex $entry 0]] {
        lappend order [lindex $member 0]
      }
    }
    lappend order [lindex $run end]
    # Connect the scan inputs in the new order
    set sources [lmap flop [lrange $order 0 end-1] following [lrange $order 1 end] {scan_next_net $flop $following}]
    foreach flop [lrange $order 1 end] source $sources {
      set pin [$flop findITerm SI]
      if {[$pin getNet] ne $source} {
        $pin disconnect
        $pin connect $source
        incr moved
      }
    }
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
      if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
        incr crossings_after
      }
    }
  }
  puts "scan: $runs runs regrouped by clock leaf, $moved scan inputs moved, hops between leaves $crossings_before before and $crossings_after after"
}
