# Hand-off views of one level at one corner

source $::env(FLOW_DIR)/common/procs.tcl

set level  $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_OUT)
set write  $::env(HANDOFF_WRITE)
file mkdir $out
puts "handoff: $level at $corner, writing $write"

# Read one corner alone, so that no other corner's delays enter the model
if {"liberty" in $write} {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
}

# Read the routed database, or for a timing model the netlists of both
# levels. The model is timed through the partitions' own cells and wires,
# because their Liberty views are a few picoseconds slow where a partition
# output drives a long top-level wire (the scan chain ends).
if {[info exists ::env(HANDOFF_NETLISTS)]} {
  if {$write ne "liberty"} {
    error "from netlists only the Liberty view can be written, not $write"
  }
  foreach netlist $::env(HANDOFF_NETLISTS) {
    read_verilog $netlist
  }
  link_design $level
  set source $::env(HANDOFF_NETLISTS)
} else {
  read_db $::env(HANDOFF_DB)
  set source $::env(HANDOFF_DB)
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$source holds [$block getName], not $level"
}

# Write the timing model on the sign-off run's parasitics, both levels joined
if {"liberty" in $write} {
  set ::clock_tree_built 1
  read_checked_sdc $::env(HANDOFF_SDC)
  read_spef $::env(HANDOFF_SPEF)
  report_parasitic_annotation
  tool_hook timing_model
  write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
  puts "handoff: wrote $out/${level}_$corner.lib"
}

# Write the netlists. Cells with no signal pin (fill, taps, decaps) stay in
# the one with supplies only, which chip-level LVS compares with the layout
if {"netlist" in $write} {
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $out/$level.v
  write_verilog -include_pwr_gnd $out/$level.pg.v
  puts "handoff: wrote $out/$level.v and $out/$level.pg.v"
}

# Write the abstract
if {"abstract" in $write} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)
  puts "handoff: wrote $::env(HANDOFF_RAW_LEF)"
}
