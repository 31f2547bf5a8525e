# Flat clock report

set check_name clock_report
source [file join [file dirname [info script]] flat_read.tcl]

set insertion_limit [env_or CLOCK_INSERTION_LIMIT 600]
set skew_limit [env_or CLOCK_SKEW_LIMIT 100]
# The respin keeps 5 ps of the limit as its own margin
set skew_goal [env_or CLOCK_SKEW_GOAL 95]
set report_dir [env_or FLAT_REPORTS build/checks/clock]
file mkdir $report_dir

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    return ""
  }
  return $value
}

# Collect the sinks of the core clock
set sink_pins [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict set sink_pins [get_full_name $pin] $pin
}
set srams [get_cells -quiet -hierarchical -filter "ref_name == $sram_master"]
foreach cell $srams {
  set pin [get_pins [get_full_name $cell]/clk]
  dict set sink_pins [get_full_name $pin] $pin
}
if {[dict size $sink_pins] == 0} {
  stop "no clock pins of clk found"
}

# Measure every sink
set latest ""
set earliest ""
set untimed {}
set arrivals [dict create]
dict for {name pin} $sink_pins {
  set value [arrival $pin]
  if {$value eq ""} {
    lappend untimed $name
    continue
  }
  dict set arrivals $name $value
  if {$latest eq "" || $value > [lindex $latest 1]} {
    set latest [list $name $value]
  }
  if {$earliest eq "" || $value < [lindex $earliest 1]} {
    set earliest [list $name $value]
  }
}
if {[llength $untimed]} {
  fail "[llength $untimed] clock pins have no clk arrival, such as [lrange $untimed 0 4]"
}

set report $report_dir/clock_$corner.txt
set out [open $report w]
proc line {text} {
  puts $text
  puts $::out $text
}
line "Flat clock arrivals of clk at $corner ([dict size $sink_pins] sinks, [llength $srams] SRAMs)"
line ""

# Report the partition taps
line [format "%-34s %10s" "partition clock tap" "arrival"]
foreach name $partitions {
  set taps {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name/clk]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      lappend taps [arrival $pin]
    }
  }
  set taps [lsearch -all -inline -not $taps ""]
  if {![llength $taps]} {
    fail "no timed load on $name/clk"
    continue
  }
  line [format "%-34s %7.1f ps" $name/clk [tcl::mathfunc::max {*}$taps]]
}
line ""

# Summarize the sinks of each level
line [format "%-16s %7s %10s %10s %10s" "sinks" "count" "earliest" "mean" "latest"]
foreach group [concat $partitions top] {
  set times {}
  dict for {name value} $arrivals {
    set owner [lindex [split $name /] 0]
    if {($group eq "top" && $owner ni $partitions) || $owner eq $group} {
      lappend times $value
    }
  }
  if {![llength $times]} {
    fail "no timed clock pin in $group"
    continue
  }
  line [format "%-16s %7d %7.1f ps %7.1f ps %7.1f ps" $group [llength $times] [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
line ""

# Report every SRAM clock pin
line [format "%-60s %10s" "SRAM clock pin" "arrival"]
foreach cell $srams {
  set name [get_full_name $cell]/clk
  if {[dict exists $arrivals $name]} {
    line [format "%-60s %7.1f ps" $name [dict get $arrivals $name]]
  }
}
line ""

# Report every leaf net of the registers, the partitions' copies among them,
# with the cell that drives it, so that a new or spare register can be put
# on a leaf by its arrivals
set leaves [dict create]
dict for {name value} $arrivals {
  if {[string match */clk $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq ""} {
    continue
  }
  dict lappend leaves [get_full_name $net] $value
}

# Whether a clock net lies behind a clock gate, walking back through the
# cells that drive it to the clock port
proc behind_gate {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver ""
    foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
        set driver [get_cells -of_objects $pin]
      }
    }
    if {$driver eq ""} {
      return no
    }
    if {[string match ICG* [get_property $driver ref_name]]} {
      return yes
    }
    set inputs [get_pins -quiet -of_objects $driver -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return yes
    }
    set net [get_full_name [get_nets -of_objects [lindex $inputs 0]]]
  }
  return yes
}
set leaf_report $report_dir/clock_leaves_$corner.txt
set leaf_out [open $leaf_report w]
puts $leaf_out [format "Leaf nets of the registers on clk at %s, flat spread %.1f to %.1f ps" $corner [lindex $earliest 1] [lindex $latest 1]]
puts $leaf_out [format "%-52s %-22s %-5s %5s %10s %10s" "leaf net" "driver cell" "gated" "sinks" "earliest" "latest"]
foreach net [lsort [dict keys $leaves]] {
  set times [dict get $leaves $net]
  set driver ""
  set master ""
  foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
      set driver [get_full_name [get_cells -of_objects $pin]]
      set master [get_property [get_cells -of_objects $pin] ref_name]
    }
  }
  set gated [behind_gate $net]
  puts $leaf_out [format "%-52s %-22s %-5s %5d %7.1f ps %7.1f ps" $net $master $gated [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $leaf_out
line "leaf nets: [dict size $leaves] in $leaf_report"
line ""

# Judge insertion and skew
set insertion [lindex $latest 1]
set skew [expr {$insertion - [lindex $earliest 1]}]
line [format "flat insertion %.1f ps at %s (limit %s ps)" $insertion [lindex $latest 0] $insertion_limit]
line [format "flat skew %.1f ps, earliest %.1f ps at %s (limit %s ps, goal %s ps)" $skew [lindex $earliest 1] [lindex $earliest 0] $skew_limit $skew_goal]
close $out
sta::redirect_file_begin $report_dir/skew_$corner.rpt
set timer_report [catch {
  report_clock_skew -setup -corner $corner
  report_clock_skew -hold -corner $corner
  report_clock_latency
} message]
sta::redirect_file_end
if {$timer_report} {
  fail "the timer's skew report stopped: $message"
}
puts "$check_name: arrivals in $report, the timer's skew report in $report_dir/skew_$corner.rpt"
if {$insertion > $insertion_limit} {
  fail [format "flat insertion %.1f ps at %s is over %s ps" $insertion $corner $insertion_limit]
}
if {$skew > $skew_limit} {
  fail [format "flat skew %.1f ps at %s is over %s ps" $skew $corner $skew_limit]
} elseif {$skew > $skew_goal} {
  fail [format "flat skew %.1f ps at %s is over the goal of %s ps" $skew $corner $skew_goal]
}

if {$failures > 0} {
  puts "$check_name: $corner FAIL ($failures misses)"
  exit 1
}
puts "$check_name: $corner PASS"
exit 0
