# Clock nets held during ECO routing

# Copy the wiring of every clock net outside the given set into special
# wires and mark the net special, so that the router routes around it and
# never moves it. Returns the held nets.
proc hold_clock_nets {routed} {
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
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    # Take the plain wire off while the net is held, so that the router
    # sees each shape once
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  puts "clock hold: [llength $held] clock nets held with their wiring"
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
