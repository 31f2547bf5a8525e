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

# Trace one chain of a block back from its scan output, through the
# partitions whose chains are known; returns {flops inversions clocks
# error passes}, where passes lists each partition chain passed
proc trace_chain {block scan_out scan_in record} {
  set bterm [$block findBTerm $scan_out]
  if {$bterm eq "NULL"} {
    return [list 0 0 {} "no port $scan_out" {}]
  }
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  set clocks {}
  set passes {}
  set seen [dict create]
  while 1 {
    lassign [trace_back $net] driver steps
    incr inversions $steps
    if {$driver eq ""} {
      return [list $flops $inversions $clocks "the chain is cut after $flops flops" $passes]
    }
    if {[string match "*dbBTerm*" $driver]} {
      if {[$driver getName] ne $scan_in} {
        return [list $flops $inversions $clocks "it starts at [$driver getName], not $scan_in" $passes]
      }
      return [list $flops $inversions [lsort -unique $clocks] "" $passes]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin [[$driver getMTerm] getName]
      if {[$master getName] ne $::partition_master || ![regexp {^scan_out\[(\d+)\]$} $pin -> lane] ||
          ![dict exists $::partition_chains $lane]} {
        return [list $flops $inversions $clocks "it passes through block [$inst getName]/$pin" $passes]
      }
      if {[dict exists $seen [$inst getName]/$lane]} {
        return [list $flops $inversions $clocks "it loops at [$inst getName]/$pin" $passes]
      }
      dict set seen [$inst getName]/$lane 1
      lassign [dict get $::partition_chains $lane] inside inside_inversions inside_clocks
      incr flops $inside
      incr inversions $inside_inversions
      lappend clocks {*}$inside_clocks
      lappend passes [list [$inst getName] $lane $inside]
      set net [[$inst findITerm [port_name scan_in $lane]] getNet]
      continue
    }
    set scan_pin [$inst findITerm SI]
    if {$scan_pin eq "NULL" || ![is_flop $master]} {
      return [list $flops $inversions $clocks "[$inst getName] ([$master getName]) drives it and is no scan flop" $passes]
    }
    if {[dict exists $seen [$inst getName]]} {
      return [list $flops $inversions $clocks "it loops at [$inst getName]" $passes]
    }
    dict set seen [$inst getName] 1
    if {$record} {
      dict set ::on_chain [$inst getName] 1
    }
    if {[[$driver getMTerm] getName] eq "QN"} {
      incr inversions
    }
    set enable [$inst findITerm SE]
    lassign [trace_back [$enable getNet]] enable_driver
    if {$enable_driver eq "" || ![string match "*dbBTerm*" $enable_driver] ||
        [$enable_driver getName] ne "scan_en"} {
      return [list $flops $inversions $clocks "[$inst getName]/SE is not driven from scan_en" $passes]
    }
    lappend clocks [clock_root [[$inst findITerm CLK] getNet]]
    incr flops
    set net [$scan_pin getNet]
  }
}

# Count the partition's own chains in its placed layout, read into a
# database of its own
set partition_chains [dict create]
set chain_errors 0
if {$level eq "sjp_top"} {
  set partition_def $::env(CHECK_PARTITION_DEF)
  if {$partition_def eq "" || ![file exists $partition_def]} {
    result FAIL "no placed partition layout to count the partition chains in ([expr {$partition_def eq "" ? "none given" : $partition_def}])"
    incr chain_errors
  } else {
    set partition_db [odb::dbDatabase_create]
    foreach lef $::env(CHECK_LEFS) {
      odb::read_lef $partition_db $lef
    }
    set partition_block [[odb::read_def [$partition_db getTech] $partition_def] getBlock]
    if {[$partition_block getName] ne $partition_master} {
      result FAIL "$partition_def holds [$partition_block getName], not $partition_master"
      incr chain_errors
    }
    set lane_lengths {}
    for {set lane 0} {[$partition_block findBTerm [port_name scan_out $lane]] ne "NULL"} {incr lane} {
      lassign [trace_chain $partition_block [port_name scan_out $lane] [port_name scan_in $lane] 0] flops inversions clocks error
      if {$error ne ""} {
        result FAIL "partition chain $lane: $error"
        incr chain_errors
        continue
      }
      dict set partition_chains $lane [list $flops $inversions $clocks]
      lappend lane_lengths $flops
    }
    if {[llength $lane_lengths] == 0} {
      result FAIL "no scan chain found in $partition_def"
      incr chain_errors
    } else {
      result INFO "partition chains of [join $lane_lengths /] flops in $partition_def"
    }
  }
}

