# Clock insertion for the level above

# Write the clock insertion from the clock pin, late, as the level above
# times its own registers against it
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    lappend registers [get_property $pin arrival_max_rise]
  }
}
set memories {}
foreach inst [find_macros $::env(SRAM_MASTER)] {
  lappend memories [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/clk] arrival_max_rise]
}
set registers [lsort -real $registers]
set memories [lsort -real $memories]
set channel [open $block_dir/abstract/${block_name}_clock.txt w]
puts $channel "register_mean [format %.1f [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]]"
puts $channel "register_earliest [format %.1f [lindex $registers 0]]"
puts $channel "register_latest [format %.1f [lindex $registers end]]"
puts $channel "memory_earliest [format %.1f [lindex $memories 0]]"
puts $channel "memory_latest [format %.1f [lindex $memories end]]"
close $channel
puts "views: clock insertion in $block_dir/abstract/${block_name}_clock.txt"
