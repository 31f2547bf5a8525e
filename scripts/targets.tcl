# Layout targets of one level

set level $::env(TARGET_LEVEL)
set failures 0
proc result {kind text} {
  puts "$kind $::level: $text"
  if {$kind eq "FAIL"} {
    incr ::failures
  }
}

foreach lef $::env(TARGET_LEFS) {
  read_lef $lef
}
read_def $::env(TARGET_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "INFO $level: read $::env(TARGET_DEF), [llength [$block getInsts]] instances"

# Loads on the outputs of an instance, "port" for a port of the level
proc output_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      lappend loads port
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [[$load getInst] getName]
      }
    }
  }
  return $loads
}

# Find the spare cells by name and tell which an ECO has used. A gate is
# used once its output reaches a load, a flop once its D has left the
# cluster's low tie net, a tie cell once it holds an input of the function
# or of a used spare, so the tie cells come last.
set spare_pattern {^(spare_c[0-9][0-9]+)_([a-z0-9]+)_[0-9]+$}
set spare_families {sdfh SDFH nand2 NAND2 nor2 NOR2 aoi22 AOI22 oai22 OAI22 xor2 XOR2 inv INV buf BUF
                    delay HB tielo TIELO tiehi TIEHI}
set spares [dict create]
set ties {}
foreach inst [$block getInsts] {
  if {![regexp $spare_pattern [$inst getName] -> cluster kind]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {![dict exists $spare_families $kind]} {
    result FAIL "spare cell [$inst getName] is of no known kind"
    continue
  }
  if {![string match "[dict get $spare_families $kind]*" $master_name]} {
    result FAIL "spare cell [$inst getName] is a $master_name, not a [dict get $spare_families $kind] cell"
    continue
  }
  if {$kind in {tielo tiehi}} {
    lappend ties $inst
  } elseif {$kind eq "sdfh"} {
    set net [[$inst findITerm D] getNet]
    set used [expr {$net ne "NULL" && [$net getName] ne "${cluster}_lo"}]
    if {$used} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getName] eq "${cluster}_tielo_0"} {
          set used 0
        }
      }
    }
    dict set spares [$inst getName] $used
  } else {
    dict set spares [$inst getName] [expr {[llength [output_loads $inst]] > 0}]
  }
}
foreach inst $ties {
  set used 0
  foreach load [output_loads $inst] {
    if {![dict exists $spares $load] || [dict get $spares $load]} {
      set used 1
    }
  }
  dict set spares [$inst getName] $used
}

# Count cells, SLVT cells and hold buffers, with the free spare cells apart
set cells 0
set cell_area 0.0
set slvt 0
set hold_area 0.0
set hold_count 0
set used_area 0.0
set repair_count 0
set qn_inverters 0
set spare_count 0
set spare_used 0
set spare_area 0.0
set spare_clusters [dict create]
set qn_behind_spares 0

# Names that the router gives the buffers of slew, capacitance, fanout, wire
# length and setup repair, and the port buffers of the flow
set repair_pattern {^(rebuffer|split|clone|load_slew|max_cap|fanout|max_length|wire|port_buffer|port_buffer_eco|input|output)[0-9]+$}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {$type ne "CORE_SPACER"} {
    set used_area [expr {$used_area + $area}]
  }
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $spares $name]} {
    incr spare_count
    dict set spare_clusters [lindex [split $name _] 1] 1
    if {[dict get $spares $name]} {
      incr spare_used
    } else {
      set spare_area [expr {$spare_area + $area}]
      continue
    }
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match $::env(TARGET_HOLD_PATTERN) [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }

  # Count the buffers of repair and the inverters behind QN outputs
  set master_name [$master getName]
  if {![regexp {^(BUF|CKBUF|INV|CKINV|HB[0-9])} $master_name]} {
    continue
  }
  if {[regexp $repair_pattern [lindex [split [$inst getName] ./] end]]} {
    incr repair_count
  }
  if {[string match INV* $master_name] || [string match CKINV* $master_name]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq "QN" &&
            [[[$driver getInst] getMaster] isSequential]} {
          set register [[$driver getInst] getName]
          if {[dict exists $spares $register] && ![dict get $spares $register]} {
            incr qn_behind_spares
          } else {
            incr qn_inverters
          }
        }
      }
    }
  }
}
if {$cells == 0} {
  result FAIL "no standard cells"
  exit 1
}
if {$spare_count} {
  set clusters [dict size $spare_clusters]
  puts [format "INFO %s: %d spare cells in %d cluster%s (%.1f um2 free), left out of the rows below while free, %d used by an ECO and counted with the function" \
    $level $spare_count $clusters [expr {$clusters == 1 ? "" : "s"}] $spare_area $spare_used]
} else {
  puts "INFO $level: no spare cells"
}
if {$qn_behind_spares} {
  puts "INFO $level: inverters behind the QN outputs of free spare flops $qn_behind_spares, left out of the QN row"
}

