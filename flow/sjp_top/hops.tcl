# Hop registers beside the partitions

# Each partition pin is registered in the spine. Those registers are kept
# in a region beside the pins that they drive or take, so that the four
# instances see the same wire and one set of partition budgets holds.
set hop_groups {
  column  {col_* wr_*}
  control {reset_in ready_out cfg_*}
  result  {res_*}
}
set hop_density 0.5
set hop_depth_least 5.0
set hop_depth_most 20.0

proc is_register {inst} {
  expr {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  expr {$inputs == 1}
}

# Registers behind a partition input pin, through buffers and inverters
proc registers_driving {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 3} {
    return {}
  }
  set found {}
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      lappend found $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[registers_driving $input [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Registers in front of a partition output pin, through buffers and inverters
proc registers_taking {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 3} {
    return {}
  }
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      lappend found $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[registers_taking $output [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set hop_report [open $reports/hop_regions.txt w]
puts $hop_report [format "%-16s %-8s %6s %6s  %s" partition group cells flops "region (um)"]
foreach partition [find_macros sjp_partition] {
  set box [$partition getBBox]
  set faces_east [expr {[$partition getOrient] eq "R0"}]
  set boxes {}
  foreach {group patterns} $hop_groups {
    set members {}
    set low {}
    set high {}
    foreach iterm [$partition getITerms] {
      set pin [[$iterm getMTerm] getName]
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $pin]} {
          set matched 1
        }
      }
      if {!$matched || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {$low eq "" || $y < $low} { set low $y }
      if {$high eq "" || $y > $high} { set high $y }
      if {[$iterm isInputSignal]} {
        lappend members {*}[registers_driving $iterm 0]
      } else {
        lappend members {*}[registers_taking $iterm 0]
      }
    }
    set members [lsort -unique $members]
    if {[llength $members] == 0} {
      error "no registers found beside [$partition getName] for its $group pins"
    }

    # Size the region for the members at the hop density
    set area 0.0
    set flops 0
    foreach inst $members {
      set area [expr {$area + [master_area [$inst getMaster]]}]
      if {[is_register $inst]} {
        incr flops
      }
    }
    set span [expr {($high - $low) / double([dbu]) + 4.0}]
    set depth [expr {min(max($area / $hop_density / $span, $hop_depth_least), $hop_depth_most)}]
    set gap [expr {round($sram_row_halo * [dbu])}]
    set reach [expr {round($depth * [dbu])}]
    if {$faces_east} {
      set x0 [expr {[$box xMax] + $gap}]
      set x1 [expr {$x0 + $reach}]
    } else {
      set x1 [expr {[$box xMin] - $gap}]
      set x0 [expr {$x1 - $reach}]
    }
    lappend boxes [list $group $members $flops $x0 [expr {$low - 2 * [dbu]}] $x1 [expr {$high + 2 * [dbu]}] $low $high]
  }

  # Split the margin between neighbouring groups so that no regions overlap
  set boxes [lsort -integer -index 4 $boxes]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set below [lindex $boxes [expr {$i - 1}]]
    set above [lindex $boxes $i]
    if {[lindex $below 6] > [lindex $above 4]} {
      set middle [expr {([lindex $below 8] + [lindex $above 7]) / 2}]
      lset boxes [expr {$i - 1}] 6 $middle
      lset boxes $i 4 [expr {$middle + 1}]
    }
  }

  # Hold the members in inclusive regions, which other cells may share
  foreach entry $boxes {
    lassign $entry group members flops x0 y0 x1 y1
    set name "hop_[$partition getName]_$group"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set holder [odb::dbGroup_create $region $name]
    foreach inst $members {
      $holder addInst $inst
    }
    puts $hop_report [format "%-16s %-8s %6d %6d  %.2f %.2f %.2f %.2f" [$partition getName] $group \
      [llength $members] $flops [expr {$x0 / double([dbu])}] [expr {$y0 / double([dbu])}] \
      [expr {$x1 / double([dbu])}] [expr {$y1 / double([dbu])}]]
  }
}
close $hop_report
puts "hops: regions beside every partition, see $reports/hop_regions.txt"
