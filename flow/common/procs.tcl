# Flow procedures

proc tool_hook {name} {
  set hook $::env(TOOL_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double([dbu] * [dbu])}]
}

# Instances of a macro master, sorted by name
proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set macros {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend macros [lindex $entry 1]
  }
  return $macros
}

# Scan flop for a plain flop master, or nothing
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive corner]} {
    return SDFHx${drive}_$corner
  }
  return ""
}

proc write_figures {file rows} {
  set channel [open $file w]
  foreach {name value unit} $rows {
    puts $channel [format "%-34s %12s %s" $name $value $unit]
  }
  close $channel
  puts "figures: $file"
}

# Fail on a macro that is unplaced, off the grid, outside the core or overlapping
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [lindex [[lindex [[ord::get_db] getLibs] 0] getSites] 0]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      puts "macro $name is [$inst getPlacementStatus]"
      incr faults
    }
    if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    if {($x - [$core xMin]) % $site_width != 0 || ($y - [$core yMin]) % $row_height != 0 || $x % $grid != 0 || $y % $grid != 0} {
      puts "macro $name at ($x $y) is off the placement grid"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        puts "macro $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults > 0} {
    error "$faults macro placement faults"
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Fail on a supply pin without a net, or a supply net that is not connected
proc check_supplies {nets} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {$faults < 20} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults supply pins unconnected"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
  puts "supplies: every supply pin is connected"
}

# Read constraints; fail on a query that matches nothing
proc read_checked_sdc {file} {
  set ::unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query __$query
    proc $query {args} [string map [list QUERY $query] {
      set found [__QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename __$query $query
  }
  if {$failed} {
    error $message
  }
  foreach query $::unmatched {
    puts "constraints: $query matches nothing"
  }
  if {[llength $::unmatched] > 0} {
    error "[llength $::unmatched] constraint queries match nothing in $file"
  }
}

# Fail where check_setup finds a gap: unconstrained endpoints, ports
# without delays, unclocked registers, loops. An asynchronous input and
# the first stage of its synchronizer count as constrained where a
# set_max_delay bounds the path between them, and so does an input that
# drives nothing.
proc check_constraints {} {
  set file $::reports/$::stage.check_setup.txt
  check_setup -verbose > $file
  set channel [open $file r]
  set lines [split [read $channel] \n]
  close $channel
  set gaps 0
  set bounded 0
  set kind ""
  foreach line $lines {
    if {[regexp {^Warning: .*(input ports missing set_input_delay|unconstrained endpoints)} $line -> kind]} {
      continue
    }
    if {[regexp {^Warning:} $line]} {
      set kind other
      incr gaps
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $kind eq "other"} {
      continue
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      puts "constraints: $name drives nothing"
      incr bounded
      continue
    }
    if {$kind eq "unconstrained endpoints"} {
      set paths [find_timing_paths -to [get_pins $name] -path_delay max]
    } else {
      set paths [find_timing_paths -from [get_ports $name] -path_delay max]
    }
    if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] ne "INF"} {
      incr bounded
    } else {
      puts "constraints: $name is not constrained"
      incr gaps
    }
  }
  if {$gaps > 0} {
    error "check_setup finds $gaps gaps in the constraints, see $file"
  }
  puts "constraints: check_setup is clean but for $bounded bounded or unloaded ports and endpoints"
}

# Write the stage's timing, area and utilization figures
proc report_stage {} {
  set file $::reports/$::stage.txt
  report_worst_slack -max -digits 1 > $file
  report_tns -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_design_area >> $file
  report_checks -path_delay max -group_path_count 10 -format end >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::reports/$::stage.paths.txt
  report_checks -path_delay max -group_path_count 30 -unique_paths_to_endpoint -format summary -digits 1 > $::reports/$::stage.worst.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_corners
  report_utilization
  puts "report: $file"
}

