# Cell count by unit

lassign $argv netlist output macros

# Take the unit from the instance path: up to the first u_ level
proc unit_of {name} {
  set path {}
  foreach level [split [string trimleft $name \\] .] {
    lappend path $level
    if {[string match u_* $level]} {
      return [join $path .]
    }
  }
  return "(top level)"
}

set channel [open $netlist r]
set counts [dict create]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\S+)\s+\($} $line -> master name]} {
    continue
  }
  set unit [unit_of $name]
  set kind cells
  if {$master in $macros} {
    set kind macros
  }
  dict incr counts $unit,$kind
  if {[regexp {^(DFF|SDF)} $master]} {
    dict incr counts $unit,registers
  }
  if {[string match ICG* $master]} {
    dict incr counts $unit,gates
  }
  dict incr counts total,$kind
}
close $channel

set units {}
foreach key [dict keys $counts] {
  set unit [lindex [split $key ,] 0]
  if {$unit ni $units && $unit ne "total"} {
    lappend units $unit
  }
}

set report [open $output w]
puts $report [format "%-28s %8s %10s %12s %7s" unit cells registers "clock gates" macros]
set totals {0 0 0 0}
foreach unit [lsort -dictionary $units] {
  set row {}
  foreach kind {cells registers gates macros} {
    lappend row [expr {[dict exists $counts $unit,$kind] ? [dict get $counts $unit,$kind] : 0}]
  }
  puts $report [format "%-28s %8d %10d %12d %7d" $unit {*}$row]
  set totals [lmap total $totals value $row {expr {$total + $value}}]
}
puts $report [format "%-28s %8d %10d %12d %7d" total {*}$totals]
close $report
puts "cells by unit: $output"
