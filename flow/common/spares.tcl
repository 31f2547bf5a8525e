# Spare cells

# Cells of one cluster, by their name in it. NAND2, AOI22, XOR2, the
# inverters, buffers and delay cells have their inputs on the cluster's
# TIELO, NOR2 and OAI22 on its TIEHI. Each flop's D is on the TIELO.
set spare_mix {
  sdfh_0  SDFHx1_ASAP7_75t_L  lo
  sdfh_1  SDFHx1_ASAP7_75t_L  lo
  nand2_0 NAND2x1_ASAP7_75t_L lo
  nand2_1 NAND2x1_ASAP7_75t_L lo
  nor2_0  NOR2x1_ASAP7_75t_L  hi
  nor2_1  NOR2x1_ASAP7_75t_L  hi
  aoi22_0 AOI22x1_ASAP7_75t_L lo
  oai22_0 OAI22x1_ASAP7_75t_L hi
  xor2_0  XOR2x1_ASAP7_75t_L  lo
  inv_0   INVx2_ASAP7_75t_L   lo
  inv_1   INVx2_ASAP7_75t_L   lo
  buf_0   BUFx4_ASAP7_75t_L   lo
  buf_1   BUFx4_ASAP7_75t_L   lo
  delay_0 HB2xp67_ASAP7_75t_L lo
  delay_1 HB4xp67_ASAP7_75t_L lo
  tielo_0 TIELOx1_ASAP7_75t_L -
  tiehi_0 TIEHIx1_ASAP7_75t_L -
}

# Bins within a radius, as offsets
proc spare_offsets {radius bin} {
  set span [expr {int(ceil($radius / $bin))}]
  set offsets {}
  for {set di -$span} {$di <= $span} {incr di} {
    for {set dj -$span} {$dj <= $span} {incr dj} {
      if {($di * $di + $dj * $dj) * $bin * $bin <= $radius * $radius} {
        lappend offsets $di $dj
      }
    }
  }
  return $offsets
}

# Row area to cover: the bins of the rows that lie within a reach of a
# placed cell, since repair later fills the rows around the cells
proc spare_area {points reach bin} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach point $points {
    lassign $point x y
    dict set cells "[expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]" 1
  }
  set offsets [expr {$reach > 0 ? [spare_offsets $reach $bin] : {}}]
  set step [expr {round($bin * [dbu])}]
  set area [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set j [expr {int(floor(([$box yMin] + [$box yMax]) / 2.0 / $step))}]
    for {set i [expr {[$box xMin] / $step}]} {$i * $step < [$box xMax]} {incr i} {
      if {[dict exists $area "$i,$j"]} {
        continue
      }
      set x [expr {($i + 0.5) * $bin}]
      set y [expr {($j + 0.5) * $bin}]
      set boxed [expr {$reach <= 0}]
      foreach cover $::spare_cover_boxes {
        lassign $cover x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set boxed 1
        }
      }
      if {$boxed} {
        dict set area "$i,$j" 1
        continue
      }
      foreach {di dj} $offsets {
        if {[dict exists $cells "[expr {$i + $di}],[expr {$j + $dj}]"]} {
          dict set area "$i,$j" 1
          break
        }
      }
    }
  }
  return $area
}

# Centres of the clusters: a greedy cover of the area's bins, each centre a
# bin of its own, until every bin lies within reach of one. The reach stays
# under the 30 um rule by the bins' size and the cluster's own extent.
proc spare_centres {area reach bin} {
  set offsets [spare_offsets $reach $bin]
  set covers [dict create]
  dict for {key unused} $area {
    lassign [split $key ,] i j
    set members {}
    foreach {di dj} $offsets {
      set other "[expr {$i + $di}],[expr {$j + $dj}]"
      if {[dict exists $area $other]} {
        lappend members $other
      }
    }
    dict set covers $key $members
  }

  # Lazy greedy: a gain only falls, so a stale gain that still leads is exact
  set uncovered $area
  set gains [lsort -integer -decreasing -index 1 [lmap key [dict keys $covers] {list $key [llength [dict get $covers $key]]}]]
  set centres {}
  while {[dict size $uncovered] > 0} {
    while 1 {
      lassign [lindex $gains 0] key stale
      set gain 0
      foreach member [dict get $covers $key] {
        if {[dict exists $uncovered $member]} {
          incr gain
        }
      }
      if {[llength $gains] < 2 || $gain >= [lindex $gains 1 1]} {
        break
      }
      set gains [lsort -integer -decreasing -index 1 [lreplace $gains 0 0 [list $key $gain]]]
    }
    set gains [lrange $gains 1 end]
    foreach member [dict get $covers $key] {
      dict unset uncovered $member
    }
    lappend centres $key
  }

  # Drop a centre whose bins the others all cover, the last chosen first
  set count [dict create]
  foreach key $centres {
    foreach member [dict get $covers $key] {
      dict incr count $member
    }
  }
  set kept {}
  foreach key [lreverse $centres] {
    set needed 0
    foreach member [dict get $covers $key] {
      if {[dict get $count $member] == 1} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept $key
    } else {
      foreach member [dict get $covers $key] {
        dict incr count $member -1
      }
    }
  }
  return [lmap key [lreverse $kept] {
    lassign [split $key ,] i j
    list [expr {($i + 0.5) * $bin}] [expr {($j + 0.5) * $bin}]
  }]
}

