# Port timing of the top, flat or by its Liberty view

set side $::env(HANDOFF_SIDE)
set corner $::env(HANDOFF_CORNER)
set figures $::env(HANDOFF_FIGURES)
file mkdir [file dirname $figures]

# Drive every input by the same ramp on both sides, without driving cells.
# The view's pin is one lumped capacitance and its input arcs already hold
# the port's own wire, so on a long port net a driving cell is timed one way
# flat and another way through the view.
if {![info exists ::env(HANDOFF_PORT_SLEW)] || ![string is double -strict $::env(HANDOFF_PORT_SLEW)]} {
  puts "handoff_ports: FAIL give the input slew of the ports in ps as HANDOFF_PORT_SLEW"
  exit 1
}
set port_slew $::env(HANDOFF_PORT_SLEW)
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}

if {$side eq "flat"} {
  # Read both levels flat, as the project's flat timing does
  set check_name handoff_flat
  set ::env(FLAT_MODE) func
  set ::env(FLAT_CORNERS) $corner
  source [file join [file dirname [info script]] flat_read.tcl]
  if {$failures > 0} {
    puts "handoff_ports: FAIL the flat read of $corner has $failures misses"
    exit 1
  }
} elseif {$side eq "model"} {
  set model $::env(HANDOFF_LIB)
  set netlist $::env(HANDOFF_NETLIST)
  set wrapper_dir [file dirname $figures]
  puts "handoff_ports: $model at $corner"
  foreach file [list $model $netlist $::env(HANDOFF_SDC)] {
    if {![file isfile $file]} {
      puts "handoff_ports: FAIL missing $file"
      exit 1
    }
  }

  # Read the view
  read_liberty $model

  # Write a wrapper with the top's own ports, each tied to the view's pin
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  if {![regexp -indices {module sjp_top \(([^;]*)\);} $text header names]} {
    puts "handoff_ports: FAIL no module sjp_top in $netlist"
    exit 1
  }
  set port_list [string range $text {*}$names]
  set body [string range $text [lindex $header 1]+1 end]
  set ports [lmap port [split $port_list ,] {string trim $port}]
  set wrapper $wrapper_dir/wrapper_$corner.v
  set channel [open $wrapper w]
  puts $channel "module sjp_top_view ([join $ports {, }]);"
  foreach line [split $body \n] {
    if {[regexp {^\s*(input|output|inout)\s} $line]} {
      puts $channel $line
    } elseif {[regexp {^\s*(wire|assign|endmodule)\s} $line] || [regexp {^\s*\S+\s+\S+\s*\(} $line]} {
      break
    }
  }
  puts $channel " sjp_top u_view ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design sjp_top_view

  # Read the functional constraints. Exceptions on pins inside the block
  # match nothing here, and an empty -from or -to would widen them to every
  # path, so they are skipped. The wrappers hand over by tailcall, because
  # the timer reads the calling frames to find the SDC line
  foreach command {set_max_delay set_false_path set_multicycle_path} {
    rename $command handoff_$command
    proc $command {args} [string map [list COMMAND $command] {
      foreach option {-from -to -through} {
        set index [lsearch -exact $args $option]
        if {$index >= 0 && [llength [lindex $args $index+1]] == 0} {
          puts "handoff_ports: COMMAND with pins inside the block skipped"
          return
        }
      }
      tailcall handoff_COMMAND {*}$args
    }]
  }
  set ::env(SIGNOFF_MODE) func
  source $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
} else {
  puts "handoff_ports: FAIL unknown side $side"
  exit 1
}
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_input_transition $port_slew [all_inputs]
puts "handoff_ports: every input driven by a $port_slew ps ramp"

# Write each port's figures. Inputs give the latest and earliest arrival
# that the port allows, outputs their latest and earliest arrival, so that
# both sides compare whatever reference the port delays take.
proc timed {value} {
  return [expr {abs($value) < 1e20}]
}

proc port_figures {port} {
  set pin [sta::get_port_pin $port]
  set direction [get_property $port direction]
  set setup -
  set hold -

  # Leave a port that reaches no cell untimed; the timer gives it a slack all the same
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
    return "[get_full_name $port] $direction - -"
  }
  foreach edge {rise fall} {
    set setup_slack [get_property $pin slack_max_$edge]
    set hold_slack [get_property $pin slack_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {$direction eq "input"} {
      if {[timed $setup_slack] && [timed $late]} {
        set allowed [expr {$late + $setup_slack}]
        if {$setup eq "-" || $allowed < $setup} {
          set setup $allowed
        }
      }
      if {[timed $hold_slack] && [timed $early]} {
        set allowed [expr {$early - $hold_slack}]
        if {$hold eq "-" || $allowed > $hold} {
          set hold $allowed
        }
      }
    } else {
      if {[timed $setup_slack] && [timed $late] && ($setup eq "-" || $late > $setup)} {
        set setup $late
      }
      if {[timed $hold_slack] && [timed $early] && ($hold eq "-" || $early < $hold)} {
        set hold $early
      }
    }
  }
  if {$setup ne "-"} {
    set setup [format %.2f $setup]
  }
  if {$hold ne "-"} {
    set hold [format %.2f $hold]
  }
  return "[get_full_name $port] $direction $setup $hold"
}

# Update the timing first, because a port's arrival read before it can crash the timer
puts "handoff_ports: worst setup slack [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

set clocks {}
foreach clock [all_clocks] {
  lappend clocks {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set channel [open $figures w]
puts $channel "# port direction setup hold ($side, $corner, ps)"
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in $clocks} {
    continue
  }
  if {[catch {port_figures $port} line]} {
    puts $::errorInfo
    puts "handoff_ports: FAIL cannot read the timing of [get_full_name $port]: $line"
    exit 1
  }
  puts $channel $line
  incr count
}
close $channel
puts "handoff_ports: $count ports of the $side timing at $corner in $figures"
exit 0
