# Clock nets held during ECO routing

# Copy the wiring of every clock net outside the given set into special
# wires and mark the net special, so that the router routes around it and
# never moves it. Returns the held nets.
proc hold_clock_nets {routed} {
  set keepout [expr {[info exists ::env(ECO_CLOCK_KEEPOUT)] && $::env(ECO_CLOCK_KEEPOUT) eq "1"}]
  set block [ord::get_db_block]
  set held {}
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [dict exists $routed [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$keepout} {
          set box [keepout_box $net [$shape getTechLayer] $box]
        }
        odb::dbSBox_create $swire [$shape getTechLayer] {*}$box NONE
      }
    }
    # Take the plain wire off while the net is held, so that the router
    # sees each shape once
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  puts "clock hold: [llength $held] clock nets held with their wiring"
  if {$keepout} {
    puts "clock hold: $::keepout_shapes wire shapes of the trunk and of nets with a non-default rule widened by their keep-out"
  }
  return $held
}

# Give the held nets back their plain wiring alone
proc release_clock_nets {held} {
  foreach entry $held {
    lassign $entry net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
  puts "clock hold: [llength $held] clock nets released"
}

# With ECO_CLOCK_KEEPOUT=1 (a trial, off by default), a held wire of the
# top's trunk (clock_trunk_*, clock_branch_*, clock_end_*) or of a net with
# a non-default rule, on M4 and above, is held wider by the rule's extra
# spacing on each side (one more minimum spacing on the trunk). The router
# then keeps new wires that far from it. The widened shapes exist only while
# the net is held; its own wire is given back unchanged.
set ::keepout_shapes 0
proc keepout_box {net layer box} {
  if {[$layer getRoutingLevel] < 4} {
    return $box
  }
  set rule [$net getNonDefaultRule]
  set spacing [$layer getSpacing]
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      return $box
    }
    set extra [expr {[$layer_rule getSpacing] - $spacing}]
  } elseif {[regexp {^clock_(trunk|branch|end)_} [$net getName]]} {
    set extra $spacing
  } else {
    return $box
  }
  if {$extra <= 0} {
    return $box
  }
  lassign $box x1 y1 x2 y2
  incr ::keepout_shapes
  if {$x2 - $x1 >= $y2 - $y1} {
    return [list $x1 [expr {$y1 - $extra}] $x2 [expr {$y2 + $extra}]]
  }
  return [list [expr {$x1 - $extra}] $y1 [expr {$x2 + $extra}] $y2]
}
