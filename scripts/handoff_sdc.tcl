# Self-contained constraints of one level, mode and corner

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
puts "handoff_sdc: $level in $mode at $corner"

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints as the sign-off run does, with the tree built,
# so that each port budget takes the register nearest this corner's mean
# clock arrival as its reference pin
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $::env(HANDOFF_ROLE)] {
  set ::$name $value
  set ::env($name) $value
}
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Check the clocks. Unconstrained endpoints are left out, because the first
# stage of each reset synchronizer takes a constant
sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set problems [string trim [sta::redirect_string_end]]
if {$problems ne ""} {
  puts $problems
  puts "handoff_sdc: FAIL check_setup reports the lines above"
  exit 1
}

write_sdc -no_timestamp -digits 3 $out
puts "handoff_sdc: wrote $out"
exit 0
