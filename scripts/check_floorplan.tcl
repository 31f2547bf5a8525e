# Floorplan and scan check on a placed layout
#
# Run by scripts/check_floorplan, which sets the environment below and counts
# the FAIL lines. Each line starts with PASS, FAIL or INFO.

set level $::env(CHECK_LEVEL)
set sram_master $::env(CHECK_SRAM)
set partition_master $::env(CHECK_PARTITION)

proc result {kind text} {
  puts "$kind $text"
  if {$kind eq "FAIL"} {
    incr ::failures
  }
}
set failures 0

# Read the flow settings in a safe interpreter, so that they set variables and run nothing
set settings [interp create -safe]
foreach file $::env(CHECK_SETTINGS) {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[catch {$settings eval $text} message]} {
    result FAIL "cannot read the settings in $file: $message"
  }
}

proc setting {name} {
  if {![$::settings eval [list info exists $name]]} {
    result FAIL "the flow settings set no $name"
    return ""
  }
  return [$::settings eval [list set $name]]
}

# Check the flow settings
set max_layer [setting max_routing_layer]
if {$max_layer ne "" && $max_layer ne $::env(CHECK_TOP_LAYER)} {
  result FAIL "max_routing_layer is $max_layer, expected $::env(CHECK_TOP_LAYER)"
} elseif {$max_layer ne ""} {
  result PASS "max_routing_layer $max_layer"
}
# The top names its chains by their scan ports, the partition by a count
if {[$::settings eval {info exists scan_chain_ports}]} {
  set chains_setting [llength [$::settings eval {set scan_chain_ports}]]
} else {
  set chains_setting [setting scan_chains]
}
if {$chains_setting ne "" && $chains_setting != $::env(CHECK_CHAINS)} {
  result FAIL "scan_chains is $chains_setting, expected $::env(CHECK_CHAINS)"
} elseif {$chains_setting ne ""} {
  result PASS "scan_chains $chains_setting"
}
if {$::env(CHECK_UTILIZATION) ne ""} {
  set planned [setting routed_utilization]
  if {$planned ne "" && abs(100.0 * $planned - $::env(CHECK_UTILIZATION)) > $::env(CHECK_UTILIZATION_TOLERANCE)} {
    result FAIL "routed_utilization is $planned, expected [expr {$::env(CHECK_UTILIZATION) / 100.0}]\
      within $::env(CHECK_UTILIZATION_TOLERANCE) points"
  } elseif {$planned ne ""} {
    result PASS "routed_utilization $planned"
  }
  set routed_growth [setting routed_growth]
  set placed_growth [setting placed_growth]
}

# Read the layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  result FAIL "no design in $::env(CHECK_DEF)"
  exit 1
}
if {[$block getName] ne $level} {
  result FAIL "the DEF holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "INFO read $::env(CHECK_DEF): [llength [$block getInsts]] instances, die\
  [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# Sort instances
set unplaced {}
set srams {}
set partitions {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq $sram_master} {
    lappend srams $inst
  } elseif {$name eq $partition_master} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    result FAIL "unexpected block [$inst getName] ($name)"
  } else {
    lappend cells $inst
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced] > 0} {
  result FAIL "[llength $unplaced] instances are not placed, such as [lrange $unplaced 0 4]"
}

