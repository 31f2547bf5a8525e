# Worst functional paths

set check_name worst_paths
source [file join [file dirname [info script]] flat_read.tcl]

set report_dir [env_or FLAT_REPORTS build/checks/paths]
file mkdir $report_dir

# Judge setup at SS, hold at FF and both at TT
set checks [dict get {SS max TT {max min} FF min} $corner]

proc is_test_port {name} {
  expr {[string match scan_* $name] || [string match test_* $name]}
}

# Collect the clock pins of flops and macros as start points
set starts [all_registers -clock_pins]
set macros [get_cells -quiet -hierarchical -filter "ref_name == $sram_master"]
if {$level eq "top"} {
  set macros [concat $macros [get_cells -quiet -filter "ref_name == sjp_partition" *]]
}
foreach cell $macros {
  set clock_pin [get_pins -quiet [get_full_name $cell]/clk]
  if {$clock_pin eq ""} {
    stop "macro [get_full_name $cell] has no pin clk"
  }
  lappend starts $clock_pin
}

# Collect the data pins of flops and macros as end points, leaving out the scan pins
set ends {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ni {SI SE}} {
    lappend ends $pin
  }
}
foreach cell $macros {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {$name ne "clk" && ![is_test_port $name]} {
      lappend ends $pin
    }
  }
}
puts "$check_name: [llength $starts] register clock pins and [llength $ends] register data pins"

# Collect the functional ports
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![is_test_port [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![is_test_port [get_full_name $port]]} {
    lappend outputs $port
  }
}
puts "$check_name: [llength $inputs] functional inputs and [llength $outputs] functional outputs"
if {![llength $starts] || ![llength $ends] || ![llength $inputs] || ![llength $outputs]} {
  stop "a kind of start or end point is missing at this level"
}

# Find the worst constrained path between the points, skipping test ports unless told
proc worst_path {check with_test args} {
  set found ""
  foreach end [find_timing_paths -path_delay $check -group_path_count 20 -endpoint_path_count 1 -sort_by_slack {*}$args] {
    set start_name [get_full_name [get_property $end startpoint]]
    set end_name [get_full_name [get_property $end endpoint]]
    if {!$with_test && ([is_test_port $start_name] || [is_test_port $end_name])} {
      continue
    }
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack $start_name $end_name $end]
    }
  }

  # Report the path now, because the next search frees its path ends
  if {$found ne ""} {
    sta::redirect_string_begin
    sta::report_path_end [lindex $found 3]
    lset found 3 [sta::redirect_string_end]
  }
  return $found
}

# Search each kind of path
set rows {}
set table $report_dir/${level}_$corner.txt
set paths_report $report_dir/${level}_$corner.rpt
set paths [open $paths_report w]
foreach check $checks {
  set side [dict get {max setup min hold} $check]
  set register [worst_path $check 0 -from $starts -to $ends]
  set from_port [worst_path $check 0 -from $inputs]
  set to_port [worst_path $check 0 -to $outputs]
  set port $from_port
  if {$port eq "" || ($to_port ne "" && [lindex $to_port 0] < [lindex $port 0])} {
    set port $to_port
  }
  set any [worst_path $check 1]
  foreach kind {register port any} {
    set path [set $kind]
    if {$path eq ""} {
      lappend rows [list $level $corner $side $kind none - -]
      continue
    }
    lassign $path slack start_name end_name text
    lappend rows [list $level $corner $side $kind [format %.1f $slack] $start_name $end_name]
    puts $paths "$level $corner $side, worst $kind path\n$text\n"
  }
}
close $paths

# Write the table
set channel [open $table w]
foreach row $rows {
  lassign $row row_level row_corner side kind slack start_name end_name
  set line [format "%-10s %-4s %-6s %-9s %9s  %s -> %s" $row_level $row_corner $side $kind $slack $start_name $end_name]
  puts $line
  puts $channel $line
  if {$slack eq "none"} {
    fail "no $side path of the $kind kind in $mode at $corner ($level)"
  } elseif {$slack < 0} {
    fail "$side slack of the worst $kind path in $mode at $corner ($level) is $slack ps"
  }
}
close $channel
puts "$check_name: table in $table, paths in $paths_report"

if {$failures > 0} {
  puts "$check_name: $level $corner FAIL ($failures misses)"
  exit 1
}
puts "$check_name: $level $corner PASS"
exit 0
