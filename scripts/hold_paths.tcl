# Worst hold path of every endpoint

# Write one line per endpoint: endpoint, startpoint, slack, the delay of the
# hold-buffer chains on the path and the hold buffers themselves. A chain's
# delay runs from the pin that drives its first buffer to the pin that its
# last buffer drives, so it holds the wires of the chain as well.
proc write_hold_paths {file hold_pattern args} {
  set paths [find_timing_paths -path_delay min -group_path_count 2000000 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "no hold paths to write to $file"
  }
  set channel [open $file.partial w]
  puts $channel "# endpoint\tstartpoint\tslack_ps\tchain_ps\thold_buffers"
  set written 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      continue
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]

    # Walk the path and sum its chains
    set chain 0.0
    set buffers {}
    set before ""
    set inside 0
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      set arrival [get_property $point arrival]
      set instance [file dirname $pin]
      set is_hold [expr {$instance ne "." && [string match $hold_pattern [lindex [split $instance /] end]]}]
      if {$is_hold && !$inside} {
        set inside 1
        set start_arrival $before
      }
      if {$is_hold} {
        if {[lindex $buffers end] ne $instance} {
          lappend buffers $instance
        }
      } elseif {$inside} {
        set inside 0
        if {$start_arrival eq ""} {
          error "the hold chain into $pin on the path to $endpoint has no driver before it"
        }
        set chain [expr {$chain + $arrival - $start_arrival}]
      }
      set before $arrival
    }
    if {$inside} {
      error "the path to $endpoint ends inside a hold chain"
    }
    puts $channel [format "%s\t%s\t%.3f\t%.3f\t%s" $endpoint $startpoint $slack $chain [join $buffers ,]]
    incr written
  }
  close $channel
  file rename -force $file.partial $file
  puts "hold paths: $written endpoints in $file"
  return $written
}