# Measure utilization, and project it to the routed layout with the growth
# of the standard cells from placement to routing in the recorded runs
set used 0.0
set logic 0.0
foreach inst [concat $srams $partitions $cells] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set used [expr {$used + $area}]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set logic [expr {$logic + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
set target $::env(CHECK_UTILIZATION)
set tolerance $::env(CHECK_UTILIZATION_TOLERANCE)
if {$target eq ""} {
  result INFO [format "utilization %.1f%% (cells, taps and macros over the core)" $utilization]
} elseif {$routed_growth eq "" || $placed_growth eq ""} {
  result FAIL [format "utilization %.1f%% placed, no growth to routing to project it with" $utilization]
} else {
  set growth [expr {$routed_growth / $placed_growth}]
  set projected [expr {100.0 * ($used + $logic * ($growth - 1.0)) / $core_area}]
  set low [expr {$target - $tolerance - ($projected - $utilization)}]
  set high [expr {$target + $tolerance - ($projected - $utilization)}]
  set text [format "utilization %.1f%% placed (%.1f%% to %.1f%% allowed), %.1f%% at routing with %.1f%% more cell area,\
    target %s%% within %s point(s)" $utilization $low $high $projected [expr {100.0 * ($growth - 1.0)}] $target $tolerance]
  if {abs($projected - $target) <= $tolerance} {
    result PASS $text
  } else {
    result FAIL $text
  }
}

# Find the edge that a pin lies on
proc pin_edge {bterm} {
  set die $::die
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set distance [dict create \
        west [expr {[$box xMin] - [$die xMin]}] \
        east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
      set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
      if {[dict get $distance $nearest] > $::dbu} {
        lappend edges inside
      } else {
        lappend edges $nearest
      }
    }
  }
  return [lsort -unique $edges]
}

proc expected_edge {name} {
  if {$::level ne "sjp_top"} {
    return east
  }
  foreach {pattern edge} {
    probe_* south build_* south scan_* south
    result_* north
    apb_* west clk west rst_n west pclk west presetn west
  } {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  return unknown
}

# Check pin sides
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set want [expected_edge $name]
  set have [pin_edge $bterm]
  if {$have eq ""} {
    result FAIL "pin $name has no shape"
    incr misplaced
  } elseif {$want eq "unknown"} {
    result FAIL "pin $name belongs to no interface with a side"
    incr misplaced
  } elseif {$have ne $want} {
    result FAIL "pin $name is on the [join $have /] edge, expected $want"
    incr misplaced
  }
}
if {$misplaced == 0} {
  result PASS "pin sides: $signal_pins signal pins on their edges"
}

# Check the clock pin position
proc pin_center {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set clock_pin [$block findBTerm clk]
if {$clock_pin eq "NULL" || [llength [$clock_pin getBPins]] == 0} {
  result FAIL "no placed clk pin"
} elseif {$level eq "sjp_top"} {
  set y [lindex [pin_center $clock_pin] 1]
  set share [expr {double($y - [$die yMin]) / [$die dy]}]
  if {$share <= 0.25} {
    result PASS "clk enters at the southwest corner ([um $y] um up the west edge)"
  } else {
    result FAIL "clk is [um $y] um up the west edge, not at the southwest corner"
  }
} else {
  set y [lindex [pin_center $clock_pin] 1]
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  if {abs($y - $middle) <= 0.05 * [$die dy]} {
    result PASS "clk at the middle of the spine-facing edge"
  } else {
    result FAIL "clk is [um [expr {$y - $middle}]] um from the middle of the spine-facing edge"
  }
}

# Check SRAM columns: facing pairs MY then R0 from the outer edge
if {$level ne "sjp_top"} {
  set expected_srams $::env(CHECK_SRAM_COUNT)
  if {[llength $srams] != $expected_srams} {
    result FAIL "[llength $srams] SRAMs ($sram_master), expected $expected_srams"
  }
  set columns [dict create]
  foreach inst $srams {
    set x [[$inst getBBox] xMin]
    set column ""
    foreach key [dict keys $columns] {
      if {abs($key - $x) <= $dbu} {
        set column $key
      }
    }
    if {$column eq ""} {
      set column $x
    }
    dict lappend columns $column $inst
  }
  set index 0
  set wrong 0
  set edges {}
  foreach x [lsort -integer [dict keys $columns]] {
    set want [expr {$index % 2 == 0 ? "MY" : "R0"}]
    foreach inst [dict get $columns $x] {
      set orient [$inst getOrient]
      if {$orient ne $want} {
        result FAIL "SRAM [$inst getName] in column [expr {$index + 1}] is $orient, expected $want"
        incr wrong
      }
    }
    set box [[lindex [dict get $columns $x] 0] getBBox]
    lappend edges [$box xMin] [$box xMax]
    incr index
  }
  if {[dict size $columns] % 2 != 0} {
    result FAIL "[dict size $columns] SRAM columns, which leaves one without a facing partner"
    incr wrong
  }
  if {$wrong == 0} {
    result PASS "SRAM orientation: [llength $srams] SRAMs in [dict size $columns] columns, facing pairs MY then R0"
  }
  for {set pair 0} {$pair + 3 < [llength $edges]} {incr pair 4} {
    set gap [expr {[lindex $edges [expr {$pair + 2}]] - [lindex $edges [expr {$pair + 1}]]}]
    result INFO "pin channel of SRAM pair [expr {$pair / 4 + 1}]: [um $gap] um"
  }
}

# Check SRAM keep-outs
if {$level ne "sjp_top"} {
  set zones {}
  set row_cut {}
  set bare 0
  foreach inst $srams {
    set box [$inst getBBox]
    set halo [$inst getTransformedHalo]
    set zone ""
    if {$halo ne "NULL" && $halo ne ""} {
      set zone [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      if {[$halo xMin] <= 0 && [$halo xMax] <= 0} {
        set zone ""
      }
    }
    if {$zone eq ""} {
      foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
          continue
        }
        set area [$blockage getBBox]
        if {[$area xMin] < [$box xMin] && [$area xMax] > [$box xMax] &&
            [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
          set zone [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
        }
      }
    }
    if {$zone eq ""} {
      # A floorplan that cuts the rows around the SRAM keeps cells out just as well
      set margin [expr {round(0.5 * $dbu)}]
      set grown [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      lassign $grown x0 y0 x1 y1
      set touching 0
      foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
          incr touching
        }
      }
      if {$touching == 0} {
        set zone $grown
        lappend row_cut [$inst getName]
      }
    }
    if {$zone eq ""} {
      result FAIL "SRAM [$inst getName] has no halo, no placement blockage and no rows cut around it"
      incr bare
    } else {
      lappend zones [$inst getName] $zone
    }
  }
  # Judge intrusions only once cells sit on rows, since global placement overlaps freely
  set row_heights [dict create]
  foreach row [$block getRows] {
    dict set row_heights [[$row getBBox] yMin] 1
  }
  set off_rows 0
  foreach inst $cells {
    if {![dict exists $row_heights [[$inst getBBox] yMin]]} {
      incr off_rows
    }
  }
  set intruders 0
  if {$off_rows > 0} {
    result INFO "$off_rows cells lie off the rows, so intrusion into keep-outs is left to the legalized layout"
    set cells_to_judge {}
  } else {
    set cells_to_judge $cells
  }
  foreach inst $cells_to_judge {
    set box [$inst getBBox]
    foreach {name zone} $zones {
      lassign $zone x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        if {$intruders < 10} {
          result FAIL "[$inst getName] lies in the keep-out of $name"
        }
        incr intruders
      }
    }
  }
  if {$intruders > 10} {
    result FAIL "[expr {$intruders - 10}] more cells lie in SRAM keep-outs"
  }
  if {$bare == 0 && $intruders == 0 && [llength $srams] > 0} {
    set widths {}
    foreach inst $srams {
      set halo [$inst getTransformedHalo]
      if {$halo ne "NULL" && $halo ne ""} {
        lappend widths [um [$halo xMin]]
      }
    }
    set note [expr {[llength $widths] ? "halo [lindex [lsort -real $widths] 0] um or more" : "placement blockages"}]
    if {[llength $row_cut]} {
      set note "no rows within 0.5 um for [llength $row_cut]"
    }
    result PASS "SRAM keep-outs: every SRAM has one ($note)[expr {$off_rows ? "" : " and no cell lies in them"}]"
  }
}

# Check partition places at the top
if {$level eq "sjp_top"} {
  set expected_places {
    u_partition0 southwest R0
    u_partition1 northwest R0
    u_partition2 southeast MY
    u_partition3 northeast MY
  }
  set wrong 0
  set center_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set center_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
  foreach {name place orient} $expected_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      result FAIL "no instance $name"
      incr wrong
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set have "[expr {$y < $center_y ? "south" : "north"}][expr {$x < $center_x ? "west" : "east"}]"
    if {$have ne $place || [$inst getOrient] ne $orient} {
      result FAIL "$name is $have [$inst getOrient], expected $place $orient"
      incr wrong
    }
  }
  if {[llength $partitions] != 4} {
    result FAIL "[llength $partitions] partitions ($partition_master), expected 4"
    incr wrong
  }
  if {$wrong == 0} {
    result PASS "partitions: four placed, the east pair mirrored"
  }
}