set share [expr {100.0 * $slvt / $cells}]
set text [format "SLVT %.1f%% of %d cells (%d), limit 32%%" $share $cells $slvt]
result [expr {$share <= 32.0 ? "PASS" : "FAIL"}] $text

set hold_share [expr {100.0 * $hold_area / $cell_area}]
set text [format "hold buffers %.1f%% of cell area (%d cells, %.1f of %.1f um2), limit under 10%%" \
  $hold_share $hold_count $hold_area $cell_area]
result [expr {$hold_share < 10.0 ? "PASS" : "FAIL"}] $text

# Cell counts. Release 1.0 (commit 93eef3b) placed 5,744 hold buffers in the
# partition and 8,356 at the top, and the limits are half of that.
dict set cell_limits sjp_partition hold 2872
dict set cell_limits sjp_top hold 4178

# Repair buffers no more than release 1.0 (commit 93eef3b) placed
dict set cell_limits sjp_partition repair 2493
dict set cell_limits sjp_top repair 5701

# Inverters behind QN outputs no more than release 1.0 (commit 93eef3b) placed
dict set cell_limits sjp_partition qn 2190
dict set cell_limits sjp_top qn 6825

set limits [dict get $cell_limits $level]
foreach {key count text} [list hold $hold_count "hold-buffer cells" repair $repair_count "repair buffers" \
                            qn $qn_inverters "inverters behind QN outputs"] {
  set limit [dict get $limits $key]
  result [expr {$count <= $limit ? "PASS" : "FAIL"}] [format "%s %d, limit %d" $text $count $limit]
}

# Partition utilization
if {$level eq "sjp_partition"} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * ($used_area - $spare_area) / $core_area}]
  set tolerance $::env(TARGET_UTILIZATION_TOLERANCE)
  set text [format "utilization %.1f%%, target 48%% within %s point%s" $utilization $tolerance [expr {$tolerance == 1 ? "" : "s"}]]
  if {$spare_area > 0} {
    append text [format " (%.1f%% with the free spare cells)" [expr {100.0 * $used_area / $core_area}]]
  }
  result [expr {abs($utilization - 48.0) <= $tolerance ? "PASS" : "FAIL"}] $text
}

# Channels between stacked partitions
if {$level eq "sjp_top"} {
  foreach {lower upper} {u_partition0 u_partition1 u_partition2 u_partition3} {
    set south [$block findInst $lower]
    set north [$block findInst $upper]
    if {$south eq "NULL" || $north eq "NULL"} {
      result FAIL "no instance $lower or $upper"
      continue
    }
    set gap [expr {([[$north getBBox] yMin] - [[$south getBBox] yMax]) / double($dbu)}]
    set text [format "channel between %s and %s %.2f um, limit 12 um" $lower $upper $gap]
    result [expr {$gap <= 12.0 && $gap >= 0 ? "PASS" : "FAIL"}] $text
  }
}

# Supply layers: the partition stops at M6, the top carries its mesh on M8 and M9
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && $layer ne ""} {
        dict set supply_layers [$layer getName] 1
      }
    }
  }
}
set supply_layers [lsort -dictionary [dict keys $supply_layers]]
if {$level eq "sjp_top"} {
  foreach layer {M8 M9} {
    if {$layer in $supply_layers} {
      result PASS "supply straps on $layer"
    } else {
      result FAIL "no supply shapes on $layer (supplies on [join $supply_layers { }])"
    }
  }
} else {
  set high [lsearch -all -inline -regexp $supply_layers {^M[789]$}]
  if {![llength $supply_layers]} {
    result FAIL "no supply shapes"
  } elseif {[llength $high]} {
    result FAIL "supply shapes on [join $high { }] above M6"
  } else {
    result PASS "supplies on [join $supply_layers { }]"
  }
}

exit [expr {$failures > 0}]
