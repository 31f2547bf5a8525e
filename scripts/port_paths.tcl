# Paths from top-level ports, read as the top's hand-off Liberty view is
# written: both netlists, the joined parasitics of one corner and the view's
# constraints. The same script runs in the layout tool, which writes the
# view, in the flat timer and in the sign-off command's timer (OpenROAD),
# so that their gate delays can be compared.
# With PORT_PATHS_PORTS set to "worst", it reports the five worst hold
# endpoints of each clock instead.

foreach name {PORT_PATHS_LIBS PORT_PATHS_NETLISTS PORT_PATHS_SDC PORT_PATHS_SPEF PORT_PATHS_SLEW PORT_PATHS_PORTS PORT_PATHS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "port_paths: FAIL $name is not given"
    exit 1
  }
}
foreach file [concat $::env(PORT_PATHS_LIBS) $::env(PORT_PATHS_NETLISTS) $::env(PORT_PATHS_SDC) $::env(PORT_PATHS_SPEF)] {
  if {![file isfile $file]} {
    puts "port_paths: FAIL missing $file"
    exit 1
  }
}
# A timer that links against the layout's masters reads their LEF first
if {[info exists ::env(PORT_PATHS_LEFS)]} {
  foreach lef $::env(PORT_PATHS_LEFS) {
    if {![file isfile $lef]} {
      puts "port_paths: FAIL missing $lef"
      exit 1
    }
    read_lef $lef
  }
}
foreach lib $::env(PORT_PATHS_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(PORT_PATHS_NETLISTS) {
  read_verilog $netlist
}
link_design sjp_top
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(PORT_PATHS_SDC)
read_spef $::env(PORT_PATHS_SPEF)

# Port paths take the check's ramp at every input; the worst endpoints keep
# the constraints' own drivers, as flat timing does
if {$::env(PORT_PATHS_PORTS) ne "worst"} {
  set_input_transition $::env(PORT_PATHS_SLEW) [all_inputs]
}

set out $::env(PORT_PATHS_OUT)
set channel [open $out w]
puts $channel "# paths from ports at $::env(PORT_PATHS_SLEW) ps input ramps"
close $channel
if {$::env(PORT_PATHS_PORTS) eq "worst"} {
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 2 >> $out
  puts "port_paths: wrote $out"
  exit 0
}
foreach name $::env(PORT_PATHS_PORTS) {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    puts "port_paths: FAIL no port $name"
    exit 1
  }
  foreach delay {min max} {
    foreach edge {rise fall} {
      set channel [open $out a]
      puts $channel "=== $name $delay $edge"
      close $channel
      report_checks -${edge}_from $port -path_delay $delay -digits 2 >> $out
    }
  }
}
puts "port_paths: wrote $out"