# Walk back through buffers and inverters
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc is_buffer {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } else {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isBlock]}]
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Returns {source inversions}: the first driver that is not a buffer or inverter
proc trace_back {net} {
  set inversions 0
  for {set hops 0} {$hops < 200} {incr hops} {
    if {$net eq "NULL" || $net eq ""} {
      return [list "" $inversions]
    }
    set driver [net_driver $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
      return [list $driver $inversions]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![is_buffer $master]} {
      return [list $driver $inversions]
    }
    if {[string match -nocase "*INV*" [$master getName]]} {
      incr inversions
    }
    set net [[input_pin $inst] getNet]
  }
  return [list "" $inversions]
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [$master getName]]
}

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_root {net} {
  for {set hops 0} {$hops < 100} {incr hops} {
    lassign [trace_back $net] driver
    if {$driver eq ""} {
      return "?"
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set clock_in [$inst findITerm CLK]
    if {$clock_in eq "NULL" || [is_flop [$inst getMaster]]} {
      return "?"
    }
    set net [$clock_in getNet]
  }
  return "?"
}

proc port_name {bus index} {
  return "$bus\[$index\]"
}

# Trace one chain back from its scan output; returns {flops inversions clocks error}
proc trace_chain {scan_out scan_in} {
  set bterm [$::block findBTerm $scan_out]
  if {$bterm eq "NULL"} {
    return [list 0 0 {} "no port $scan_out"]
  }
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  set clocks {}
  set seen [dict create]
  while 1 {
    lassign [trace_back $net] driver steps
    incr inversions $steps
    if {$driver eq ""} {
      return [list $flops $inversions $clocks "the chain is cut after $flops flops"]
    }
    if {[string match "*dbBTerm*" $driver]} {
      if {[$driver getName] ne $scan_in} {
        return [list $flops $inversions $clocks "it starts at [$driver getName], not $scan_in"]
      }
      return [list $flops $inversions [lsort -unique $clocks] ""]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return [list $flops $inversions $clocks "it passes through block [$inst getName]/[[$driver getMTerm] getName]"]
    }
    set scan_pin [$inst findITerm SI]
    if {$scan_pin eq "NULL" || ![is_flop $master]} {
      return [list $flops $inversions $clocks "[$inst getName] ([$master getName]) drives it and is no scan flop"]
    }
    if {[dict exists $seen [$inst getName]]} {
      return [list $flops $inversions $clocks "it loops at [$inst getName]"]
    }
    dict set seen [$inst getName] 1
    dict set ::on_chain [$inst getName] 1
    if {[[$driver getMTerm] getName] eq "QN"} {
      incr inversions
    }
    set enable [$inst findITerm SE]
    lassign [trace_back [$enable getNet]] enable_driver
    if {$enable_driver eq "" || ![string match "*dbBTerm*" $enable_driver] ||
        [$enable_driver getName] ne "scan_en"} {
      return [list $flops $inversions $clocks "[$inst getName]/SE is not driven from scan_en"]
    }
    lappend clocks [clock_root [[$inst findITerm CLK] getNet]]
    incr flops
    set net [$scan_pin getNet]
  }
}

# Trace a partition chain through the top: port to partition pin and back
proc trace_through {bit partition lane} {
  set inst [$::block findInst $partition]
  if {$inst eq "NULL"} {
    return "no instance $partition"
  }
  set pin_in [$inst findITerm [port_name scan_in $lane]]
  set pin_out [$inst findITerm [port_name scan_out $lane]]
  if {$pin_in eq "NULL" || $pin_out eq "NULL"} {
    return "$partition has no scan pins for lane $lane"
  }
  lassign [trace_back [$pin_in getNet]] driver
  if {$driver eq "" || ![string match "*dbBTerm*" $driver] || [$driver getName] ne [port_name scan_in $bit]} {
    return "$partition/[port_name scan_in $lane] is not fed from [port_name scan_in $bit]"
  }
  set port [$::block findBTerm [port_name scan_out $bit]]
  lassign [trace_back [$port getNet]] driver
  if {$driver eq "" || [string match "*dbBTerm*" $driver] || [$driver getInst] ne $inst ||
      [[$driver getMTerm] getName] ne [port_name scan_out $lane]} {
    return "[port_name scan_out $bit] is not driven from $partition/[port_name scan_out $lane]"
  }
  return ""
}

# Check scan chains
set on_chain [dict create]
set chain_errors 0
set own_chains $::env(CHECK_CHAINS)
set first_own [expr {$level eq "sjp_top" ? 16 : 0}]
set lengths {}
for {set bit $first_own} {$bit < $first_own + $own_chains} {incr bit} {
  lassign [trace_chain [port_name scan_out $bit] [port_name scan_in $bit]] flops inversions clocks error
  if {$error ne ""} {
    result FAIL "chain $bit: $error"
    incr chain_errors
    continue
  }
  set want [expr {$level eq "sjp_top" && $bit == 20 ? "pclk" : "clk"}]
  if {$flops == 0} {
    result FAIL "chain $bit holds no flop"
    incr chain_errors
  } elseif {$clocks ne $want} {
    result FAIL "chain $bit is clocked by [join $clocks {, }], expected $want alone"
    incr chain_errors
  }
  lappend lengths $flops
  result INFO "chain $bit: $flops flops, $inversions inversions, clock [join $clocks {, }]"
}
if {$level eq "sjp_top"} {
  for {set bit 0} {$bit < 16} {incr bit} {
    set error [trace_through $bit u_partition[expr {$bit / 4}] [expr {$bit % 4}]]
    if {$error ne ""} {
      result FAIL "chain $bit: $error"
      incr chain_errors
    }
  }
}
if {$chain_errors == 0} {
  result PASS "scan: $own_chains chains of [join $lengths /] flops from scan_in to scan_out[expr {$level eq "sjp_top" ? ", and 16 through the partitions" : ""}]"
}

# Check that every flop but the synchronizers is on a chain
set unscanned 0
set synchronizers 0
foreach inst $cells {
  if {![is_flop [$inst getMaster]] || [dict exists $on_chain [$inst getName]]} {
    continue
  }
  if {[string match $::env(CHECK_UNSCANNED) [$inst getName]]} {
    incr synchronizers
    continue
  }
  if {$unscanned < 10} {
    result FAIL "flop [$inst getName] ([[$inst getMaster] getName]) is on no chain"
  }
  incr unscanned
}
if {$unscanned > 10} {
  result FAIL "[expr {$unscanned - 10}] more flops are on no chain"
}
if {$unscanned == 0} {
  result PASS "every flop is on a chain but $synchronizers synchronizer flops"
}

# Check routing layers: pins, signal wires and supply shapes
proc layer_number {layer} {
  return [$layer getRoutingLevel]
}
set top_level [[[ord::get_db_tech] findLayer $::env(CHECK_TOP_LAYER)] getRoutingLevel]
set top_supply [[[ord::get_db_tech] findLayer $::env(CHECK_TOP_SUPPLY_LAYER)] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply : $top_level}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        result FAIL "pin [$bterm getName] is on [$layer getName]"
        incr high
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [$sbox getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_supply} {
          result FAIL "supply [$net getName] has a shape on [$layer getName]"
          incr high
          break
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin $wire
  set highest 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set highest [expr {max($highest, [[$decoder getLayer] getRoutingLevel])}]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set highest [expr {max($highest, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
    }
  }
  if {$highest > $top_level} {
    if {$high < 10} {
      result FAIL "signal [$net getName] is routed up to level $highest"
    }
    incr high
  }
}
if {$high == 0} {
  result PASS "layers: pins and $routed routed signal nets up to $::env(CHECK_TOP_LAYER), supplies up to $::env(CHECK_TOP_SUPPLY_LAYER)"
}

puts "INFO $failures failures"
exit [expr {$failures > 0}]
