# ECO netlist patch

source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/eco/setup.tcl
source $::env(ECO_CONES)

set ::clock_tree_built 1
read_timing_views
read_db $eco_start
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Take the fill out, so that new cells find free sites (a metal-only ECO keeps it)
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match DECAP* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts "eco: $fill_count fill and decap cells taken out"

# Keep the start's cells apart from what the patch adds
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

# Name a new cell or net from its name in synthesis. Brackets are escaped
# as in the names that the database holds, or the netlist and parasitics
# written from the layout disagree on them.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc eco_name {name} {
  return [db_name $::eco_prefix[string map {\\ "" " " ""} $name]]
}

# The net of the start that stands for a net at a cone input
proc leaf_net {kind reference pin} {
  set block [ord::get_db_block]
  switch $kind {
    register {
      set inst [$block findInst [db_name $reference]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $reference]
      }
      if {$inst eq "NULL"} {
        error "eco: register $reference is not in the start database"
      }
      return [output_net [$inst findITerm $pin]]
    }
    port {
      set bterm [$block findBTerm $reference]
      if {$bterm eq "NULL"} {
        error "eco: port $reference is not in the start database"
      }
      # Take the net behind the port's buffers and delay cells that feeds
      # the most logic, so that the new cone sees the port as the old did
      set best [$bterm getNet]
      set best_count -1
      set queue [list $best]
      while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set count 0
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} {
            lappend queue [[$inst findITerm Y] getNet]
          } else {
            incr count
          }
        }
        if {$count > $best_count} {
          set best $net
          set best_count $count
        }
      }
      return $best
    }
    macro {
      set inst [$block findInst $reference]
      if {$inst eq "NULL"} {
        error "eco: macro $reference is not in the start database"
      }
      return [[$inst findITerm $pin] getNet]
    }
  }
  error "eco: unknown cone input kind $kind"
}

# Create the registers that the start lacks, as scan flops
# (new cells; a metal-only ECO takes a free spare flop for each instead)
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name master data
  if {[$block findInst [db_name $name]] ne "NULL"} {
    continue
  }
  set twin [scan_twin $master]
  set inst [odb::dbInst_create $block [$db findMaster $twin] [db_name $name]]
  lappend new_flops $inst
  puts "eco: new register $name ($twin)"
}

# Create the cone gates and their output nets
# (new cells; a metal-only ECO rewires free spare gates instead)
set nets [dict create]
foreach entry $eco_gates {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [eco_name $name]]
  if {$inst eq "NULL"} {
    error "eco: cannot create [eco_name $name] of $master"
  }
  foreach {pin net} $pins {
    if {[[$inst findITerm $pin] isOutputSignal]} {
      dict set nets $net [odb::dbNet_create $block [eco_name $net]]
    }
  }
}

# Find the start's net for each cone input
foreach entry $eco_leaves {
  lassign $entry net kind reference pin
  dict set nets $net [leaf_net $kind $reference $pin]
}

# Connect the gates
foreach entry $eco_gates {
  lassign $entry name master pins
  set inst [$block findInst [eco_name $name]]
  foreach {pin net} $pins {
    if {![dict exists $nets $net]} {
      error "eco: net $net of [eco_name $name]/$pin has no driver in the patch"
    }
    [$inst findITerm $pin] connect [dict get $nets $net]
  }
}

# Move each register's data input to its new cone
set old_nets {}
foreach entry $eco_registers {
  lassign $entry name master data
  set iterm [[$block findInst [db_name $name]] findITerm D]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets $old
  }
  $iterm connect [dict get $nets $data]
}