# Check scan chains. At the top, chain k of the first sixteen passes
# through chain k mod 4 of partition k div 4, as the RTL wires it.
set on_chain [dict create]
set own_chains $::env(CHECK_CHAINS)
set first_own [expr {$level eq "sjp_top" ? 16 : 0}]
set last_chain [expr {$first_own + $own_chains - 1}]
set clk_lengths [dict create]
set lengths {}
for {set bit 0} {$bit <= $last_chain} {incr bit} {
  lassign [trace_chain $block [port_name scan_out $bit] [port_name scan_in $bit] 1] flops inversions clocks error passes
  if {$error ne ""} {
    result FAIL "chain $bit: $error"
    incr chain_errors
    continue
  }
  set want [expr {$level eq "sjp_top" && $bit == $last_chain ? "pclk" : "clk"}]
  set route ""
  if {$bit < $first_own} {
    set expected [list u_partition[expr {$bit / 4}] [expr {$bit % 4}]]
    set passed [lmap pass $passes {join [lrange $pass 0 1] /}]
    if {$passed ne [list [join $expected /]]} {
      result FAIL "chain $bit passes [expr {[llength $passed] ? [join $passed {, }] : "no partition"}], expected [join $expected /]"
      incr chain_errors
      continue
    }
    set route ", [lindex $passes 0 2] of them in [lindex $passes 0 0]"
  } elseif {[llength $passes] > 0} {
    result FAIL "chain $bit passes a partition"
    incr chain_errors
  }
  if {$flops == 0} {
    result FAIL "chain $bit holds no flop"
    incr chain_errors
  } elseif {$clocks ne $want} {
    result FAIL "chain $bit is clocked by [join $clocks {, }], expected $want alone"
    incr chain_errors
  }
  if {$want eq "clk"} {
    dict set clk_lengths $bit $flops
  }
  if {$bit >= $first_own} {
    lappend lengths $flops
  }
  result INFO "chain $bit: $flops flops$route, $inversions inversions, clock [join $clocks {, }]"
}
if {$chain_errors == 0} {
  result PASS "scan: $own_chains chains of [join $lengths /] flops from scan_in to scan_out[expr {$level eq "sjp_top" ? ", and 16 through the partitions" : ""}]"
}

# Hold every clk chain of the top within the balance of their mean length
if {$level eq "sjp_top"} {
  set balance $::env(CHECK_CHAIN_BALANCE)
  set counts [dict values $clk_lengths]
  set off 0
  if {[llength $counts] != $last_chain} {
    result FAIL "[llength $counts] of the $last_chain clk chains traced, so their balance is not known"
    incr off
  } else {
    set mean [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}]
    dict for {bit flops} $clk_lengths {
      set share [expr {100.0 * ($flops - $mean) / $mean}]
      if {abs($share) > $balance} {
        result FAIL [format "chain %d holds %d flops, %+.1f%% from the mean of %.1f of the clk chains (%s%% allowed)" \
          $bit $flops $share $mean $balance]
        incr off
      }
    }
  }
  if {$off == 0} {
    result PASS [format "scan balance: %d clk chains of %d to %d flops, within %s%% of their mean of %.1f" \
      [llength $counts] [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] $balance $mean]
  }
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
