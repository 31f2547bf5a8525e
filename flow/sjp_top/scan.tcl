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

# A chain must not end on a synchronizer's first stage: swap the last two
proc fix_chain_end {order} {
  set last [[lindex $order end] getName]
  foreach pattern $::scan_no_end {
    if {[string match $pattern $last]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
      break
    }
  }
  return $order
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

# Cut the core flops into equal bands from south to north, one chain each
set core_ports [lrange $scan_chain_ports 0 end-1]
set apb_port [lindex $scan_chain_ports end]
set by_height [lsort -integer -index 1 [lmap inst $core_flops {list $inst [lindex [$inst getLocation] 1]}]]
set count [llength $by_height]
set chains {}
set index 0
foreach port $core_ports {
  set band [lrange $by_height [expr {$index * $count / [llength $core_ports]}] [expr {($index + 1) * $count / [llength $core_ports] - 1}]]
  lappend chains $port [fix_chain_end [clock_group_order [lmap entry $band {lindex $entry 0}] $scan_row_height]]
  incr index
}
lappend chains $apb_port [fix_chain_end [clock_group_order $apb_flops $scan_row_height]]

# Stitch each chain from its scan_in to its scan_out port
set enable [scan_port_net scan_en]
set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-5s %6s  %-44s %s" chain clock flops first last]
foreach {port order} $chains {
  set previous [scan_port_net "scan_in\[$port\]"]
  foreach flop $order {
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect $previous
    set previous [output_net [$flop findITerm QN]]
  }
  set output [scan_port_net "scan_out\[$port\]"]
  strip_drivers $output
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$port"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $output
  lassign [[lindex $order end] getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set clock [expr {$port == $apb_port ? "pclk" : "clk"}]
  puts $report [format "%-6d %-5s %6d  %-44s %s" $port $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
global_connect
puts "scan: [expr {[llength $chains] / 2}] chains stitched, see $reports/scan_chains.txt"