# Sweep the old cones: remove every gate whose outputs drive nothing, back
# from the old data nets, and note each cell removed. Spare cells are never
# removed. Removing a cell changes the base layers, so a metal-only ECO
# must find nothing to sweep.
proc unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach pattern $::eco_keep_names {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  foreach pattern $::eco_keep_masters {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unloaded [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}
set removed {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || ![unloaded $net]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    if {![removable $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [[$iterm getNet] getName]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $old_nets] data inputs moved, [llength $removed] cells of the old cones removed"

# Set each new cell among the placed pins that it meets, in passes, so that
# the cone grows out from the start's cells: a gate at their mean, a register
# at their median, which keeps it beside the bulk of its loads when one load
# stands far away. Nets of more than a few pins say little of where a cell
# belongs and are left out.
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc neighbour_location {inst {pin_limit ""}} {
  if {$pin_limit eq ""} {
    set pin_limit $::eco_local_net_pins
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $pin_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE" || [$peer getPlacementStatus] eq "UNPLACED"} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {$found} {
        lappend xs [expr {round($x)}]
        lappend ys [expr {round($y)}]
      }
    }
  }
  if {[llength $xs] == 0} {
    if {$pin_limit < 1000000} {
      return [neighbour_location $inst 1000000]
    }
    return ""
  }
  if {[[$inst getMaster] isSequential]} {
    return [list [median $xs] [median $ys]]
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
# Stand the anchored registers at the centre of the registers they serve
set anchored [dict create]
if {$eco_anchor_registers ne ""} {
  set beside_x {}
  set beside_y {}
  foreach inst [$block getInsts] {
    if {[string match $eco_anchor_beside [$inst getName]] && [[$inst getMaster] isSequential]} {
      lassign [$inst getLocation] x y
      lappend beside_x $x
      lappend beside_y $y
    }
  }
  if {[llength $beside_x] == 0} {
    error "eco: no register matches $eco_anchor_beside"
  }
  foreach inst $new_flops {
    if {[string match $eco_anchor_registers [$inst getName]]} {
      $inst swapMaster [$db findMaster $eco_anchor_master]
      $inst setLocation [median $beside_x] [median $beside_y]
      $inst setPlacementStatus PLACED
      dict set anchored [$inst getName] 1
    }
  }
  puts "eco: [dict size $anchored] registers stand beside $eco_anchor_beside, as $eco_anchor_master"
}

set new_cells [concat $new_flops [lmap entry $eco_gates {$block findInst [eco_name [lindex $entry 0]]}]]
for {set pass 0} {$pass < 12} {incr pass} {
  set waiting 0
  foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      continue
    }
    set location [neighbour_location $inst]
    if {$location eq ""} {
      incr waiting
      continue
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  if {$waiting == 0} {
    break
  }
}

# Draw each new cell toward all its neighbours, new ones included
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $anchored [$inst getName]]} {
      continue
    }
    set location [neighbour_location $inst]
    if {$location ne ""} {
      $inst setLocation {*}$location
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "eco: [$inst getName] meets no placed cell"
  }
}

# Feed the new loads of a start net through a buffer beside its driver where
# they stand far from it, so that the start's own paths on that net keep
# their short wire (new cells; a metal-only ECO uses a spare buffer)
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set isolated 0
foreach entry $eco_leaves {
  set net [dict get $nets [lindex $entry 0]]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[dict exists $new_names [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || [llength $loads] == [llength [$net getITerms]] - 1} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set load_x [expr {$sum_x / [llength $loads]}]
  set load_y [expr {$sum_y / [llength $loads]}]
  if {abs($load_x - $driver_x) + abs($load_y - $driver_y) <= $eco_isolate_reach * [dbu]} {
    continue
  }
  set name ${eco_prefix}isolate_$isolated
  set buffer [odb::dbInst_create $block [$db findMaster $eco_isolate_buffer] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation [expr {round($driver_x)}] [expr {round($driver_y)}]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  incr isolated
}
puts "eco: $isolated start nets feed their far new loads through a buffer"

# Read the leaves that the start's flat clock report allows: ungated, and
# every sink inside the spread by the margin
set allowed {}
set leaf_latest [dict create]
if {[llength $new_flops] > 0} {
  if {$eco_leaf_report eq "" || ![file exists $eco_leaf_report]} {
    error "eco: [llength $new_flops] new registers and no clock leaf report (ECO_CLOCK_LEAVES)"
  }
  set channel [open $eco_leaf_report]
  set lines [lsearch -all -inline -not -glob [split [read $channel] \n] #*]
  close $channel
  if {![regexp {spread ([0-9.]+) to ([0-9.]+) ps} [lindex $lines 0] -> spread_low spread_high]} {
    error "eco: no spread in the first line of $eco_leaf_report"
  }
  foreach line [lrange $lines 2 end] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(yes|no)\s+(\d+)\s+([0-9.]+) ps\s+([0-9.]+) ps} $line -> net master gated sinks earliest latest]} {
      error "eco: cannot read the line '$line' of $eco_leaf_report"
    }
    if {$gated eq "no" && $earliest >= $spread_low + $eco_leaf_inside && $latest <= $spread_high - $eco_leaf_inside} {
      if {[$block findNet $net] eq "NULL"} {
        error "eco: leaf $net of $eco_leaf_report is not in the start database"
      }
      lappend allowed [$block findNet $net]
      dict set leaf_latest $net $latest
    }
  }
  puts "eco: [llength $allowed] leaves allowed, spread $spread_low to $spread_high ps at SS"
}