# Free stretches of the rows, by row height, with the placed cells taken out
proc spare_free_rows {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  list $rows $taken
}

# Place the cells of one cluster, side by side in the row stretches nearest
# its centre, each on the first free sites at or after the last one
proc spare_place {cells x y width_goal rows taken} {
  set dbu [dbu]
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  set goal [expr {round($width_goal * $dbu)}]
  set widest [tcl::mathfunc::max {*}[lmap inst $cells {[$inst getMaster] getWidth}]]
  set stretches {}
  dict for {height list} $rows {
    foreach stretch $list {
      lassign $stretch xlo xhi
      set dx [expr {$cx < $xlo ? $xlo - $cx : ($cx > $xhi ? $cx - $xhi : 0)}]
      if {$xhi - $xlo >= $widest} {
        lappend stretches [list [expr {hypot($dx, $height - $cy)}] $height $stretch]
      }
    }
  }
  set queue $cells
  foreach entry [lsort -real -index 0 $stretches] {
    if {[llength $queue] == 0} {
      break
    }
    lassign $entry distance height stretch
    lassign $stretch xlo xhi orient site
    set start [expr {max(min(max($cx - $goal / 2, $xlo), $xhi - $goal), $xlo)}]
    set at [expr {$xlo + (($start - $xlo) / $site) * $site}]
    set row_end [expr {$at + $goal + 4 * $site}]
    set blocked [expr {[dict exists $taken $height] ? [dict get $taken $height] : {}}]
    while {[llength $queue] > 0} {
      set inst [lindex $queue 0]
      set width [[$inst getMaster] getWidth]
      set moved 1
      while {$moved} {
        set moved 0
        foreach span $blocked {
          lassign $span blo bhi
          if {$at < $bhi && $at + $width > $blo} {
            set at [expr {$xlo + (($bhi - $xlo + $site - 1) / $site) * $site}]
            set moved 1
          }
        }
      }
      if {$at + $width > $xhi || $at + $width > $row_end} {
        break
      }
      $inst setOrient $orient
      $inst setLocation $at $height
      $inst setPlacementStatus FIRM
      lappend blocked [list $at [expr {$at + $width}]]
      set at [expr {$at + $width}]
      set queue [lrange $queue 1 end]
    }
    dict set taken $height $blocked
  }
  if {[llength $queue] > 0} {
    error "spares: no room for [llength $queue] cells near ([format %.1f $x] [format %.1f $y])"
  }
  return $taken
}

# Insert the clusters where a trial placement puts the level's cells. The
# trial placement is undone, so global placement starts as before.
set spare_reach      27.0
set spare_bin        2.0
if {![info exists spare_cover_boxes]} {
  set spare_cover_boxes {}
}
proc insert_spares {} {
  global spare_mix
  set block [ord::get_db_block]

  # Place and repair a copy in a session of its own, as global placement
  # and the placement stage will, and read where its cells land: repair puts
  # buffers on long nets in margins that global placement leaves empty
  set trial $::block_dir/2_floorplan_trial
  write_db $trial.odb
  exec env STAGE=2_floorplan_trial SPARE_TRIAL=$trial [info nameofexecutable] -exit -no_splash \
    -threads $::env(PD_THREADS) -log $::block_dir/logs/2_floorplan_trial.log \
    $::flow_dir/common/spares_trial.tcl > /dev/null 2>@1
  set points {}
  set channel [open $trial.points r]
  while {[gets $channel line] >= 0} {
    lappend points $line
  }
  close $channel
  set area [spare_area $points $::spare_area_reach $::spare_bin]
  set centres [spare_centres $area $::spare_reach $::spare_bin]
  puts "spares: [llength $centres] clusters cover [dict size $area] bins of $::spare_bin um around [llength $points] cells within $::spare_reach um"

  # The cluster nearest the second clock's flops takes that clock
  set second_clock ""
  set second_centre -1
  if {[info exists ::spare_second_clock]} {
    set second_clock [[$block findBTerm $::spare_second_clock] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$second_clock getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    set mean_x [expr {$sum_x / $count / [dbu]}]
    set mean_y [expr {$sum_y / $count / [dbu]}]
    set best ""
    set index 0
    foreach centre $centres {
      lassign $centre x y
      set distance [expr {hypot($x - $mean_x, $y - $mean_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set second_centre $index
      }
      incr index
    }
  }

  # Create, tie and place each cluster
  set clock [[$block findBTerm $::clock_port] getNet]
  set enable [scan_port_net scan_en]
  lassign [spare_free_rows] rows taken
  set width_goal 4.0
  set index 0
  set figures {}
  foreach centre $centres {
    set name [format spare_c%02d $index]
    set ties [dict create]
    foreach kind {lo hi} {
      dict set ties $kind [odb::dbNet_create $block ${name}_$kind]
    }
    lassign $centre x y
    set flops 1
    if {[info exists ::spare_flop_box]} {
      lassign $::spare_flop_box x0 y0 x1 y1
      set flops [expr {($x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1) || $index == $second_centre}]
    }
    set cells {}
    foreach {cell master tie} $spare_mix {
      if {!$flops && [string match sdfh* $cell]} {
        continue
      }
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$cell]
      lappend cells $inst
      switch -glob $cell {
        tielo* { [$inst findITerm L] connect [dict get $ties lo] }
        tiehi* { [$inst findITerm H] connect [dict get $ties hi] }
        sdfh* {
          [$inst findITerm D] connect [dict get $ties lo]
          [$inst findITerm SE] connect $enable
          [$inst findITerm CLK] connect [expr {$index == $second_centre ? $second_clock : $clock}]
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect [dict get $ties $tie]
            }
          }
          $inst setDoNotTouch 1
        }
      }
    }
    dict for {kind net} $ties {
      $net setDoNotTouch 1
    }
    lassign $centre x y
    set taken [spare_place $cells $x $y $width_goal $rows $taken]
    incr index
  }
  puts "spares: [llength $centres] clusters of [expr {[llength $spare_mix] / 3}] cells placed and fixed"
  if {$second_centre >= 0} {
    puts [format "spares: spare_c%02d takes its flops' clock from %s" $second_centre $::spare_second_clock]
  }
  return [llength $centres]
}