# Write setup and hold of each corner alone, as sign-off times them
proc report_corners {} {
  set rows {}
  foreach corner $::env(CORNERS) {
    set scope {}
    if {[llength $::env(CORNERS)] > 1} {
      set scope [list -corner $corner]
    }
    foreach side {max min} name {setup hold} {
      lappend rows "$name WNS, $corner" [format %.1f [worst_slack -$side {*}$scope]] ps \
        "$name TNS, $corner" [format %.1f [total_negative_slack -$side {*}$scope]] ps
    }
  }
  write_figures $::reports/$::stage.corners.txt $rows
}

# Write area, utilization and threshold figures of the stage
proc report_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ([dbu] * [dbu])}]
  set areas [dict create cells 0.0 taps 0.0 macros 0.0]
  set counts [dict create cells 0 taps 0 macros 0 slvt 0 buffers 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
      set kind taps
    } elseif {[$master isFiller]} {
      continue
    } else {
      set kind cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        dict incr counts slvt
      }
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
  }
  set hold_area 0.0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + [master_area [$inst getMaster]]}]
    }
  }
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
  write_figures $::reports/$::stage.utilization.txt [list \
    "core area"                  [format %.1f $core_area] um2 \
    "standard cells"             "[dict get $counts cells] cells" [format "%.1f um2" [dict get $areas cells]] \
    "taps and end caps"          "[dict get $counts taps] cells" [format "%.1f um2" [dict get $areas taps]] \
    "SRAMs"                      "[dict get $counts macros]" [format "%.1f um2" [dict get $areas macros]] \
    "utilization"                [format %.1f [expr {100.0 * $used / $core_area}]] % \
    "SLVT share of cells"        [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]] % \
    "hold buffers, share of area" [format %.1f [expr {100.0 * $hold_area / max(1.0, [dict get $areas cells])}]] %]
}

# Nets of a clock tree reached from a root net through buffers and
# inverters alone, which drive register clock pins
proc ungated_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$master isSequential]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The net among these whose driver stands nearest to a point
proc nearest_net {nets x y} {
  set best ""
  set best_distance ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# Drive a clock pin by a new buffer from the parent of the nearest leaf net
proc hang_clock_pin {pin leaves buffer name} {
  set block [ord::get_db_block]
  lassign [$pin getAvgXY] found x y
  set leaf [nearest_net $leaves $x $y]
  set parent ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set parent [$input getNet]
        }
      }
    }
  }
  if {$parent eq ""} {
    set parent $leaf
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] ${name}_buffer]
  [$driver findITerm A] connect $parent
  [$driver findITerm Y] connect $net
  $pin connect $net
  $driver setLocation [expr {int($x)}] [expr {int($y)}]
  $driver setPlacementStatus PLACED
  global_connect
  puts "clock: [[$pin getInst] getName] by $name from [$parent getName]"
}

# Put a buffer between each port and the logic behind it, where an input
# meets more than registers and buffers (delay cells among them), or an output more than registers,
# buffers and inverters (the registers' QN needs one). The buffer is kept, so that no
# repair takes it out again.
proc buffer_logic_ports {buffer} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isSequential] || [regexp {^(BUF|HB[0-9])} [$master getName]]} {
        continue
      }
      if {[$bterm getIoType] eq "OUTPUT" && [string match INV* [$master getName]]} {
        continue
      }
      if {([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]) ||
          ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    set inst [insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name port_buffer]
    set_dont_touch $inst
    incr count
  }
  puts "ports: $count ports buffered from their logic"
}

# Repair hold with the kit's delay cells freed for this repair alone. One
# delay cell gives the delay of two or three small buffers in the area of
# one, so a hop or port that needs tens of picoseconds takes one or two
# cells. They stay barred for every other repair, which would use them as
# weak buffers on late paths.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells $::hold_delay_cells]
  if {[llength $delay_cells] == 0} {
    error "no delay cells match $::hold_delay_cells"
  }
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  set_dont_use $delay_cells
}

# Remove the buffers and inverters that repair left driving nothing, and
# then those that fed only them. Spare cells, whose outputs stay open, and
# cells under dont_touch stay.
proc remove_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
        continue
      }
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  puts "repair: $removed buffers and inverters driving nothing removed"
}