# Clock the new flops. A core flop takes the allowed leaf with the earliest
# latest arrival among those whose driver stands within reach, so that a
# one-cycle path that it launches starts early, or else the nearest allowed
# leaf. A flop that matches a sibling pattern takes its sibling's clock net.
proc leaf_for {inst} {
  lassign [$inst getLocation] x y
  set best ""
  foreach net $::allowed {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $::eco_leaf_reach * [dbu]} {
        continue
      }
      set latest [dict get $::leaf_latest [$net getName]]
      if {$best eq "" || $latest < [dict get $::leaf_latest [$best getName]]} {
        set best $net
      }
    }
  }
  if {$best eq ""} {
    set best [nearest_net $::allowed $x $y]
  }
  return $best
}
proc sibling_leaf {inst} {
  foreach {pattern register} $::eco_clock_siblings {
    if {[string match $pattern [$inst getName]]} {
      set sibling [[ord::get_db_block] findInst $register]
      if {$sibling eq "NULL"} {
        error "eco: clock sibling $register is not in the start database"
      }
      return [[$sibling findITerm CLK] getNet]
    }
  }
  return ""
}
foreach inst $new_flops {
  set leaf [sibling_leaf $inst]
  if {$leaf eq ""} {
    set leaf [leaf_for $inst]
  }
  [$inst findITerm CLK] connect $leaf
  puts "eco: [$inst getName] clocked from [$leaf getName] (latest [expr {[dict exists $leaf_latest [$leaf getName]] ? [dict get $leaf_latest [$leaf getName]] : "-"}] ps at SS in the start)"
}

# Stitch each new flop into the chain ahead of the nearest scan flop on its
# own leaf, so that the scan hop sees no skew, or else ahead of the nearest
# on the same clock
proc clock_root {net} {
  set seen 0
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [incr seen] > 64} {
      return ""
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}
proc chain_neighbour {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance ""
  foreach other $candidates {
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]] || [[$other findITerm SI] getNet] eq "NULL"} {
      continue
    }
    if {![dict exists $::start_cells [$other getName]] || [scan_excluded [$other getName]]} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
foreach inst $new_flops {
  set leaf [[$inst findITerm CLK] getNet]
  set root [clock_root $leaf]
  set best [chain_neighbour $inst [lmap iterm [$leaf getITerms] {$iterm getInst}]]
  if {$best eq ""} {
    set same_clock {}
    foreach other [$block getInsts] {
      if {[string match SDFH* [[$other getMaster] getName]] && [clock_root [[$other findITerm CLK] getNet]] eq $root} {
        lappend same_clock $other
      }
    }
    set best [chain_neighbour $inst $same_clock]
  }
  if {$best eq ""} {
    error "eco: no scan flop on $root for [$inst getName]"
  }
  set before [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$inst findITerm SI] connect $before
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  [$best findITerm SI] connect [output_net [$inst findITerm QN]]
  puts "eco: [$inst getName] stitched ahead of [$best getName] on $root"
}

# Report what changed
set report [open $reports/eco_netlist.txt w]
puts $report "added [llength $new_flops] registers and [llength $eco_gates] gates, removed [llength $removed] cells"
foreach inst $new_flops {
  puts $report "register [$inst getName] [[$inst getMaster] getName] clock [[[$inst findITerm CLK] getNet] getName]"
}
foreach entry $removed {
  puts $report "removed [join $entry { }]"
}
close $report
set listing [open $reports/eco_new_cells.txt w]
foreach inst $new_cells {
  puts $listing [$inst getName]
}
close $listing
puts "eco: report in $reports/eco_netlist.txt"

global_connect
save_stage
