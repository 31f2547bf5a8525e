# Worst setup paths into a group of registers, flat

set check_name edge_paths
source [file join [file dirname [info script]] flat_read.tcl]

set report_dir [env_or FLAT_REPORTS build/checks/edge]
file mkdir $report_dir
set targets [env_or EDGE_REGISTERS {u_combine.stage_*}]
set sources [env_or EDGE_FROM ""]
set label [env_or EDGE_LABEL edge13]

# Collect the data pins of the named registers
set ends {}
foreach pattern $targets {
  foreach pin [get_pins -quiet $pattern/D] {
    lappend ends $pin
  }
}
if {![llength $ends]} {
  stop "no data pin of a register matches $targets"
}

# Report the worst path into them, and from the named registers where given
set table $report_dir/${label}_$corner.txt
set out [open $table w]
proc worst {title args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    fail "no path for $title"
    return
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack] * 1.0}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set line [format "%-44s %8.1f ps  %s -> %s" $title $slack $start $end]
  puts $line
  puts $::out $line
  sta::redirect_file_append $::report_dir/${::label}_$::corner.rpt
  report_checks -path_delay max {*}$args -format full -digits 1
  sta::redirect_file_end
}
file delete -force $report_dir/${label}_$corner.rpt
puts $out "Worst setup paths into [join $targets { }], flat, mode $mode, corner $corner"
worst "into the registers" -to $ends
if {$sources ne ""} {
  set starts {}
  foreach pattern $sources {
    foreach pin [get_pins -quiet $pattern/CLK] {
      lappend starts $pin
    }
  }
  if {![llength $starts]} {
    fail "no clock pin of a register matches $sources"
  } else {
    worst "from [join $sources { }]" -from $starts -to $ends
  }
}
close $out
puts "$check_name: $table"
if {$failures > 0} {
  puts "$check_name: FAIL ($failures misses)"
  exit 1
}
exit 0