# The cell that drives a net, or ""
proc spare_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Earliest and latest register sink of each ungated leaf below a root
proc spare_leaf_ranges {root} {
  set ranges [dict create]
  foreach leaf [ungated_leaf_nets $root] {
    set times {}
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne ""} {
          set value [get_property $pin arrival_max_rise]
          if {[string is double -strict $value]} {
            lappend times $value
          }
        }
      }
    }
    if {[llength $times] > 0} {
      dict set ranges [$leaf getName] [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
  return $ranges
}

# Move each spare flop that the tree builder put on a leaf away from the
# middle of the level's arrivals onto the nearest leaf within a window
# around the mean of the register sinks, where it can be reached directly:
# not behind a clock gate, not under an excluded root. A flop with no such
# leaf within reach keeps its own.
proc spare_flops_by_arrival {window reach {excluded_roots {}}} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set excluded [dict create]
  foreach root $excluded_roots {
    set net [$block findNet $root]
    if {$net ne "NULL"} {
      foreach leaf [ungated_leaf_nets $net] {
        dict set excluded [$leaf getName] 1
      }
    }
  }
  set root [[$block findBTerm $::clock_port] getNet]
  set ranges [spare_leaf_ranges $root]
  set sum 0.0
  set count 0
  dict for {name range} $ranges {
    set sum [expr {$sum + [lindex $range 0] + [lindex $range 1]}]
    incr count 2
  }
  set mean [expr {$sum / $count}]
  # Leaves within the window, and within twice the window for a flop that
  # has none of the first within reach
  set tiers {}
  foreach width [list $window [expr {2 * $window}]] {
    set eligible {}
    dict for {name range} $ranges {
      lassign $range early late
      if {![dict exists $excluded $name] && ![string match *spare* $name] \
          && $early >= $mean - $width && $late <= $mean + $width} {
        lappend eligible [$block findNet $name]
      }
    }
    lappend tiers $eligible
    puts [format "spares: %d of %d leaves of %s within %.1f ps of the mean, %.1f ps" [llength $eligible] [dict size $ranges] $::clock_port $width $mean]
  }
  set moved 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![string match spare_c*_sdfh_* [$inst getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL" || ![dict exists $ranges [$net getName]]} {
      continue
    }
    lassign [dict get $ranges [$net getName]] early late
    if {$early >= $mean - $window && $late <= $mean + $window && ![dict exists $excluded [$net getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach eligible $tiers {
      set best ""
      set best_distance ""
      foreach leaf $eligible {
        foreach iterm [$leaf getITerms] {
          lassign [$iterm getAvgXY] found sink_x sink_y
          set distance [expr {(abs($sink_x - $x) + abs($sink_y - $y)) / double([dbu])}]
          if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
          }
        }
      }
      if {$best ne "" && $best_distance <= $reach} {
        break
      }
    }
    if {$best eq "" || $best_distance > $reach} {
      puts [format "spares: %s stays on %s (%.1f to %.1f ps), no leaf within %.0f um" [$inst getName] [$net getName] $early $late $reach]
      incr kept
      continue
    }
    $pin disconnect
    $pin connect $best
    incr moved
  }
  puts "spares: $moved spare flops moved onto leaves by arrival, $kept kept on their own"
}
