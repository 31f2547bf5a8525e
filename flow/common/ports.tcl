# Port placement

# Place the clock port at the middle of its edge and each interface in its
# own span of that edge; no other edge takes a port.
proc place_ports {} {
  set die [[ord::get_db_block] getDieArea]
  set edge_length [expr {($::port_edge in {left right} ? [$die dy] : [$die dx]) / double([dbu])}]

  set grouped [list $::clock_port]
  foreach {group patterns} $::port_groups {
    set ports [get_ports $patterns]
    lassign [dict get $::port_spans $group] low high
    set_io_pin_constraint -pin_names $ports \
      -region $::port_edge:[format %.2f [expr {$low * $edge_length}]]-[format %.2f [expr {$high * $edge_length}]]
    foreach port $ports {
      lappend grouped [get_full_name $port]
    }
    puts "ports: $group, [llength $ports] ports"
  }
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {SIGNAL CLOCK} && [$bterm getName] ni $grouped} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose] > 0} {
    error "ports in no group: $loose"
  }

  set middle [expr {$edge_length / 2}]
  set_io_pin_constraint -pin_names [get_ports $::clock_port] \
    -region $::port_edge:[format %.2f [expr {$middle - 0.5}]]-[format %.2f [expr {$middle + 0.5}]]

  set excludes {}
  foreach edge {top bottom left right} {
    if {$edge ne $::port_edge} {
      lappend excludes -exclude $edge:*
    }
  }
  place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical {*}$excludes
}
